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
