Slice sign-off
==============

Whole runs on the bench with cases C6 and C7
--------------------------------------------

``hbp_slice-run15`` and ``hbp_slice_a1-run8`` (both with ``--record``,
excerpts ``hbp_slice-signoff-run15.txt`` and
``hbp_slice_a1-signoff-run8.txt``) ran on 2026-12-23 in the fifth ``make
signoff``, of commit ``0ef90a3`` (*One make signoff from a clean checkout*,
Fifth run), on the same layouts as the runs below (``route-slice-22`` and
its A1 ECO), with the locked limits compared. The bench adds case C6 (two
writes parked in one cycle with an entry held, lane 1) and case C7 (on
every lane, beats of a full bundle read from the first holding entry) of
``+test=returns``. Both end **SIGNOFF PASS**, with 29 and 30 checks. Every
figure is that of the runs below: setup +42.5 ps at SS, hold +15.0 ps at
FF, DRC 0, drop 0.70% and 0.78%, 252.7 mW, coverage 98.9% of lines and
97.8% (A1 97.5%) of branches. Mutants: A0 28 of 30 (survivors 10 and 13),
control 16 of 20 (95, 97, 101, 102); A1 27 of 30 (9, 10, 13), control the
same four. The bench's runs took 46 s.

Survivor 10 drops bit 165 of a beat that lane 2 reads from its first
holding entry. Before case C7 no run of the bench read a beat from any
entry. In the project's own simulator C7 reads four beats a lane from the
first entry, two of them in lane 2 with bit 165 set, and a copy of the RTL
that drops that bit of the first entry in every lane fails the bench in
C7; in the sign-off's own simulation the mutant still survives, so the
beats that it reads there from lane 2's first entry had that bit clear, or
the reads fell elsewhere. A copy of the RTL that prints each read from an
entry showed, in the sign-off's simulation of the bench, four reads of lane
2's first entry, all with bit 165 clear. Commit ``7c7b2d9`` has C7 read six
full bundles in turn (144 trials): twelve first-entry reads a lane, three of
them in lane 2 with bit 165 set. A sign-off run of the slice's mutants alone
on that bench (``hbp_slice-mutants2``, ``signoff run --only mutants``, 17
minutes at six jobs beside a CI trial) catches mutant 10: 29 of 30
(survivor 13), control 16 of 20 (95, 97, 101, 102). No whole run has run
that bench. No case reads the second or third entry. Survivor 13 stops lane 1's
forced-close search, which the interface states cannot act with 64 slots
and 64 queues (*Fornacite-HBP interfaces*, Bundles), as survivor 3 of the
lane's draw; the control survivors were not analysed further.

Commit ``5502181`` adds a late-credit step to ``+test=reset_clk``: every
controller model still pulses ``cmd_credit`` at edges 0 to 3 of a reset,
then holds its credits from the rise while six reads a lane are queued, and
each port must take exactly four commands. A copy of the RTL without the
reset of the crossbar's column credit register (``cmd_credit``) fails it
with a fifth command on ``e_pc0``, and so does a copy without the reset of
the port credit register before it (``port_credit``); both passed every
test before. The bench of ``5502181`` passes through the sign-off
command's bench step (``--only lock,design,bench``) at the slice, lane,
scheduler, A1 slice and A1 scheduler. A sign-off run of the slice's mutants
alone on it (``hbp_slice-mutants3``, excerpt ``hbp_slice-mutants-3.txt``,
16 minutes at six jobs beside two bench runs) gives 29 of 30 (survivor 13)
and control 16 of 20 (95, 97, 101, 102), as ``hbp_slice-mutants2``. No
whole run has run that bench.

Whole runs on route-slice-22
----------------------------

``hbp_slice-run14`` and ``hbp_slice_a1-run7`` (both with ``--record``,
excerpts ``hbp_slice-signoff-run14.txt`` and
``hbp_slice_a1-signoff-run7.txt``) ran on 2026-12-23 in the fourth ``make
signoff``, of commit ``9c4981f`` in the main build (*One make signoff from a
clean checkout*, Fourth run). The slice's layout is ``route-slice-22``
(15 ps more hold asked of the core clock outputs, the lane's RTL of
``5ac93fc`` with one- and two-beat returned bundles in both macros), on the
views of ``route-lane-12`` and ``route-sched-9``, and A1 is its ECO, whose
XOR with A0 through M1 passed.

Both end **SIGNOFF PASS** with the lock compared: the A0 run with 29 checks
in 1 h 48 min, the A1 run with 30 in 1 h 47 min.

.. list-table::
   :header-rows: 1

   * - Check
     - ``hbp_slice-run14`` (A0)
     - ``hbp_slice_a1-run7`` (A1)
   * - slack
     - setup +42.5 ps at SS, hold +15.0 ps at FF; 36 of 36
     - the same
   * - frozen
     - not applicable
     - 10 of 10, 81 listed changes
   * - DRC, LVS
     - 0 violations on 460 windows; LVS 7 of 7
     - the same
   * - drop, power
     - 0.70% on VDD and 0.78% on VSS (5.5 mV) at the bump points; 252.7 mW
     - the same
   * - coverage
     - 98.9% of lines, 97.8% of branches
     - 98.9% and 97.5%
   * - mutants
     - 28 of 30 (survivors 10 and 13), control 16 of 20 (95, 97, 101, 102)
     - 27 of 30 (9, 10, 13), control 16 of 20 (the same four)
   * - bench
     - 16 of 16, ingress and egress 1,000 segments per 1,000 cycles,
       return latency 7 cycles
     - the same

Survivor 10 holds ``land_hold[0]`` at 0 on one bit in lane 2, so a beat read
from the first holding entry loses that bit; survivor 9 (A1 only) holds a
bit of one queue's sequence number at 0 in lane 1; survivor 13 stops lane
1's slot search. The control survivors change a slot's load priority, a
packer commit, a staging row write and the window's room test in one lane
each. None was analysed further in this pass. A sign-off run of the
slice's mutants alone on the bench of ``25871cf``, which adds case C6 of
``+test=returns`` (``hbp_slice-mutants1``, ``signoff run --only mutants``,
17 minutes at six jobs), gives the same: 28 of 30 (10, 13), control 16 of
20. Case C6 builds its state in lane 1, and survivor 10 sits in lane 2.

Whole runs on route-slice-20
----------------------------

``hbp_slice-run13`` and ``hbp_slice_a1-run6`` (both with ``--record``,
excerpts ``hbp_slice-signoff-run13.txt`` and
``hbp_slice_a1-signoff-run6.txt``) ran on 2026-12-23 in the build of the
``make signoff`` of commit ``2bf4b68``, whose first runs of the two tops had
stopped when the disk filled (*One make signoff from a clean checkout*, Third
run). The slice's layout is ``route-slice-20`` (layout scripts of
``5ae40e6``, the lane's RTL of ``2b5b9ac``, sign-off feed points of
``2bf4b68``), on the views of ``route-lane-10`` and ``route-sched-9``, and A1
is its ECO, whose XOR with A0 through M1 passed.

Both end **SIGNOFF PASS** with the lock compared: the A0 run with 29 checks
in 1 h 50 min, the A1 run with 30 in 1 h 49 min.

.. list-table::
   :header-rows: 1

   * - Check
     - ``hbp_slice-run13`` (A0)
     - ``hbp_slice_a1-run6`` (A1)
   * - slack
     - setup +22.7 ps at SS, hold +14.9 ps at FF; 36 of 36
     - setup +22.6 ps at SS, hold +14.9 ps at FF; 36 of 36
   * - frozen
     - not applicable
     - 10 of 10, 81 listed changes
   * - DRC, LVS
     - 0 violations on 460 windows; LVS 7 of 7
     - the same
   * - drop, power
     - 0.83% (5.8 mV) at the bump points; 252.9 mW
     - the same
   * - coverage
     - 98.9% of lines, 97.8% of branches
     - 98.9% and 97.5%
   * - mutants
     - 28 of 30 (4 and 13 survive), control 15 of 20 (91, 96, 98, 103, 104)
     - 27 of 30 (4, 10 and 13), control 15 of 20 (the same)
   * - bench
     - 16 of 16 items; ingress and egress 1,000 segments per 1,000 cycles,
       return latency 7
     - the same

The setup slack grew from +3.9 ps on route-slice-19 to +22.7 ps and the hold
slack fell from +18.4 to +14.9 ps; the lane is 1.7 um wider and the slice's
placement and routing were redone on its new views.

Whole runs on route-slice-19
----------------------------

``hbp_slice-run12`` and ``hbp_slice_a1-run5`` (both with ``--record``,
excerpts ``hbp_slice-signoff-run12.txt`` and
``hbp_slice_a1-signoff-run5.txt``) ran in one ``make signoff`` of commit
``035db5a`` from an empty build folder, on 2026-12-22. That call built every
level from the committed files, ran the partitions' whole runs
(``hbp_lane-run15``, ``hbp_sched-run10`` and ``hbp_sched_a1-run7``, all
**SIGNOFF PASS** with the figures of their runs before), then the two tops
side by side at 7 jobs each. The slice's layout is ``route-slice-19``
(layout scripts of ``5ae40e6``, sign-off feed points of ``19a33bd``), and
A1 is its ECO, whose XOR with A0 through M1 passed. The runs' inputs are
the same in the commits that follow, which change the Makefile's steps, a
check script and the records.

Both end **SIGNOFF PASS**: the A0 run with 29 checks in 2 h 14 min, the A1
run with 30 in 1 h 57 min.

.. list-table::
   :header-rows: 1

   * - Check
     - ``hbp_slice-run12`` (A0)
     - ``hbp_slice_a1-run5`` (A1)
   * - slack
     - setup +3.9 ps at SS (func), hold +18.4 ps at FF; 36 of 36
     - setup +3.9 ps at SS, hold +18.4 ps at FF; 36 of 36
   * - electrical
     - 13 of 13
     - 13 of 13, the twelve repeated A1 nets included
   * - frozen
     - not applicable
     - 10 of 10, 81 listed changes
   * - DRC
     - 0 violations on 460 windows; the markers of stock-block rules are not
       judged
     - 0 violations on 460 windows
   * - LVS, routing
     - pass; 0 router violations
     - pass; 0 router violations
   * - power, drop
     - 252.2 mW, each lane at 55.92 mW and the scheduler at 9.829 mW from
       their own runs; drop 0.76% (5.3 mV) from the 528 VDD and 264 VSS bump
       points
     - 252.2 mW; drop 0.76%
   * - bench, coverage, gate-level simulation
     - 16 of 16; 98.8% of lines and 97.7% of branches; 24 of 24
     - 16 of 16; 98.8% and 97.4%; 24 of 24
   * - mutants
     - 28 of 30, control 15 of 20 (survivors 4, 13, 91, 96, 98, 103, 104)
     - 27 of 30, control 15 of 20 (the same and 10)
   * - levels, goals
     - pass
     - pass

The project's own analysis of the top's grid on the same layout and run
(``make ir-top``), with each partition's power spread over its M6 pins,
gives 0.772% on VDD and 0.874% on VSS at lane 3's pins, against 1.0%.

Run on route-slice-13
---------------------

The slice's whole run ``hbp_slice-run6`` (with ``--record``, commit
``6b42bae``, excerpt ``hbp_slice-signoff-run6.txt``) read the final layout
``route-slice-13``: a buffer at every port, the strengthened top grid, and
the partitions' layouts rebuilt from a clean build folder. The partitions
enter by their views and their GDS, and each counts in the power and the
drop with the power of its own sign-off run (lane 55.33 mW, scheduler
9.815 mW). The bench is that of the same commit, with case P8 of the pick
run. The run took 3 h 31 min at 14 jobs; its DRC deck ended after 2 h 22 min,
and the drop and routing checks ran last.

It ends **SIGNOFF OPEN**: 28 checks pass, and the only open check is the
drop, whose two rails ``signoff/pending`` lists as tool items. The slice is
therefore not signed off. The record check is not applicable in a run with
``--record``, which wrote the slice's 16 figures to ``runs/signoff.csv``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, structure, design, equivalence, RTL
     - pass; 22 register inputs that carry nothing are listed with their
       reason
   * - bench, coverage, gate-level simulation, mutants
     - pass: 16 bench items, 98.8% of lines and 97.7% of branches, 24
       gate-level items, 27 of 30 (90%) over all
       modules and 18 of 20 (90%) control mutants
   * - crossings, placement, parasitics, corners, slack
     - pass: setup and hold in both modes at SS, TT and FF (worst setup
       +47.0 ps, worst hold +16.3 ps), the partitions timed by their views (``runs/flat-timing.rst`` times them flat)
   * - electrical
     - pass: every port has a buffer, and no slew, load or fanout limit is
       broken
   * - clocks, sdc, constrained, exceptions
     - pass
   * - grid, LVS, macros, routing
     - pass: every feed point lies on an M9 strap, the GDS's wires and vias
       trace to the cells' pins, and the router's checker finds no marker,
       open or short
   * - power
     - pass: 249.56 mW with every partition's own power
   * - drop
     - open: 3.05% on VDD (21.4 mV) and 2.70% on VSS (18.9 mV), both at the
       one terminal that the analysis gives lane 3, against 1%
   * - DRC
     - pass: the deck ran on 460 of the die's 2,296 windows, and its 365,980
       markers lie in 14 rules that stock blocks break too
   * - levels
     - pass: both partitions' own runs say SIGNOFF PASS
   * - record
     - not applicable with ``--record``; 16 figures written

Misses
------

**Drop at the partitions.** The drop analysis puts each partition's whole
current on one node at the partition's centre (u_lane3 at 163.782, 59.757
um), and both rails' worst drop lies exactly there. A lane draws its 79 mA
through all of its M6 supply pins, 20 stripes of each rail across 310 by
110 um, and its own sign-off run takes every one of those pins as a feed
point. The top's drop at the pins is therefore judged by ``make ir-top``,
which spreads each partition's power over its pins and the top's own 18.4
mW over the top's M6 straps: 0.350% on VDD and 0.594% on VSS on
``route-slice-13``, and at most 1.463% along any path with the partitions'
own drop, against 2%. With the whole current of each partition on one
terminal the same network gives about 300 mV, so the figure rests on where
that terminal joins the grid, not on the grid. Before the top's new M8 and
M9 the analysis gave 11.9% and 7.6%. ``signoff/pending`` lists both rails
as tool items.

**DRC.** Beside the 12 rules that the lane's run also marks, the slice's
windows hold markers of V7.M8.AUX.2 and V6.M7.AUX.2 in every window, where
the top's via arrays join its M6, M7 and M8 straps, and a few of GCUT.AUX.1,
M5.W.5, M4.W.5, M3.A.1, V1.M2.EN.2, M3.W.1 and M2.A.1. The DRC check passes
and counts 14 rules as a stock block's.

Mutants
-------

The draw left five mutants alive. Three of them got bench cases after the
run, and each new case fails on the sign-off's own mutant, run on its
mutated netlist, and passes on the RTL. A run of the mutants check alone
with these cases (``hbp_slice-mutants7``, commit ``a12ea1f``) then caught 29
of 30 mutants over all modules (96.7%) and 19 of 20 control mutants (95%),
with only 13 and 100 left. The cases have not yet run in a whole sign-off
run of the slice.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Outcome
   * - 0
     - pc3's read turn among the lanes stays at lane 0
     - caught by case P9 (``+test=pick``): a read that waited while
       another lane's read was granted goes before that lane's next read
   * - 10
     - bit 5 of queue 45's sequence number in lane 1 is stuck at 0
     - caught by 33 rounds of one-byte packets and a flush on 16 queues of
       each lane (``+test=slot_reuse``); a stuck bit in the other 48 queues,
       or in bits 6 and 7, would still survive
   * - 97
     - the priority compare in lane 2's slot load for a queue's own close is
       stuck at 0
     - caught by a segment that does not fit queue 0's bundle while every
       other queue holds an open bundle, which must be written within 1,000
       cycles (``+test=slot_reuse``; 38 on the RTL)
   * - 13
     - lane 1's forced-close search never starts
     - survives, unreachable: free and closed slots plus open bundles always
       make 64, so a forced close would need 64 open bundles on the 63 other
       queues; *Fornacite-HBP interfaces* (Bundles) says so
   * - 100
     - lane 3 writes its queue table for a close request that finds nothing
       to close
     - survives: the extra write restarts the queue's idle age, which moves
       a close by one tick only when an idle tick falls in the one cycle
       between a segment and a stale request of the scan; the scan's order
       and the tick's phase are internal and not stated in the
       specification

Each new case's guard, which reports the case as not made, was seen to fail
once on stimulus that does not make the case.

Runs on route-slice-18 and the fixes that followed
--------------------------------------------------

``hbp_slice-run11`` (with ``--record``, excerpt ``hbp_slice-signoff-run11.txt``)
and ``hbp_slice_a1-run4`` read ``route-slice-18`` and its A1 ECO, laid out
with the layout scripts of ``6a51918`` from the second synthesis of ``make
signoff``, beside the lane's and the scheduler's runs of the same layouts,
which end **SIGNOFF PASS**. Both slice runs failed:

::

    FAIL  slack        35 of 36 items passed, 8096 s
            fail setup/func/SS: -0.000842 ns (at least 0), w_wdone_ready to u_sched/wdone_ready; 2 of 14343 endpoints miss, by 0.001343 ns in all
    ERROR ir           0 of 2 items passed, 13106 s
            error drop/VDD: power.sources: ['M9', 12.625, 21.0] lies on no wire of VDD

and the A1 run also::

    FAIL  electrical   11 of 13 items passed, 6907 s
            fail slew/func/SS: 12 pins over; worst spare_197_aoi/A1 0.3645 ns (at most 0.32), spare_197_aoi/A2 0.3645 ns (at most 0.32)

The two setup misses (-0.8 ps on ``w_wdone_ready`` into the scheduler,
-0.5 ps on ``scan_in[13]`` into lane 3) are inputs that pass only their port
buffer in the top before a partition pin, where the flow's extraction gave
+7.7 ps and the routed repair, holding 5 ps of margin, found nothing to do.
Each input buffer that feeds a partition pin now takes the SLVT cell of the
same footprint (466 buffers), and the routed repair holds 15 ps of setup
margin. The drop check's feed points were those of the wider lane outline:
the lane's 312.98 um outline moved the bump columns by 1.6 um, and the
configuration now carries the points that the grid script writes. The A1
slew came from single-strength spare gates that drove the drop, clear and
bit nets over 116 to 168 um; the ECO now repeats each of those twelve nets
through a spare inverter and NAND2 in the cluster nearest its middle.

With these, ``route-slice-19`` (layout scripts of ``5ae40e6``) gives the
flow's routed setup +16.8 ps at SS (from +6.1 ps) and hold +18.4 ps at FF,
with 0 router violations. The A1 ECO on it routes with 0 wiring faults, and
the XOR through M1 passes. Sign-off checks run alone on these layouts:

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
     - Result
   * - ``hbp_slice-timing1`` (A0, route-slice-19)
     - slack, electrical
     - pass: setup +3.9 ps at SS, hold +18.4 ps at FF, 36 of 36 slack items,
       13 of 13 electrical items
   * - ``hbp_slice-ir1`` (A0, route-slice-19)
     - power, drop
     - pass: 0.53% on VDD and 0.52% on VSS at the top's own clock buffers; in a run of these checks alone the partitions draw only what their Liberty views state, so the figure leaves out their own runs' 55.9 and 9.8 mW, and the project's own analysis with them (``make ir-top``) gives 0.77% on VDD
   * - ``hbp_slice_a1-timing1`` (A1 ECO of route-slice-19)
     - frozen, slack, electrical
     - pass: frozen 10 of 10 with 81 listed changes, setup +3.9 ps at SS, hold +18.4 ps at FF, 13 of 13 electrical items

No whole run of either top has been made on route-slice-19, so neither
top is signed off. The other checks of ``hbp_slice-run11`` passed on
route-slice-18: DRC (0 violations), LVS, routing, power (252.2 mW), electrical, coverage (98.8% of lines, 97.7% of branches), gate-level simulation and mutants (28 of 30, control 15 of 20; survivors 4, 13, 91, 96, 98, 103 and 104).

Earlier runs
------------

``hbp_slice-run5`` read the same layout at commit ``7444333``. Its
electrical check passed ``port_buffers`` and failed only on the pending row
for it, which had become stale, so the run was stopped in its DRC deck (341
of 460 windows) and the row taken out. ``hbp_slice-run4`` read
``route-slice-12`` and was stopped after 17 minutes, when the port buffers
were laid out.

``hbp_slice-run3`` (commit ``bbc3079``, excerpt
``hbp_slice-signoff-run3.txt``) read ``route-slice-12``. It passed 21 checks
and failed electrical on 514 ports that ran straight between a partition's
pin and the die edge, which led to ``route-slice-13``
(``runs/hbp_slice-route.rst``). It was stopped in its DRC deck, and power
and drop (``hbp_slice-power2``), routing, macros and levels
(``hbp_slice-layout3``) and DRC (``hbp_slice-drc3``, 2 h 58 min at nine
jobs) were run alone on the same commit and layout.

Before those: ``hbp_slice-layout1`` and ``hbp_slice-layout2`` on earlier
layouts, ``hbp_slice-run1`` (stopped when the bench found the idle tick
fault), ``hbp_slice-run2`` on ``route-slice-9`` (its drop and input buffer
misses led to ``route-slice-10``), and ``hbp_slice-ir1`` with the first feed
points.
