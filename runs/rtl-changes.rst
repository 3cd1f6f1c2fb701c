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
scratch cases of that copy, not bench runs. The bench's own egress idle check
follows the interface's availability rule in every run. On the RTL before
the change it fails 9 of the 12 runs (221 idle edges in all, 19/16/14/18 in
``+test=workload``); on this RTL it passes all 12, in both simulators.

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

Turn claim among urgent reads
-----------------------------

**Report.** With reads of three or more lanes on one pseudo-channel, the
claim among urgent reads went to the lowest lane, and
``+test=pick +pick_lanes=4`` stopped in case P1::

  [1750] pick: case P1: reads and longest head wait by lane: 35/32 34/36 34/56 5/818
  [1750] BENCH FAIL: case P1: lane 3 issued 5 reads, fewer than 10

Lane 3 had also waited 3,028 cycles in case P6 in an earlier run of the
same RTL. A claim that rotated over the lanes had removed the starvation
but cut the read rate of ``+test=protocol``'s case C5 by about a fifth, so
it was not kept then.

**Cause of the lost read rate.** The rotating claim was made again in a
scratch copy (a pointer per pseudo-channel that moves past each lane that
claims) and C5 was run with a trace of every grant and claim. In C5 the
four lanes read bundles of pc3 that were written one after another, so
their heads stand on the same bank or on neighbouring ones. Every read
there is passed at once and becomes urgent, and from then on pc3 grants
only its owner. An owner whose bank was used by the read granted just
before holds pc3 for the whole bank time of 24 cycles while reads of open
banks wait behind it. The rotation hands the claim to the next lane, whose
head is mostly on the bank just read: such claims rose from 53 to 115 of
the claims that follow a read grant, and each held pc3 for 24 cycles
against about 6.5 for the others. pc3 then granted one command in 14.2
cycles instead of one in 11.8. A rotation that moves on only when the
lane claimed in turn is granted lost the same rate (4,362 segments), so the
loss lies in claiming without regard to the bank, not in the rotation.

**Change.** Each pseudo-channel keeps a turn pointer over the lanes. A read
claim goes to the first urgent read at or after the turn. When that read's
bank is still closed and another urgent read of the pseudo-channel has its
bank open, the other read claims instead, but only once: the next read
claim goes to the read in turn whatever its bank. The turn moves past a lane
only when its read, claimed in turn, is granted. An urgent write still
claims first while the preference is write. Since a read gives way at most
once per claim in turn, every urgent read claims within one round, and
*Fornacite-HBP interfaces* now states the wait bound that follows. The claim
is taken in the cycle after the owner's release, from registered state
alone, so the grant of the pick no longer reaches the claim logic; tRRD
keeps the pseudo-channel closed in that cycle, so the extra cycle costs no
rate. The preference flops and their D inputs are unchanged.

**Runs.** Every run of the slice bench passes on the new RTL
(``make bench-hbp_slice``, 16 of 16 items, and ``make bench-hbp_sched``, 15
of 15), with ingress 995 and egress 992 segments per 1,000 cycles and a
return latency of 7 cycles as before. The scheduler's coverage stays at
100% of lines (636) and branches (229). Run with the simulator alone,
``+test=pick`` passes with three and with four lanes::

  [1748] pick: case P1: reads and longest head wait by lane: 26/56 29/48 27/56 28/56
  [13010] pick: case P6: reads and longest head wait by lane: 17/91 20/132 27/94 19/98
  [14625] pick: case P7: reads and longest head wait by lane: 14/94 14/93 14/94 13/102; 11 full bundles, longest wait for the write 61

**Model.** The pick model gained the turn claim and a run with three lanes
on one pseudo-channel that bounds every read's wait at 65 cycles of its
scale. It passes (3.5 M states, 108 s, longest wait 40 cycles) and fails
with the first urgent candidate claiming, with lane 2 waiting while lanes 0
and 1 take turns (0.9 M states, 80 s). Four lanes did not finish in 10
minutes (17 M states) and are left out. The safety run with two lanes on
each of two pseudo-channels passes with the turn claim too (22.7 M states,
24 minutes on three threads), which puts it among the slow runs; the run in
``make model`` keeps the first urgent claim (5.5 M states, 381 s).

**Timing.** The scheduler was synthesized and laid out again in a work build
with the flow of this commit, as was the RTL before the change, which gave
the same figures as ``place-sched-1`` and ``route-sched-1``. Synthesis gives
11,941 cells against 11,665, 3,391 registers against 3,379, and +2.8 ps of
slack with ideal clocks against -10.2 ps, and the synthesized netlist is
proven equal to the RTL. The outline grows from 96.93 x 56.16 um to
98.17 x 56.16 um (5,513 um2, under the 5,590 um2 goal). Placed, the worst
path of the pick loop had been a write queue pointer through the pick to a
read list head; with the change the worst path lies in the notice logic and
the loop keeps +268.8 ps. Routed, the worst path is the new claim itself,
from a read list head through the bank select and the turn order to an
owner flop, at +78.2 ps; it starts and ends at registers and does not pass
the grant. The loop's worst routed path, from the registered grant through
the pick to a pass flag, keeps +101.3 ps against +90.2 ps before. The
clock-leaf check passes, with 610.1 to 611.8 ps of setup slack at the
preference flops' D inputs (688.1 to 691.8 ps before).

The spare gates near the preference flops moved with the placement. Centre
to centre, the nearest NAND, NOR, AOI, OAI, AO22 and XOR stand within
9.9 um of every preference flop, but the nearest inverter stands 10.1 um
from ``prefer_write[2]``, against 6.3 um for every kind before. Nothing in
the flow places spares by the preference flops or checks this distance, so
the figure follows the placement; an earlier layout of the same claim, with
four more flops, had 7.6 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lowest-lane claim
     - Rotating claim
     - Turn claim
   * - C5, segments out from its start (edge 10,169) to edge 16,000
     - 5,729
     - 4,502
     - 6,309
   * - ``+test=protocol``
     - passes
     - fails, C5 reads not finished in 4,000 cycles
     - passes
   * - ``+test=pick +pick_lanes=4``, lane 3's longest head wait
     - 818 in P1, then the run fails
     - not run
     - 56 in P1, 98 in P6, 102 in P7
   * - ``+test=pick +pick_lanes=4``, longest head wait of any lane
     - not reached
     - not run
     - 132 (lane 1 in P6)
   * - Worst slack at SS, placed
     - +54.7 ps, in the pick loop
     - not run
     - +151.3 ps, outside the loop; the loop +268.8 ps
   * - Worst slack at SS, routed (flow's report)
     - +90.2 ps, in the pick loop
     - not run
     - +78.2 ps, in the claim; the loop +101.3 ps

The C5 figures were counted at the ``w_outN_`` pins by a monitor outside the
bench, which the bench does not print. The segment counts of the rotating
claim match the earlier measurement (4,501) within one.

**Not checked.** The scheduler was not signed off again, and the slice was
not synthesized or laid out with the scheduler's new views. Equivalence was
proven on the synthesized netlist only, and no mutants run covered the new
RTL. Of the model's slow runs only the
safety run with the turn claim ran; the liveness run and the two runs of
the urgency guard, which keep the first urgent claim, did not. The bench's
``pick`` run still takes two lanes, and its head wait limit of 242 cycles sits below the
new bound for two lanes (247 cycles); the four-lane case is not among the
slice bench's twelve runs, whose count the sign-off caps at twelve.

Drain turn, claim close and claim kind
--------------------------------------

**Report.** A review of the turn claim (design review items T1 to T3) drove
the scheduler alone at its pins with two scratch benches and found three
faults. In the first bench lane 0 writes to pc2 and pc3 and has one free
address of pc0, and lanes 1 and 3 read pc1 at full rate::

  [359] pc0 owner claimed (write 1, lane 0)
  [601] read X of lane 2 on pc0 bank 5 transferred
  [20000] summary: commands by pc 0 2497 1249 1248, lane 0 writes by pc 0 0 1249 1248
  [20000] FAIL: read X of lane 2 on pc0 sent at 601 is not commanded after 19399 cycles (bound 85 for M = 1)

In the second, lanes 0 and 1 write pc0 and pc1 and lanes 2 and 3 read pc1.
With ``w_wdone_ready`` high 3% of the time, 4 grants went to a candidate
other than the owner in 20,000 cycles, and with it always high 434 of 1,304
claims went to a read while an urgent write waited after a read grant.

**Causes.** T1: lane 0's write owners of pc0, pc2 and pc3 all see the
lane's drain free in the same cycle, and the pick's rotation over the
pseudo-channels, which stands after pc1 at every read of pc1, reaches pc2 or
pc3 first every time. The pc0 owner never gets the drain and pc0 grants
nothing else. T2: a write owner whose completion entries run out is released
without a grant, so no tRRD closes the pseudo-channel in the cycle of the
next claim, and the eligibility of that cycle, which does not yet know the
new owner, lets any candidate through. T3: the write's claim read a flop
loaded from the preference's D net, which takes the owner's grant one cycle
after the claim, so after a read grant the claim saw the preference from
before it.

**Change.** Each lane has a turn pointer over the pseudo-channels. Among the
lane's write owners, only the first one at or after the turn is eligible,
and the pointer moves past the pseudo-channel of each of the lane's drain
grants. It is loaded from the registered drain grant (``drain_grant_valid``
and ``drain_grant_pc``), which the drain's 8 busy cycles leave time for. In
the cycle of a claim every candidate of the pseudo-channel is ineligible,
from the owner and urgency flops alone. The claim's kind comes from
``prefer_write_next``, the preference flop's D net, and the flop
``write_turn`` is removed. The pick, the preference flop and its D net are
unchanged. *Fornacite-HBP interfaces* states the new rules and the read wait
bound with the drain turn.

The drain turn was first loaded from the pick's own registered grant
(``last_lane`` and ``last_channel``). That layout routed at +52.4 ps, with
its worst path from ``last_channel`` through the pick to a turn flop, so the
turn was moved to the drain grant registers, which the pick does not read.

.. list-table::
   :header-rows: 1

   * - Figure, scratch benches, 20,000 cycles
     - Before
     - After
   * - T1, read X of lane 2 on pc0
     - not commanded after 19,399 cycles
     - commanded after 7 cycles
   * - T1, commands on pc0
     - 0
     - 2
   * - T2, grants to a candidate other than the owner
     - 4
     - 0
   * - T3, claims against the rule
     - 434 of 1,304
     - 0 of 1,750
   * - T3, writes of the commands on pc1
     - 435 of 1,304
     - 875 of 1,750
   * - T3 with three reading lanes, reads and writes on pc1
     - 1,459 and 730
     - 875 and 875
   * - T3 with three reading lanes, longest read wait
     - 75 cycles
     - 116 cycles

With each change taken out again alone, the first bench fails as before and
the second counts 3 grants to another candidate. Writes now get half the
commands of a pseudo-channel that has urgent reads and an urgent write, as
the alternation gives, and each write costs the reads its write-to-read
turnaround, so the pseudo-channel carries fewer commands in all.

**Timing.** The scheduler was synthesized and laid out again in a work
build, against the layout of the turn claim in the same build.

.. list-table::
   :header-rows: 1

   * - Figure
     - Turn claim
     - This change
   * - Cells and registers after synthesis
     - 11,941 and 3,391
     - 12,060 and 3,399
   * - Outline
     - 98.17 x 56.16 um
     - 98.33 x 56.16 um
   * - Worst slack at SS, placed
     - +151.3 ps
     - +103.9 ps
   * - Worst slack at SS, routed (flow's report)
     - +78.2 ps, in the claim
     - +96.4 ps, in the notice logic
   * - Pick loop, routed, from the registered grant
     - +101.3 ps
     - +113.8 ps
   * - Pick loop, routed, from the eligibility flops
     - +181.7 ps
     - +205.5 ps
   * - Setup slack at the preference flops' D inputs, routed
     - 610.1 to 611.8 ps
     - 723.7 to 763.6 ps

The routed netlist of this change has no DRC violations or overflow, and
the clock-leaf check passes. The synthesized netlist is proven equal to the
RTL.

**Runs.** The slice bench (``make bench-hbp_slice``, 15 of 16 items) and the
scheduler's (``make bench-hbp_sched``, 14 of 15) fail only
``+test=protocol``, on the egress idle check, in the unpacker of lane 2::

  [16301] w_out2 idle for 1 cycle from edge 16300 with ready high, while segment 0 of 15 of bundle 500031 was due from edge 16292, 9 cycles after its beat 0
  [17043] BENCH FAIL: w_out idle in 0/0/1/0 cycles by lane with ready high and a segment of a returned bundle waiting; the lane sends one segment per cycle while ready is high

The RTL before this change fails the same check with the same bench, run
with the simulator: ``protocol`` in lane 0 at edge 16,205, ``reset_clk``
and ``pick`` too, while this change passes the other eleven runs. Ingress
stays at 995 and egress at 1,000 segments per 1,000 cycles, with a return
latency of 7 cycles. The scheduler's coverage run stops on the same failing
run, so no coverage figure was measured. The pick run's longest head waits
are 46 cycles in P7 and 72 in P6. Run with the simulator,
``+test=pick +pick_lanes=4`` passes, with a longest head wait of 192 cycles
(lane 3 in P6) against 132 before, and 67 reads in P6 against 83, since the
writes there now get every other claim too::

  [13107] pick: case P6: reads and longest head wait by lane: 12/165 19/168 22/168 14/192
  [14698] pick: case P7: reads and longest head wait by lane: 14/94 14/116 14/114 13/101; 10 full bundles, longest wait for the write 60

Case C5 of ``+test=protocol`` moves 5,325 segments from its start to edge
16,000, against 6,309 before, and writes 105 addresses again after their
reads against 95. The claim's kind alone accounts for this: with it taken
from the flop again and the other two changes kept, C5 gives 6,309. In C5
the reads of four lanes and the writes of the returned addresses are all
urgent, and the writes now get every other claim.

On the A1 RTL (``eco/pick_rtl.patch`` and ``eco/pick_bench.patch`` applied
to a copy, with ``eco/status_bench.patch`` missing one hunk of the
controller model, which only the status cases use), the simulator passes
``priority`` (cases R1 to R3), ``pick`` and ``one_channel``. ``protocol``
runs through C5 and fails only on the same egress idle check at edge
17,043, where before the writes starved in C5. The scratch benches give the
same figures on A1 as on A0.

**Model.** The pick model closes a channel in the cycle of its claim
(``CLAIM_CLOSE``) and takes the write's claim from the preference's next
value (``CLAIM_NEXT``). Its owner check covers every cycle of an ownership
when the claim is the turn claim, and a new check fails a claim in the cycle
after a read grant that passes an urgent write. ``make model`` passes: the
safety run (5.5 M states, 406 s), which keeps the first urgent claim and
is unchanged, the three-lane run (4.4 M states, 152 s, against 3.5 M) and
the four runs that must fail, and the two new ones: with the channel left
open in the claim's cycle, a channel is granted to a candidate other than
its owner (15,395 states, 1 s), and with the write's claim on the
preference flop, an urgent write does not claim after a read grant
(331,604 states, 17 s). The safety run with the turn claim
(``make pick-slow``) passes with 19,971,218 states in 2,027 s on three
threads, against 22.7 M before. The model has no lane that writes to
several channels, so the drain turn is not in it.

**Not checked.** The scheduler was not signed off again, and the slice was
not synthesized or laid out with the scheduler's new views and wider
outline. No mutants ran on the new RTL, and the bench has no case yet for
any of the three faults: the scratch benches that show them are not part of
the repository. The A1 layout, its ECO and its sign-off were not run, and
the A1 patches were rebased onto this RTL afterwards and all four apply
(``make a1-sources``). The read wait bound's new derivation is not checked by the model,
which has no lane writing to several channels.

Second freeze
-------------

The RTL of this pass is frozen at commit ``cb55b26``. Its changes since
``fbfc805`` came from review items V2 and V4, the review of the turn claim
(T1 to T3), the sign-off's RTL check (the packed window and last-beat
arrays), and the A1 stepping's needs in A0 (the kept STATUS nets and clear
pulses, and the RTL names of the count and preference nets). Each is
recorded above or in *Fornacite-HBP design review*. Every level was laid out
again on this RTL (route-lane-6, whose RTL equals this one, route-sched-6
and route-slice-15).

Return writes parked behind the unpacker's reads
------------------------------------------------

**Report.** Review item V5: with IDLE_TIMEOUT 4, one 16-byte packet on each
queue of each lane and 600 back-to-back reads on lane 1, with port latencies
of 1 to 12 cycles and gaps between beats, ``w_out1_valid`` stayed low for one
cycle with ready high and a held bundle available.

**Cause.** A return write took its macro ahead of the unpacker's read, so
the read of the held bundle's beat went a cycle later. With one-segment
bundles the cutter frees a beat in every cycle, so the window never held a
beat to cover the late read. In a scratch copy of the bench running that
workload (seed 3), the first beat of the return into buffer 4 was written to
bank 1 at edge 7242, the read of buffer 2's beat on bank 1 waited for it,
and lane 1 was idle at edge 7247 with bundle ``680021`` available.

**Change.** ``hbp_return_buffer`` gives a read its macro ahead of a return
write. A displaced write waits in one of two holding entries (beat, macro,
address), is written in the first cycle in which its macro is free, older
entry first, and is forwarded to a read of the same beat, whose landing
select is registered at the read. A read waits only when both entries wait
for its macro and a beat arrives. A buffer is released only once none of its
beats is parked, and reset empties the entries. The window
(``hbp_unpack_window``) holds three beats instead of four, since the fourth
only covered a read that waited for a write. Both SRAM macros stay.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - The reported workload on lane 1, 16 seeds, idle edges with a segment available
     - 3 (seeds 3, 4 and 12, one each)
     - 0
   * - Scratch matrix of 48 runs (one-segment and random lengths up to 256
       bytes, one or all lanes reading, a slow port, ready at 70%), idle edges
     - 82, in 19 runs
     - 0
   * - The same runs: reads held back, writes parked, reads of parked beats
     - 16,178 held, none parked
     - 0 held, 22,195 parked, 2 forwarded
   * - The slice bench's twelve runs: ingress, egress, return latency, idle edges
     - 994, 1,000, 7, 0
     - 994, 1,000, 7, 0
   * - Cells at synthesis (registers), cell area
     - 36,608 (16,090), 16,029.7 um2
     - 38,159 (16,365), 16,237.2 um2
   * - Unpacker's worst path at synthesis, ideal clocks
     - -8.7 ps (return buffer index into the fetch counter)
     - +11.8 ps (fetch counter into itself)
   * - Lane outline from the floorplan script
     - 316.17 x 110.16 um, 34,829 um2
     - 314.12 x 112.32 um, 35,282 um2

A random test of the return buffer alone, outside the repository, sent
bundles of random length in random order with gaps and read every stored beat
in order: over 15 runs of 300,000 cycles it checked 1.7 million beats with no
error, and exercised 108 forwards, 50 held reads and 3 delayed releases. It
fails when the forward is removed. Other designs were synthesized for
comparison: two entries with four beats came to 39,009 cells (+340.1 um2),
one entry with four beats to 39,300 (+259.2 um2), and one entry with three
beats to 37,363 (+72.3 um2). One entry held back 409 reads in three runs of
the random test's hardest setting, against 32 with two.

With this RTL the synthesized lane is proved equal to the RTL, the lane's
and the slice's benches pass, the lane's coverage is 97.6% of lines and
95.9% of branches, its mutants catch 29 of 30 and 18 of 20 in control logic
(survivors in the slot search and the packer), and the four-state reset
check of the RTL passes.

**Not checked.** The lane's outline now exceeds its locked die area of
34,850 um2 by 432 um2, so the lane's outline goal will fail until the
outline or the area is settled. The lane's worst path at synthesis moved to
the slot search, at -41.1 ps with ideal clocks (+6.6 ps before), in logic
that did not change. The lane and the slice were not laid out, and the
slice's mutants were not run. A read can still wait for a return write when
both entries wait for its macro, which needs bundles that returned out of
order; the scratch runs of the lane never reached it.

Close above 224 bytes, early close after any close, and slot steering
---------------------------------------------------------------------

**Report.** With 64 queues in round robin from an empty start, one segment
in five ending its packet in 1 to 16 bytes and the others 16 bytes, and
credits back 1 to 3 cycles after each command, one lane settled at 0.974 to
0.987 segments per cycle while the others ran at 0.995 to 0.997. The new
bench case ``ingress_round_robin_ends`` (run after ``slot_reuse``) fails on
the RTL before the change, seed 1::

  BENCH FAIL: ingress below 0.990 segments per cycle over 30000 cycles in
  round robin over 64 queues: run 1 lane 0 at 0.9849, run 2 lane 1 at 0.9834

**Cause.** Two. A bundle that the next segment did not fit closed and opened
the next in one step, which needs a free slot at once; once queues fell into
phase, the early close (one in 12 cycles, with fewer than six slots spare)
could not keep ahead, and segments were squashed for a missing slot. And
queues next to each other took slot classes in rotation, so runs of them
wrote one staging bank while a drain read it every other cycle, the bank's
four-place write buffer filled, and segments were squashed for the bank.

**Change.** A bundle closes after the segment that takes it above 224 bytes,
so every segment fits its queue's open bundle and no close needs a slot at
once; the no-fit test is gone from the packer. The early close takes 168
bytes or nine ends and waits 11 cycles after any close of the lane. Each
segment steers the next new slot's class to the bank that its queue writes at
its next turn, and each staging bank's write buffer has five places. The
reference model took the same rule first (case ``rr64_short_ends`` and its
mixes); the bench's reference and scoreboard follow the new close list, and
the held-slot case fills its bundle to 240 bytes instead of past 224.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``ingress_round_robin_ends``, seed 1, slowest lane over 30,000 cycles, two runs
     - 0.9849, 0.9834
     - 0.9998, 0.9999 (fewest in any 1,000 cycles 996)
   * - Scratch runs of 28 mixes, four lanes, five seeds: slowest lane, worst 1,000-cycle window
     - 978.1, 929
     - 999.5, 992
   * - Squashes for a missing slot, for a full bank buffer, worst mix
     - 1,245, 2,196
     - 1, 67
   * - ``+test=workload``, ingress of the slowest lane
     - 994
     - 1,000
   * - Bytes per bundle: 64-queue round robin of 16-byte segments; half ends of 16 bytes
     - 194; 211
     - 194; 199
   * - Lane cells at synthesis with the holding buffer (registers), cell area
     - 38,159 (16,365), 16,237.2 um2
     - 39,357 (16,917), 16,461.1 um2

The lane's outline at the locked 52% then came to 35,282 um2, over its locked
34,850, so its flow runs at 54% (34,478 um2 routed). Round robin over fewer
than 64 queues was found slow afterwards on this RTL, since the early close
does not act while six or more slots are spare, a condition that the rule
before had as well (*Design review*, C1). It is not mended here, and the
RTL before was not measured in that case.

Early close on near-full bundles, and first macros from arrived neighbours
-------------------------------------------------------------------------

Two faults of the lane were found by cases at the slice's pins. Round robin
over fewer than 59 queues from an empty start took 0.70 to 0.98 segments
per cycle, because the queues filled in phase and closed in one burst every
round while too many slots were spare for the early close to act (*Design
review*, C1). And ``w_outN_`` idled for a cycle with ready high and a segment
available where the return buffers filled in reverse order: buffers 3, 2 and
1 took their first macro from table entries of their previous use, so four
one-beat bundles sat on one macro, both holding entries filled with beats of
a long bundle arriving for it, and the read waited (C8).

The early close now also acts while at least six open, unmarked bundles
hold 168 bytes or nine ends, counted in three registered steps. A bundle's
first macro now follows the buffer before it if that buffer has arrived in
the same round of reads, and otherwise ends opposite the buffer after it if
that one has arrived, and a read waits only for a beat arriving for its own
macro. The reference model took the close rule first, with round robin over
2 to 64 queues as cases (``rr_queues_N``, ``rr_ends_N``), and the return
path model (``model/return_sim.py``) follows the return buffer cycle by
cycle. The plan's changes were reviewed (*Design review*, N1 to N9): the
review's count of one-segment packets (N1) and of the buffer before in its
next use (N8) went into the RTL before any layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``+test=ingress_round_robin``, segments in 10,000 cycles from cycle 3,000, lanes over 32, 40, 48, 56 queues, then 60, 62, 64, 16
     - 9,818, 8,978, 7,984, 7,328; 8,409, 9,928, 10,000, 10,000
     - 10,000, 10,000, 10,000, 10,000; 9,988, 10,000, 10,000, 9,996
   * - Case C4 of ``+test=returns``: trials of 57 with ``w_out1`` idle and a segment available
     - 12
     - 0
   * - Reference model, round robin over 2 to 64 queues, slowest (16-byte segments; one-segment packets)
     - 737.6; 708.0
     - 997.4; 993.4
   * - Return path model, 9,088 random return orders: held reads, seeds with an idle egress cycle
     - 931, 84
     - 38, 7
   * - Lane at synthesis: cells (registers), cell area
     - 39,357 (16,917), 16,461.1 um2
     - 40,012 (17,030), 16,552.1 um2

The return path model's seven seeds and its scripted case
(``python3 model/return_sim.py alternating``) still lose a cycle: where the
boundaries that repeat a macro along the read order fall on the same macro
again and again, that macro is asked for more than one access per cycle
while long bundles arrive back to back (*Design review*, N7). This stays
open, and the interface states it. The bench's early close spacing case
fills its queues below the 168-byte mark before it parks the others, since
the new count would otherwise close two bundles a lane early during the
fill.

Short returned bundles in both macros, and a third holding entry
----------------------------------------------------------------

**Report.** A case at the slice's pins (case C5 of ``+test=returns``) left
``w_out1_`` idle for a cycle with ready high and a segment available: two-beat
bundles returned into lane 1's odd buffers with neither neighbour and started
on macro 1 from the table entries of their previous use, the one-beat bundles
in the even buffers returned after both and followed the buffer before, so
macro 1 was read in two cycles of three while two 240-byte bundles arrived
back to back, both holding entries filled and a read waited (*Design
review*, N7). The failing trials were 48 of 112, over four pseudo-channel
assignments, gaps of 0 to 3 cycles before the last returns and egress
restarts of 0 to 12 cycles after buffer 0's first beat.

**Change** (commit ``5ac93fc``). A bundle of one or two beats is written to
both macros, beat k in macro m at row m XOR k of its buffer, and the
unpacker reads each of its beats from the macro that its last read did not
take. The holding buffer has three entries; such a beat loads up to two in
one cycle, and each macro writes its oldest entry. A read waits only when
the arriving writes would find no entry. The return path model and the
holding entry search follow the change (*Design review*, N10 to N13).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Case C5 of ``+test=returns``: trials of 112 with ``w_out1`` idle and a segment available
     - 48
     - 0
   * - Return path model, 17,984 random return orders of 12,000 cycles (seeds 100,001 to 117,984): held reads, orders with a held read followed by an idle egress
     - 72, 8
     - 0, 0
   * - Holding entry search, reads of one- and two-beat bundles only, any arrivals
     - (two entries) a read waits
     - no read waits (75,008 states)
   * - Lane at synthesis: cells (registers), cell area of the layout estimate
     - 40,012 (17,030), 16,552.1 um2
     - 41,030 (17,301), 16,690.9 um2

With longer bundles that start on the macro of the read before them, the
holding entry search still finds a held read, and with the window's timing
(``python3 model/holding_entries.py --egress``, 3,672,297 states) one that
delays a beat that the segment cutter could need in the next cycle. The
return path model and the bench found no held read; whether the lane can
reach that state is open (*Design review*, N10).
