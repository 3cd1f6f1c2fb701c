One make signoff from a clean checkout
=====================================

``make signoff`` ran once, end to end in one call, on a clean clone of commit
``dc84b58`` with an empty build folder, from 12:44 on 2026-12-21. It built
every level from the committed files (the lane and the scheduler side by
side, then the slice), ran the A1 ECOs on the routed A0 databases and the
XOR through M1, then the whole sign-off of each level of both steppings (the
partitions side by side, then the two tops side by side), and after them the
project's own checks of the routed layouts and the hand-off views of A0 and
A1. Each whole A0 run was made with ``--record`` and wrote its figures to
``runs/signoff.csv``; the A1 runs were not, as the Makefile then stood.

Layout
------

Every layout stage ran from synthesis to GDS, each level in minutes. The
lane and the scheduler came out identical to the main build of the same
commit (the same DEF, byte for byte), and so did the scheduler's A1 ECO and
the slice.

.. list-table::
   :header-rows: 1

   * - Level
     - Flow's final figures
   * - ``hbp_lane``
     - die 34,829 um2 (316.17 x 110.16 um)
   * - ``hbp_sched``
     - die 5,528.5 um2 (98.44 x 56.16 um)
   * - ``hbp_slice``
     - die 226,936 um2 (405.65 x 559.44 um); setup +13.9 ps at SS, hold
       +51.4 ps at SS and +17.2 ps at FF; 725 pins at or over their limits
       after routing; 0 router violations

The slice was synthesized and laid out twice in the run: at its own step,
whose synthesis found no partition timing views yet, and again at the A1
step, once the views were there. The sign-off runs read the second layout.

Whole sign-off runs
-------------------

Excerpts of each run's log are in ``runs/excerpts/`` under the names below.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Figures
   * - ``hbp_lane-run10`` (``hbp_lane-signoff-10.txt``)
     - **SIGNOFF PASS**, 28 checks, 40 min at 7 jobs
     - setup +82.3 ps at SS, hold +9.0 ps at FF; drop 0.94% VDD, 0.89% VSS;
       55.3 mW; coverage 97.5% of lines, 95.8% of branches; mutants 29 of
       30, control 18 of 20 (survivors 2, 101, 105)
   * - ``hbp_sched-run6`` (``hbp_sched-signoff-6.txt``)
     - **SIGNOFF PASS**, 28 checks, 32 min at 4 jobs
     - setup +115.4 ps at SS, hold +18.3 ps at FF; drop 0.22% VDD, 0.34%
       VSS; 9.85 mW; coverage 100% of lines and branches; mutants 26 of 30,
       control 18 of 20 (survivors 11, 17, 20, 26, 93, 98)
   * - ``hbp_sched_a1-run1`` (``hbp_sched_a1-signoff-1.txt``)
     - SIGNOFF FAIL on mutants and record; 28 checks pass, 31 min at 4 jobs
     - setup +115.4 ps at SS, hold +17.8 ps at FF; drop 0.22% VDD, 0.34%
       VSS; 9.67 mW; frozen 10 of 10; mutants 20 of 30 (67%, against 85%),
       control 17 of 20; record: no row for the A1 level in
       ``runs/signoff.csv``
   * - ``hbp_slice-run7`` (``hbp_slice-signoff-run7.txt``)
     - stopped after 24 checks were judged, two of them failed (gatesim,
       electrical);
       routing, DRC, LVS, levels, goals, faults and record did not run
     - setup +30.0 ps at SS, hold +17.2 ps at FF; drop 0.69% VDD, 0.75%
       VSS; mutants 29 of 30, control 17 of 20 (survivors 12, 99, 102,
       103); bench 16 of 16
   * - ``hbp_slice_a1-run1`` (``hbp_slice_a1-signoff-1.txt``)
     - killed by the kernel's out-of-memory handler at 15:02, after 19
       checks were judged, two of them failed (gatesim, electrical)
     - setup +30.1 ps at SS, hold +17.3 ps at FF; frozen 10 of 10; mutants
       pass; bench 16 of 16

The two slice runs ran side by side at 7 jobs each. At 15:02 the kernel
ended the A1 run's process, which held 15 GB, when the machine's 47 GB ran
out with the A0 run (16.9 GB when it was stopped), the partitions' reruns,
bench simulations and layout runs of the main build beside them. The A0 run was then stopped at 15:40, before its DRC and LVS,
to leave the memory to the rerun of the slice on the fixed layout (below).
The steps after the runs went on.

The slice's misses
------------------

**Gate-level simulation.** The synthesized netlist failed ``+test=protocol``
from all four starting states: case C5's reads were not finished 4,000
cycles after the stop (``segments expected per lane 0/0/92/130``). The RTL
bench and the final netlist passed, with identical progress lines. The
first difference at the pins came from the bench: ``e_pc3_rvalid`` at edge
10,461. The queue manager, the four controller models and the AXI4-Lite
master drew their random numbers from one shared state, each from its own
process at the same clock edge. The language leaves the order of those
processes open, and the simulator ordered the controllers 0-1-2-3 in the
RTL build, 1-3-0-2 in the synthesized one and 2-3-1-0 in the final one.
Forcing one order in a scratch copy of the bench, each netlist passed or
failed with that order alone, and the RTL and the synthesized top gave
byte-identical traces at every partition and slice port. The run fails
whenever controller 3 draws before controller 2. Commit ``c4460d3`` gives
each part of the bench a random stream of its own.

With its own streams the RTL bench drained case C5 in a little over 4,000
cycles as well. The limit was a fixed watchdog that no rule gave. It is now
the interface's read wait bound for four lanes (1,224 cycles) for each read
in flight of the busiest lane, plus one: 64 reads and 79,560 cycles. The
slice bench then passes 16 of 16 (``make bench-hbp_slice``).

**Slew.** The electrical check found 246 pins over the 320 ps limit at SS,
all on the lanes' ``out_*`` pins and the top's first buffer on each such
net: 474 ps at ``u_lane2/out_data[9]``. The lane's timing view gave
``out_data[9]`` 47.2 fF of its own and 392.7 ps of transition with no load
at all. The cause was in the lane: the placer had left each output port's
buffer between its driver and the pin, up to 200 um from the pin, so the
buffer drove about 50 fF of wire (446 ps at the port in the lane's own
analysis). Commit ``2f4005d`` moves each output port's buffer beside its
pin before the clock tree, and the repairs after it buffer the wire from the
driver. The lane's view then gives at most 18 ps at no load, and the
slice's routed layout has no pin at or over its limits (725 before).

Steps after the runs
--------------------

The project's own steps ran after the runs, on the layouts of the run. All
of them passed but two:

- ``ir-top`` stopped at once, since the machine had no SciPy (and the
  slice's run, stopped before its end, had written no report). SciPy was
  then installed with pip while the later steps ran, so ``test-ir-top``,
  which came after, ran with it and passed;
- ``targets-check-hbp_slice`` then missed only the top's drop, for want of
  ``ir-top``'s report.

Commit ``0ae0de2`` makes ``ir-top`` install NumPy and SciPy where they are
missing.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``scan-shift``
     - passes: every chain of the lane (4), the scheduler (4) and the slice
       (25, 4,194 ``clk`` and 214 ``axi_clk`` cycles), no mismatch and no
       unknown
   * - ``reset-check-routed``
     - passes: 0 of 9, 25 and 39 control output bits unknown after reset in
       the lane, the scheduler and the slice
   * - ``clocks-LEVEL``
     - passes at every level, mode and corner
   * - ``targets-check-LEVEL``
     - the lane and the scheduler pass (utilization, SLVT, spares, pins,
       drop); the slice passes all but the drop, which it could not read
   * - ``leaf-check-LEVEL``
     - passes: 172, 64 and 291 flops on ungated ``clk`` leaves in scan
       chains; the preference flops' D inputs keep 653.9 to 673.2 ps of
       setup slack at SS
   * - ``flat-timing``
     - passes in both modes at SS, TT and FF: setup +13.9 ps at SS and hold
       +10.3 ps at FF across the hierarchy
   * - ``spare-ties-LEVEL``
     - passes at every level: every spare input tied through M2 or above
   * - ``handoff``, ``handoff-a1``
     - 13 of 13 files in each set
   * - ``scan-shift-a1``, ``reset-check-routed-a1``, ``flat-timing-a1``
     - pass; A1 flat: setup +13.9 ps at SS, hold +9.1 ps at FF
   * - the self-tests (``test-scan-shift``, ``test-reset-check-routed``,
       ``test-ir-top``, ``test-clock-report``, ``test-flat-timing``,
       ``test-targets-check``, ``test-leaf-check``, ``test-leaf-scan``,
       ``test-spare-ties``, ``test-xor-hbp_sched``,
       ``test-handoff-manifest``)
     - each check fails on its bad input, as it must

``make signoff`` then ended with ``signoff: failed: signoff-run-partitions
signoff-run-tops ir-top targets-check-hbp_slice`` at 15:52, after 3 h 8 min.

After the run
-------------

The scheduler's A1 run kept only three of A0's bench runs beside its own
case, and its mutants fell to 20 of 30. As the Makefile then stood, the A1
runs were also made without ``--record``, so the record check found no row
for the A1 level. Commit ``beccdac`` gives the A1 scheduler eleven of A0's
twelve runs (all but the lane's slot reuse, for the sign-off's limit of 12
runs) and makes each whole A1 run with ``--record``. A whole A1 run of the
same scheduler layout in the main build (``hbp_sched_a1-run2``, excerpt
``hbp_sched_a1-signoff-2.txt``, the A1 DEF byte for byte that of
``make signoff``) then ended **SIGNOFF PASS** with 29 checks in 29 min at
3 jobs: mutants 26 of 30 and control 18 of 20, frozen 10 of 10, setup
+115.4 ps at SS and hold +17.8 ps at FF, 9.85 mW. Its survivors are those of
A0 but 17, and mutant 9 (an entry bit of pc1's write queue held at 0), which
A0's slot reuse run catches and the A1 draw leaves without it.

Runs on the fixed layouts
~~~~~~~~~~~~~~~~~~~~~~~~~

After the fixes every level was laid out again in the main build: the
layouts route-lane-7, route-sched-7 and route-slice-16, made with the
layout scripts of ``2f4005d``. The lane's and the scheduler's whole runs ran
at ``c4460d3``, with the bench's own random streams.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Figures
   * - ``hbp_lane-run11`` (``hbp_lane-signoff-11.txt``)
     - **SIGNOFF PASS**, 28 checks, 68 min at 3 jobs
     - setup +107.9 ps at SS, hold +4.7 ps at FF; drop 0.94% VDD, 0.89%
       VSS; 55.4 mW; coverage 97.5% and 95.8%; mutants 29 of 30, control 19
       of 20 (survivors 2, 105)
   * - ``hbp_sched-run7`` (``hbp_sched-signoff-7.txt``)
     - **SIGNOFF PASS**, 28 checks, 44 min at 2 jobs
     - setup +101.1 ps at SS, hold +17.7 ps at FF; drop 0.22% VDD, 0.34%
       VSS; 9.84 mW; coverage 100%; mutants 26 of 30, control 18 of 20
       (survivors 5, 11, 17, 26, 93, 98)
   * - ``hbp_sched_a1-run3`` (``hbp_sched_a1-signoff-3.txt``)
     - SIGNOFF FAIL on mutants alone: 25 of 30 (survivors 5, 9, 11, 17,
       26); 28 checks pass, 43 min at 2 jobs
     - setup +98.8 ps at SS, hold +17.3 ps at FF; 9.84 mW
   * - ``hbp_sched_a1-run4`` at ``9447ffc`` (``hbp_sched_a1-signoff-4.txt``)
     - **SIGNOFF PASS**, 29 checks, 33 min at 3 jobs
     - setup +98.8 ps at SS, hold +17.3 ps at FF; 9.84 mW; frozen 10 of 10;
       mutants 26 of 30 (survivors 9, 11, 17, 26), control 18 of 20 (93, 98)
   * - ``hbp_slice-run8`` (``hbp_slice-signoff-run8.txt``)
     - stopped in its DRC deck after 23 checks were judged, all passing;
       the deck had 460 windows and at four jobs ran about 1.6 windows a
       minute
     - setup +25.3 ps at SS, hold +11.0 ps at FF; gatesim 24 of 24;
       electrical 13 of 13; mutants 29 of 30, control 16 of 20 (survivors
       12, 99, 102, 103, 106)
   * - ``hbp_slice-rest1`` (``hbp_slice-signoff-rest1.txt``), the checks
       that ``hbp_slice-run8`` had not reached, at 10 jobs
     - drop, routing, DRC, LVS and levels pass; goals could not be judged
       (0 of 4, error), since a run of these checks alone measures none of
       the bench and outline figures that the goals read; 2 h 0 min
     - drop 0.69% VDD, 0.75% VSS; DRC: the deck ran on 460 of 2,296 windows
       with no violation beyond the 14 rules that stock blocks break too;
       LVS: metal and vias traced to the cells' pins (the kit has no LVS
       deck), partitions traced to their pins
   * - ``hbp_slice_a1-run2``
     - ended by the kernel's out-of-memory handler at 16:17 after 13 checks,
       all passing (its process held 22.6 GB)
     - gatesim 24 of 24

With the bench's own random streams the cache bound case no longer met the
offer timing that exposes the scheduler's mutant 5, and the A1 scheduler's
mutants fell below the bar. Commit ``2bcf155`` fills each free list with
pauses of one to three cycles at its 12th to 16th addresses, so that every
list meets both timings. A mutants run of the scheduler alone then caught
27 of 30 and 18 of 20 (record *Scheduler route*, section *Cache bound case
and mutant 5*).

Between ``hbp_slice-run8`` and ``hbp_slice-rest1`` every check of the slice
on the fixed layout passed once, but none of the two is a whole run: the
goals, which read the bench figures (ingress 994, egress 1,000, return
latency 7) and the die area (226,936 um2 against 227,500), were judged in
neither, and the slice has no SIGNOFF PASS.

Survivors of the slice's draw in ``hbp_slice-run8``: 12, and the control
mutants 99, 102, 103 and 106. Control mutant 106 holds a lane packer's
forwarded close mark at 1 when two operations on one queue follow each
other. It shows at the pins when a queue's segment issues in the one cycle
in which the idle scan loads that queue's marked bundle: the segment closes
the marked bundle and opens a new one, and the mutant then closes the new
one-segment bundle a cycle later. No condition of *Fornacite-HBP
interfaces* (Bundles) allows that close. A lane-level sweep of a second
segment over 96 offsets against the scan at ``IDLE_TIMEOUT`` 64 closed one
bundle early on the mutant and none on the RTL (a scratch bench outside the
project).

Commit ``397cc19`` (with ``6199e37`` and ``4ef0a49``) adds that sweep to the
slice bench's registers run: on one queue of each lane, 88 trials with a
second segment 60 to 147 cycles after the first, every first segment a
multiple of 64 cycles after the first trial's, so that the phases of the
scan and of the idle tick hold, judged by the bench's existing early-close
check. Through the sign-off's own bench build (``--only bench``) on a copy
of the project, the registers run fails with the mutation in lane 2 alone
(lane 2 closed a two-byte bundle of queue 41 early, at the sweep's offset
126) and with it in all four lanes (lane 0, offset 95), and passes on the
RTL; the slice bench passes 16 of 16. The slice's mutants check in the CI
trial at ``11e709f`` then caught 106: 29 of 30 over all modules and 17 of 20
control mutants, with 12, 99, 102 and 103 left. Lanes 1 and 3 were not seen
to fail on the sweep, since the check stops at the first lane that fails. The sweep lengthens the registers run
from about 14,000 to 27,000 cycles (2.3 s to 3.8 to 5.7 s of simulation).

Second run from an empty build folder, on route-slice-19
--------------------------------------------------------

``make signoff`` ran again end to end in one call on commit ``035db5a``,
with an empty build folder on a new machine, from 17:35 to 20:39 on
2026-12-22, and ended with every step passed ("every level signed off and
every own check passed"). The layouts took 12 minutes; the slice was still
synthesized and laid out twice, as described above, and the sign-off runs
read the second layout. The partitions' whole runs took 27 minutes (lane, 7
jobs), 20 minutes (scheduler, 4 jobs) and 19 minutes (A1 scheduler, 4 jobs)
side by side, and the tops' 2 h 14 min (A0) and 1 h 57 min (A1) side by
side at 7 jobs each, with up to 14.5 GB of swap in use beside 47 GB of
memory. The project's own checks then took 10 minutes.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Figures
   * - ``hbp_lane-run15`` (``hbp_lane-signoff-15.txt``)
     - **SIGNOFF PASS**, 28 checks
     - setup +77.9 ps at SS, hold +15.9 ps at FF; drop 0.60%; 55.9 mW;
       coverage 97.6% of lines, 95.9% of branches; mutants 29 of 30, control
       17 of 20
   * - ``hbp_sched-run10`` (``hbp_sched-signoff-10.txt``)
     - **SIGNOFF PASS**, 28 checks
     - setup +101.1 ps at SS, hold +17.7 ps at FF; drop 0.34%; 9.83 mW;
       coverage 100%; mutants 27 of 30, control 18 of 20
   * - ``hbp_sched_a1-run7`` (``hbp_sched_a1-signoff-7.txt``)
     - **SIGNOFF PASS**, 29 checks
     - setup +98.8 ps at SS, hold +17.3 ps at FF; frozen 10 of 10; mutants
       27 of 30, control 18 of 20
   * - ``hbp_slice-run12`` (``hbp_slice-signoff-run12.txt``)
     - **SIGNOFF PASS**, 29 checks
     - setup +3.9 ps at SS, hold +18.4 ps at FF; DRC 0; drop 0.76%; 252.2
       mW; coverage 98.8% and 97.7%; mutants 28 of 30, control 15 of 20
   * - ``hbp_slice_a1-run5`` (``hbp_slice_a1-signoff-run5.txt``)
     - **SIGNOFF PASS**, 30 checks
     - setup +3.9 ps at SS, hold +18.4 ps at FF; frozen 10 of 10; DRC 0;
       drop 0.76%; mutants 27 of 30, control 15 of 20

The partitions' figures written to ``runs/signoff.csv`` were the same as
their runs' before. The steps after the runs all passed: the scan shift and
the routed reset check of both steppings, ``make ir-top`` (0.772% on VDD,
0.874% on VSS), the clock reports, the target, leaf and spare-tie checks of
every level, flat timing of A0 and A1 (``runs/flat-timing.rst``), every
self-test, and the hand-off sets of A0 and A1 with their manifest.

Later commits write the partitions' views as a step ahead of the slice, so
that the slice's first synthesis reads them, and compare the sign-off feed
points with the grid script's output as a step after the slice's layout.
Both ran alone on this build after the runs: the views step kept the
partitions' views unchanged, the comparison passed, and it failed on a moved
point as it must. The first steps of ``make signoff`` in the new order (the
partitions' layouts, their views, the slice's layout and the comparison)
then ran on a clean clone of ``244901a`` with an empty build folder: the
slice was synthesized and laid out once, and its ``6_final.def`` and the
lane's came out byte for byte the same as those of the signed-off build.
No whole ``make signoff`` has run in the new order.

Third run, on the RTL of 2b5b9ac
--------------------------------

``make signoff`` ran on a clean clone of commit ``2bf4b68`` with an empty
build folder from 00:07 on 2026-12-23. The layouts took 8 minutes and came
out identical to the main build of the same commit (the final DEFs of the
lane, the scheduler and the slice byte for byte); the feed point comparison,
the A1 ECOs and both XORs through M1 passed. The partitions' whole runs took
34 minutes (lane, 7 jobs), 28 minutes (scheduler, 4 jobs) and 27 minutes (A1
scheduler, 4 jobs) side by side. The clone had no locked limits beside it,
so those three runs found the lock check not applicable.

About an hour into the tops' runs the disk filled (the previous build's
sign-off folders, 33 GB, were still on it), both tops' runs stopped with
errors, and the ``make`` call was lost with the shell that ran it. The old
folders were removed, the locked limits were placed beside the clone, and
``make signoff-run-tops`` ran the two tops again in the same build from
01:37, side by side at 7 jobs each: 1 h 50 min (A0) and 1 h 49 min (A1),
both **SIGNOFF PASS** with the lock compared. The project's own checks of
the routed layouts ran at low priority beside them; the top's drop and the
slice's target check, which read the slice's run, ran after it.

The A1 scheduler ran again at ``b13f0d0``, whose A1 bench goes on from the
priority case to the slot reuse case, in a clean clone with the locked
limits beside it.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Figures
   * - ``hbp_lane-run16`` (``hbp_lane-signoff-16.txt``)
     - **SIGNOFF PASS**, 27 checks, lock not applicable
     - setup +73.2 ps at SS, hold +17.5 ps at FF; drop 0.60%; 56.1 mW;
       coverage 97.7% of lines, 96.0% of branches; mutants 28 of 30
       (survivors 2 and 17), control 17 of 20
   * - ``hbp_sched-run11`` (``hbp_sched-signoff-11.txt``)
     - **SIGNOFF PASS**, 27 checks, lock not applicable
     - setup +101.1 ps at SS, hold +17.7 ps at FF; drop 0.34%; 9.83 mW;
       coverage 100%; mutants 27 of 30, control 18 of 20
   * - ``hbp_sched_a1-run8`` (``hbp_sched_a1-signoff-8.txt``)
     - **SIGNOFF PASS**, 28 checks, lock not applicable
     - setup +98.8 ps at SS, hold +17.3 ps at FF; frozen 10 of 10; mutants
       26 of 30 (25 survives), control 18 of 20
   * - ``hbp_sched_a1-run9`` (``hbp_sched_a1-signoff-9.txt``), at ``b13f0d0``
     - **SIGNOFF PASS**, 29 checks
     - the same timing; mutants 27 of 30 (25 caught by the slot reuse
       case), control 18 of 20
   * - ``hbp_slice-run13`` (``hbp_slice-signoff-run13.txt``)
     - **SIGNOFF PASS**, 29 checks
     - setup +22.7 ps at SS, hold +14.9 ps at FF; DRC 0 on 460 windows;
       drop 0.83%; 252.9 mW; coverage 98.9% and 97.8%; mutants 28 of 30,
       control 15 of 20
   * - ``hbp_slice_a1-run6`` (``hbp_slice_a1-signoff-run6.txt``)
     - **SIGNOFF PASS**, 30 checks
     - setup +22.6 ps at SS, hold +14.9 ps at FF; frozen 10 of 10; DRC 0;
       drop 0.83%; coverage 98.9% and 97.5%; mutants 27 of 30, control 15
       of 20

Of the project's own checks every one passed but A1 flat timing, which
misses hold by 1.6 ps at FF on ``e_pc1_wdata[95]`` (*Flat timing*, On
route-slice-20). A0 flat timing keeps +16.6 ps of setup at SS and +3.9 ps of
hold at FF; the top's drop is 0.775% on VDD and 0.877% on VSS, 1.420% along
the worst path into lane 3.

Fourth run, on the RTL of 5ac93fc
---------------------------------

A first ``make signoff`` of ``eea83f3`` in the main build, from 06:03 on
2026-12-23, was stopped during the tops' runs: the lane's new netlist had
made the floorplan choose a die of 34,972 um2, over the locked 34,850
(``hbp_lane`` failed only its goals), and the slice on that lane had moved
its supply feed points, so ``make feed-points-check`` failed. Its scheduler
runs had passed. After ``9c4981f`` held the lane's core at the plan's
outline, ``make signoff`` ran again in the same build from 06:51: the lane
and the slice were laid out again (route-lane-12, route-slice-22), the
scheduler's layout was kept, the feed point comparison passed and its
self-test failed on the moved points as it must, and the A1 ECOs and both
XORs through M1 passed. The partitions' whole runs took 35 minutes (lane,
7 jobs), 29 minutes (scheduler, 4 jobs) and 28 minutes (A1 scheduler,
4 jobs) side by side, and the tops' runs 1 h 48 min (A0) and 1 h 47 min (A1) side by side at 7
jobs each. Every run compared the
locked limits.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Figures
   * - ``hbp_lane-run17`` (``hbp_lane-signoff-17.txt``)
     - **SIGNOFF PASS**, 28 checks
     - setup +75.9 ps at SS, hold +14.0 ps at FF; drop 0.60%; 56.1 mW;
       coverage 97.8% of lines, 96.1% of branches; mutants 28 of 30
       (survivors 1 and 3), control 18 of 20 (99, 105)
   * - ``hbp_sched-run12`` (``hbp_sched-signoff-12.txt``)
     - **SIGNOFF PASS**, 28 checks
     - setup +101.1 ps at SS, hold +17.7 ps at FF; drop 0.34%; 9.83 mW;
       coverage 100%; mutants 27 of 30, control 18 of 20
   * - ``hbp_sched_a1-run10`` (``hbp_sched_a1-signoff-10.txt``)
     - **SIGNOFF PASS**, 29 checks
     - setup +98.8 ps at SS, hold +17.3 ps at FF; frozen 10 of 10; mutants
       27 of 30, control 18 of 20
   * - ``hbp_slice-run14`` (``hbp_slice-signoff-run14.txt``)
     - **SIGNOFF PASS**, 29 checks
     - setup +42.5 ps at SS, hold +15.0 ps at FF; DRC 0 on 460 windows;
       drop 0.70% on VDD and 0.78% on VSS from the bump points; 252.7 mW;
       coverage 98.9% and 97.8%; mutants 28 of 30 (10, 13), control 16 of
       20 (95, 97, 101, 102)
   * - ``hbp_slice_a1-run7`` (``hbp_slice_a1-signoff-run7.txt``)
     - **SIGNOFF PASS**, 30 checks
     - setup +42.5 ps at SS, hold +15.0 ps at FF; frozen 10 of 10 with 81
       listed changes; DRC 0; drop 0.78%; coverage 98.9% and 97.5%; mutants
       27 of 30 (9, 10, 13), control 16 of 20 (95, 97, 101, 102)

Every own check of the ``make signoff`` passed and it ended ``signoff: every
level signed off and every own check passed`` at 09:35: scan shift and the
routed reset check of both steppings, the clock reports, the target, clock
leaf and spare tie checks with their self-tests, the top's drop
(``make ir-top``: 0.775% on VDD, 0.877% on VSS, 1.420% along the worst path
into lane 3 with the lane's own drop), flat timing of both steppings
(*Flat timing*, On route-slice-22: A0 +39.9 ps setup at SS and +14.3 ps
hold at FF, A1 +36.0 and +14.3 ps), and the hand-off sets of A0 and A1 and
their manifest. The targets check measured the lane at 55.7% of its core
(target 52%, window 50 to 56%), the scheduler at 55.2%, SLVT at 0.6%, 0.4%
and 7.7% of the lane's, the scheduler's and the top's cells (1.9% over the
slice), and spare cells at 2.22%, 2.49% and 5.27%.

Fifth run, on the bench of 0ef90a3
----------------------------------

A ``make signoff`` of ``4ac9254`` in the main build, from 12:40 on
2026-12-23, was stopped during the lane's whole run: the bench file changed
in the working tree while that run was in its gate-level simulation, so the
run no longer tested one bench. Its scheduler runs had passed. After
``0ef90a3`` (case C7 of ``+test=returns``), ``make signoff`` ran again in
the same build from 13:13. No layout input had changed since the fourth
run, so every layout, view, ECO and XOR was kept, and the feed point
comparison passed again with its self-test failing as it must. The
partitions' whole runs took 26 minutes (lane, 7 jobs), and the scheduler's
and the A1 scheduler's under 25 minutes at 4 jobs, side by side; the tops'
runs took about 1 h 50 min side by side at 7 jobs each. Every run compared
the locked limits and ran the bench with cases C6 and C7.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Figures
   * - ``hbp_lane-run18`` (``hbp_lane-signoff-18.txt``)
     - **SIGNOFF PASS**, 28 checks
     - as ``hbp_lane-run17``; mutants 29 of 30 (survivor 3), control 18
       of 20 (99, 105); bench 46 s
   * - ``hbp_sched-run13`` (``hbp_sched-signoff-13.txt``)
     - **SIGNOFF PASS**, 28 checks
     - as ``hbp_sched-run12``; mutants 27 of 30 (11, 17, 26), control 18
       of 20 (93, 98); bench 44 s
   * - ``hbp_sched_a1-run11`` (``hbp_sched_a1-signoff-11.txt``)
     - **SIGNOFF PASS**, 29 checks
     - as ``hbp_sched_a1-run10``; the same survivors
   * - ``hbp_slice-run15`` (``hbp_slice-signoff-run15.txt``)
     - **SIGNOFF PASS**, 29 checks
     - setup +42.5 ps at SS, hold +15.0 ps at FF; drop 0.70% and 0.78%;
       252.7 mW; coverage 98.9% and 97.8%; mutants 28 of 30 (10, 13),
       control 16 of 20 (95, 97, 101, 102); bench 46 s
   * - ``hbp_slice_a1-run8`` (``hbp_slice_a1-signoff-run8.txt``)
     - **SIGNOFF PASS**, 30 checks
     - setup +42.5 ps, hold +15.0 ps; frozen 10 of 10; coverage 98.9% and
       97.5%; mutants 27 of 30 (9, 10, 13), control 16 of 20 (the same
       four)

Every own check passed and the ``make signoff`` ended ``signoff: every
level signed off and every own check passed`` at 15:36, with the figures of
the fourth run: the top's drop 0.775% on VDD and 0.877% on VSS, flat timing
A0 +39.9 ps setup at SS and +14.3 ps hold at FF, A1 +36.0 and +14.3 ps, the
lane at 55.7% of its core and the scheduler at 55.2%, and scan, reset,
clock, spare, hand-off and manifest checks as before.
