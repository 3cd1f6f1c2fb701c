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

Every layout stage ran once from synthesis to GDS. The lane and the
scheduler came out identical to the main build of the same commit (the same
DEF, byte for byte), and so did the scheduler's A1 ECO.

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
       +51.4 ps at SS and +17.2 ps at FF, 0 router violations

Whole sign-off runs
-------------------

Excerpts of each run's log are in ``runs/excerpts/`` under the names below.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Figures
   * - ``hbp_lane-run10`` (``hbp_lane-signoff-10.txt``)
     - **SIGNOFF PASS**, 28 checks, 38 min at 7 jobs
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
