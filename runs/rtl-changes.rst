RTL changes after the first full pass
=====================================

The first full pass took every level through routing and a sign-off run.
These are the RTL changes that its reports called for, each with the report
that asked for it.

Reset synchronizer without a bypass from the pin
------------------------------------------------

**Report.** The slice's first sign-off run of its layout groups
(``hbp_slice-layout1``, on the layout of ``route-slice-7``) failed its
crossings check in functional mode::

  FAIL  crossings    2 of 4 items passed
        fail reset/rst_n: rst_n reaches u_lane0.rst_n, which is no flip-flop,
        rst_n reaches u_lane1.rst_n, which is no flip-flop, ... and 4 more

**Cause.** ``reset_sync`` passed the reset pin straight to its output while
``test_mode`` was high, as a bypass for scan test. Synthesis built that
multiplexer as an OA222 cell whose third term, the reset pin and the second
stage together, keeps a structural path from the raw pin to the
partitions' reset pins and to the top's registers that no value of
``test_mode`` blocks. The logic ignores the pin while ``test_mode`` is low,
but the check, which follows the netlist with the mode's case analysis,
found the pin reaching those registers past the synchronizer.

**Change.** ``reset_sync`` now holds its output inactive while ``test_mode``
is high, and has no path from the pin but through its two stages. Shift and
capture run without resets; the registers' reset logic is left to
simulation, which the bench's reset runs cover. The interface and the
integration notes state the new behaviour of ``test_mode``. The partitions do
not use ``reset_sync``, so only the slice was synthesized and laid out again.

Idle tick restarted when the timeout changes
--------------------------------------------

**Report.** The sharpened bench checks every bundle's idle close against
the bound of *Fornacite-HBP interfaces*, section *Bundles*, with a register
write taking effect within eight cycles. On the RTL of the first pass,
``+test=registers`` failed after ``IDLE_TIMEOUT`` had been 0::

  BENCH FAIL: bundle 00580123 of lane 2 queue 3 took a segment at edge 6361,
  157 cycles after the one before was packed; an idle close must come within 144

**Cause.** The queue table's idle tick counter finished a period of the old
timeout before it took up a new one. A timeout of 0 let the count wrap to
32,767, so after it no bundle closed for idleness for up to 32,768 cycles,
and a shorter timeout took a quarter of the old one to apply.

**Change.** The counter is held at 0 while the timeout is 0 and restarts at
once when it stands above the new period, so a write takes effect within
the eight cycles that the interface states. The lane was synthesized and
laid out again, and the slice with it, on the lane's new views. With the old
RTL the run fails as quoted; with the change every run passes.

Egress without gaps between held bundles
----------------------------------------

**Report.** Design review item V4: the egress left ``w_outN_`` idle with
``w_outN_ready`` high while a whole bundle waited in the return buffer. The
interface now states when a segment is available (*Fornacite-HBP
interfaces*, section *Egress segments*): its bundle is the oldest unsent one,
and that bundle and every earlier one took their eighth beat at the east pins
9 or more edges before. A probe outside the bench counted the edges with ready
high, a segment available and no transfer. On the RTL before the change it
found 14 to 19 such edges per lane in ``+test=workload`` and 224 in the
bench's twelve runs together.

**Cause.** The unpacker held two beats. It issued reads ahead on a guess of
the room, dropped a beat that landed with no room and read it again, and read
the second beat of every bundle before the header had given its length,
dropping it for one-beat bundles. A packet end that left the current beat
while a bundle was finishing cost a cycle, since the window had loaded the
next bundle's first beat into the wrong place. Every return beat was written,
also those past a bundle's last row, and each write blocked a read on its
macro. With the first beats of all bundles in one macro, a run of short
bundles met every second write.

**Change.** ``hbp_return_buffer`` notes each bundle's last beat from its
header as the first beat arrives, writes no beat past it, and puts the first
beat in the macro after the last beat of the buffer before, so reads in
buffer order and writes of whole bundles in order both alternate. The window
(``hbp_unpack_window``) holds four beats, steps through the beats in buffer
order with that table, and issues a read only into room that is sure to be
free when it lands, counting the beat that the segment stage frees in the
same cycle. ``hbp_unpack_segment`` tells the window where a bundle ends in the
next beat, so the window's selects are exact and the stale cycle is gone. The
bypass of the head bundle's first beat is unchanged, and the return latency
stays 7 cycles.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``+test=workload``, egress of the slowest lane, segments per 1,000 cycles
     - 992
     - 1,000
   * - ``+test=workload``, return latency
     - 7
     - 7
   * - ``+test=workload``, idle edges with a segment available, lanes 0 to 3
     - 19, 16, 14, 18
     - 0, 0, 0, 0
   * - The twelve bench runs, idle edges with a segment available, all lanes
     - 224
     - 0
   * - Short packets, 16 bundles held in each lane, then ready high, eight rounds
     - 6, 4, 4, 3
     - 0, 0, 0, 0
   * - Short packets, reads and egress running, 1,500 cycles
     - 13, 11, 13, 10
     - 0, 0, 0, 0
   * - One-segment bundles held, then ready high with returns arriving
     - 88, 89, 73, 91
     - 0, 0, 0, 0
   * - Long and one-segment bundles read in random order, ready in bursts
     - 109, 114, 109, 121
     - 0, 0, 0, 0
   * - Cells at synthesis (registers)
     - 34,926 (15,516)
     - 36,608 (16,090)
   * - Lane die, placed
     - 310.28 x 110.16 um, 34,181 um2
     - 316.17 x 110.16 um, 34,829 um2
   * - Worst slack at SS, placed, ideal clocks
     - +66.9 ps
     - +25.4 ps

The idle figures come from a probe in a scratch copy of the bench, which
counts per lane from the pins; the short-packet and one-segment rows are
scratch cases of that copy, not bench runs. The bench's own idle check for
``+test=workload`` is being written and has not run.

**Timing.** The lane was synthesized and placed at SS with ideal clocks
(``make report-hbp_lane``). Its worst paths are the queue table's tick
counter (+25.4 ps) and the staging header into a staging bank (+42.7 ps),
whose logic did not change. A first trial with a window of three beats
placed at -53.4 ps in the packer's loop into the ingress head, again in
logic that did not change, so these slacks move with the outline and the
placement rather than with the unpacker. The unpacker's worst path with
three beats ran from the return input's buffer index through the first-bank
table into an SRAM enable at +127.6 ps, against +180.3 ps before.

**Outline.** The fourth beat's 256 flops put the lane's die at
34,857 um2 with the outline script's old allowance for spares, 2.5% of the
cell area, over the locked outline of 34,850 um2. The allowance is now 2.3%,
and the die comes to 316.17 x 110.16 um (34,829 um2). The spare script still
places 2.56% of the synthesized cell area (2.2% of the routed cells), so the
placed utilization rises from 52.0% to 52.8%, inside the floorplan check's
band of 50% to 56%. A window of three beats fitted the old allowance but
still lost a cycle where a read waited for a return write with no beat to
spare: once in the bench's twelve runs and up to 4 times in each scratch
case.

With this RTL the slice's and the lane's benches pass (``make bench-hbp_slice
bench-hbp_lane``), the lane's coverage is 97.5% of lines and 95.8% of
branches, the placed lane's netlist is proved equal to the RTL
(``make equiv-placed-hbp_lane``), the placed lane meets its floorplan and scan
targets at 52.8% utilization, and the four-state reset check of the RTL
passes. The lane's and the slice's layouts past placement, their sign-off and
the mutants have not been rerun.

A fault that stays open
-----------------------

With reads of three or more lanes on one pseudo-channel, the claim among
urgent reads goes to the lowest lane, and ``+test=pick +pick_lanes=4``
finds lane 3 waiting 818 cycles in case P1 and 3,028 cycles in case P6. The
pick model checks two lanes per pseudo-channel, and the bench's ``pick`` run
takes two as well. A claim that rotates among the lanes removed the
starvation, but it cut the read rate of ``+test=protocol``'s case C5 by about
a fifth (4,501 segments out by cycle 16,000 against 5,729), and that run then
missed its time limit, so the change was not kept. The fault is listed in
the design review as V2 and among the README's open items; the four-lane
run fails today.
