# Fornacite-HBP

Fornacite-HBP is the HBM bundle packer slice of a router traffic manager, in
ASAP7 at 850 MHz. Four lanes pack 16-byte packet segments of 64 queues into
256-byte bundles, a scheduler writes the bundles to four HBM3E
pseudo-channels and reads them back on request, and the lanes unpack returned
bundles into segments again. The lanes (one layout placed four times) and the
scheduler are hardened partitions; the top adds a 4x4 crossbar of 256 bits
each way and the AXI4-Lite registers. A metal-only stepping, A1, adds read
priority to the scheduler and four sticky status bits to the top from spare
cells placed in A0.

**Every level of both steppings is signed off.** One `make signoff` of
commit `035db5a` from an empty build folder built every level from the
committed files and ended **SIGNOFF PASS** at each: the lane
(`hbp_lane-run15`), the scheduler (`hbp_sched-run10`) and the A1 scheduler
(`hbp_sched_a1-run7`) on route-lane-9 and route-sched-9, and the slice
(`hbp_slice-run12`) and the A1 slice (`hbp_slice_a1-run5`) on
route-slice-19 and its A1 ECO. The slice has +3.9 ps of setup at SS and
+18.4 ps of hold at FF, DRC 0 and a drop of 0.76% from its bump points
([runs/hbp_slice-signoff.rst](runs/hbp_slice-signoff.rst)). Later commits
change no input of those runs, only the Makefile's steps, the project's own
check scripts, documents and records.

Flat timing with the SRAM derate meets setup and hold in every mode and
corner on route-slice-19: +16.8 ps of setup at SS and +8.0 ps of hold at FF
(A1 +16.1 and +12.8 ps), with each lane copy timed flat as the lane alone
([runs/flat-timing.rst](runs/flat-timing.rst)).

![hbp_slice after routing](doc/figures/hbp_slice_small.png)

*The routed slice of run route-slice-19 in [runs/runs.csv](runs/runs.csv),
laid out with the layout scripts of commit `5ae40e6` (the RTL of `0794593`)
in the `make signoff` of `035db5a`, drawn by `make figure-small-hbp_slice`
from that build and committed in `827dfae`. It shows four lanes and the scheduler (light blue, left), and the crossbar column with
the top's registers (right). The placed pictures and congestion maps of
route-lane-9, route-sched-9 and route-slice-19 are in
[doc/figures](doc/figures), drawn by `make figure-LEVEL
figure-congestion-LEVEL figure-final-LEVEL`. The slice's routed picture came
from the same build; its placed picture and congestion maps, drawn again
then, came out identical to those of `05a95f2`, since route-slice-19 keeps
route-slice-18's placement. The partitions' are those of `05a95f2`, from the
same layouts.*

## Targets and results

Each figure names its run in [runs/runs.csv](runs/runs.csv), a record in
[runs/](runs/), or the check that gives it. The partitions' layouts are
route-lane-9 and route-sched-9 and the slice's route-slice-19, and the RTL
and bench are those of `0794593`. Every timing
figure rests on typical-only SRAM views derated by 10% and is an estimate to
that extent.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Ingress, slowest lane, 64 queues in round robin | at least 990 segments per 1,000 cycles | 1,000 in `+test=workload`; 0.9998 and 0.9999 per cycle over 30,000 cycles from an empty start with one segment in five ending its packet in 1 to 16 bytes (`ingress_round_robin_ends` in the bench of `hbp_slice-run12`, fewest in any 1,000 cycles 996) | met for 64 queues; fewer queues are slower (*Fornacite-HBP interfaces*, Ingress segments; review item C1) |
| Egress, slowest lane | at least 990 segments per 1,000 cycles | 1,000 in `+test=workload`; no idle cycle with ready high and a segment available in any bench run of `hbp_slice-run12` and `hbp_slice_a1-run5`, `egress_held_short` included | met |
| Return latency without contention | at most 9 cycles | 7 (`+test=workload`) | met |
| Setup and hold, SS/TT/FF, func and shift | no negative slack | lane +77.9 ps setup at SS and +15.9 ps hold at FF (`hbp_lane-run15`), scheduler +101.1 / +17.7 ps (`hbp_sched-run10`), A1 scheduler +98.8 / +17.3 ps (`hbp_sched_a1-run7`), slice +3.9 / +18.4 ps (`hbp_slice-run12`), A1 slice +3.9 / +18.4 ps (`hbp_slice_a1-run5`); flat with the SRAM derate +16.8 ps setup at SS and +8.0 ps hold at FF, A1 +16.1 / +12.8 ps (`make flat-timing`, `make flat-timing-a1`) | met |
| Placed timing at SS, func and shift | within 5% of the period (WNS no worse than -59 ps) | not measured again on this RTL; the routed lane has +71.6 ps at SS in its flow | not rerun |
| Lane cells | estimate 20,000, limit 40,000 | 39,357 at synthesis | within the limit, over the corrected estimate of 35,000 |
| Scheduler cells | estimate 18,000, limit 36,000 | 12,100 at synthesis | under the estimate |
| Top's own cells | estimate 16,000, limit 32,000 | 21,020 at synthesis | over the estimate |
| Outline | locked die areas: lane 34,850, scheduler 5,590, slice 227,500 um2; slice 1.4 times as tall as wide | lane 34,478, scheduler 5,528, slice 225,244 um2 (402.62 x 559.44 um, 1.389) | met |
| Utilization | 52% in the lanes, 54% in the scheduler | lane 54% (55.0% placed), scheduler 54% | lane deviates (review item C5) |
| Channels between partitions | at most 12 um | 10.80 um each | met |
| Slew | Liberty's limit, 320 ps | the electrical checks pass at every level of both steppings (`hbp_lane-run15`, `hbp_sched-run10`, `hbp_sched_a1-run7`, `hbp_slice-run12`, `hbp_slice_a1-run5`) | met |
| SLVT share | at most 32% at each level | placed cells: lane 0.8%, scheduler 0.4%, top 7.5% (4,517 of 60,063, the 466 buffers into partition pins among them), 2.1% over the whole slice (`make targets-check`, route-slice-19) | met |
| Static IR drop | 1.0% for each partition and 1.0% for the top, 2% along any path | lane 0.60% on VDD and 0.58% on VSS (`hbp_lane-run15`), scheduler 0.23% and 0.34% (`hbp_sched-run10`); slice 0.76% from its bump points with each partition at its own run's power (`hbp_slice-run12`, `hbp_slice_a1-run5`); the project's own analysis of the top's grid with each partition's power spread over its pins gives 0.772% on VDD and 0.874% on VSS, and at most 1.451% along a path into lane 3 with the lane's own drop (`make ir-top`, `make targets-check-hbp_slice`) | met |
| Spare cells | 2% of cell area, every cell within 25 um of each kind | lane 2.29%, farthest cell 14.1 um; scheduler 2.49%, 17.9 um; slice 290 clusters, 5.06%, 21.2 um (`make targets-check`, route-slice-19) | met |
| DRC, LVS | clean (no class beyond a stock block's) | clean at every level of both steppings (`hbp_lane-run15`, `hbp_sched-run10`, `hbp_sched_a1-run7`, `hbp_slice-run12`, `hbp_slice_a1-run5`); the slice's deck ran on 460 of its 2,296 windows, as the sign-off draws them | met |
| Coverage | 90% of lines and branches | lane 97.6/95.9%, scheduler 100/100% (`hbp_lane-run15`, `hbp_sched-run10`), slice 98.8/97.7% (`hbp_slice-run12`), A1 slice 98.8/97.4% | met |
| Mutants | 70% of control mutants, 85% of all | lane 29/30, control 17/20 (`hbp_lane-run15`); scheduler 27/30, control 18/20 (`hbp_sched-run10`), A1 the same (`hbp_sched_a1-run7`); slice 28/30, control 15/20 (`hbp_slice-run12`); A1 slice 27/30, control 15/20 (`hbp_slice_a1-run5`) | met |
| Whole sign-off | SIGNOFF PASS | **SIGNOFF PASS** at every level of both steppings: `hbp_lane-run15`, `hbp_sched-run10`, `hbp_sched_a1-run7`, `hbp_slice-run12`, `hbp_slice_a1-run5` | met |

The ingress and egress rows are each measured alone. Both directions share
the four ports, which move one bundle in 8 cycles each, or 0.5 bundles per
cycle in all, while four lanes at one segment per cycle each way need about
0.53 with 240-byte bundles.

`make ci` passed at commit `d6a0d46` in a clean clone with an empty HOME in
1,085 s ([runs/ci-time.rst](runs/ci-time.rst)).

## Using the repository

The tools are described in [tools/README.rst](tools/README.rst), which names
the synthesis, layout, simulation and equivalence tools, their versions and
the step each one runs. The installed `signoff` command is the sign-off, and
this project needs it; only its SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run`: the bench and line and branch coverage on every level, the slice's mutants, the lane's flow checks after global placement, its floorplan check, equivalence with its RTL and early sign-off checks after detailed placement, the early sign-off checks of the other levels, the four-state reset check of the RTL, and each check failing once on a bad input. Groups of steps run side by side, one group for every four cores that `.ci/run` finds (`CI_JOBS`), and `build/ci` keeps each step's log and time |
| `make signoff` | Every level from the committed files to GDS, partitions first, then a comparison of the slice's sign-off feed points with those its grid script writes (and that comparison failing on a moved point), then the A1 ECOs on the A0 databases and the XOR through M1, the whole sign-off of each level of both steppings into `build/signoff/LEVEL` (the partitions side by side, then the two tops side by side), then the scan shift, the routed reset check, the top's static drop, the clock reports, the target, clock-leaf and spare-tie checks and flat timing, each of their self-tests, and the hand-off views |
| `make eco-LEVEL`, `make xor-LEVEL`, `make a1-signoff-LEVEL` | The A1 ECO on the routed A0 database of the scheduler or the slice, the XOR of A0 and A1 through M1, and A1's sign-off ([runs/a1-eco.rst](runs/a1-eco.rst)) |
| `make final-LEVEL`, `make views-LEVEL` | One level to GDS, and a partition's LEF and per-corner timing views |
| `make flat-timing` | The slice timed flat with every partition's netlist and parasitics, at SS, TT and FF in both modes |
| `make scan-shift`, `make reset-check`, `make reset-check-routed` | The scan shift through every chain of the routed netlists, and the four-state reset check of the RTL and of the routed netlists |
| `make clocks-LEVEL`, `make targets-check-LEVEL`, `make leaf-check-LEVEL` | Insertion delay and skew at port registers per corner; utilization, channels, aspect, SLVT, spares, pin edges and IR shares; the clock leaves of the spare and A1 flops |
| `make ir-top` | The static drop of the slice's top grid, M6 to M9, with each partition loaded as the sign-off loads it, and the worst drop split by layer; it installs NumPy and SciPy with pip where they are missing |
| `make handoff` | The slice's GDS, LEF, Liberty views, netlists, SPEF and constraints of each mode in `build/handoff/A0` ([doc/integration.rst](doc/integration.rst)) |
| `make model` | The protocol models and the reference model's tests (outside CI) |

`build/` holds every generated file, and each stage reruns only when the
content of its inputs changes.

## RTL freeze

The RTL was frozen at commit `fbfc805` and changed after it for reasons that
reports and reviews gave, each recorded in
[runs/rtl-changes.rst](runs/rtl-changes.rst): the reset synchronizer and the
idle tick from the first full pass, then the scheduler's turn claim and the
review's items T1 to T3, the lane's egress window, the nets that A1 needs kept
in A0, and in this pass the return buffer's holding entries, the close above
224 bytes and the slot steering (review items V5 to V7). The RTL of this pass
is frozen again at commit `0794593`; later changes need a reason from a
report, a review or a failing test.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification with its floorplan,
  clocking and protocol models.
- [doc/interface.rst](doc/interface.rst): ports, bundle format, registers and
  resets.
- [doc/integration.rst](doc/integration.rst): integration notes.
- [doc/design_review.rst](doc/design_review.rst): review findings, their fixes
  and the runs that check them.
- [runs/](runs/): the table of runs and a record of each run that decided
  something.

## Closed and open

Closed:

- The egress idle cycle, the ingress rate in 64-queue round robin with short
  packet ends and the SRAM derate in flat timing and the hand-off constraints
  are mended in the RTL of `0794593` and in the constraints, each with a
  bench case or a flat-timing self-test that fails without the mend.
- Every level of both steppings is signed off (**SIGNOFF PASS**,
  `hbp_lane-run15`, `hbp_sched-run10`, `hbp_sched_a1-run7`,
  `hbp_slice-run12`, `hbp_slice_a1-run5`), in one `make signoff` from an
  empty build folder. Flat timing with the derate meets in every mode and
  corner for A0 and A1.
- The project's own checks pass on route-lane-9, route-sched-9 and
  route-slice-19, as steps of the same `make signoff`: the feed point
  comparison, the A1 ECOs and the XOR through M1, scan shift and the routed
  reset check of both steppings, the top's drop (`make ir-top`), clock
  reports, target, leaf and spare-tie checks of every level, flat timing, the
  hand-off sets of A0 and A1 and their manifest, and every self-test.
- No ECO script or patch stands outside the build: the A1 ECOs and patches
  in `eco/` are run by `make eco-LEVEL` and `make a1-sources`, and the
  lane's hold repair is a stage of its flow.
- CI passes in a clean clone with an empty HOME.

Open:

- Review of the changed lane (*Design review*, C1 to C9): round robin over
  fewer than 64 queues is slow (C1, high); both directions at full rate
  exceed the HBM command budget (C2, high); the start-up from an empty lane
  is not measured (C3); the interface's conditions on the close rule's
  figures (C4); the lane runs at 54% against the required 52% (C5); the early
  close cannot be judged at the pins (C6); a marked bundle can lead to a
  forced close (C7); a read can still wait when both holding entries wait for
  its macro (C8); the reset value of the return buffer's tables is not in the
  plan (C9).
- Mutants that survive, with no better test written yet: the lane's 2 and
  control 99, 104 and 109 (`hbp_lane-run15`), the scheduler's 11, 17 and 26
  and control 93 and 98 (`hbp_sched-run10`, and the same in
  `hbp_sched_a1-run7`), the slice's 4 and 13 and control 91, 96, 98, 103 and
  104 (`hbp_slice-run12`), and in the A1 slice the same and 10, a bit of one
  queue's sequence number in lane 1 held at 0 (`hbp_slice_a1-run5`). By a
  reading of the RTL and the scoreboard, which checks each bundle's sequence
  number, that mutant shows only from a queue's 33rd bundle in one run, so no
  A1 bench run closes that many bundles on queue 45 of lane 1; this was not
  simulated. A reading of the RTL,
  not confirmed by simulation, finds the slot search behind the lane's 2 and
  109 and the slice's 13 unreachable with 64 slots for 64 queues (the slot
  count reaches zero only when every queue has a bundle open, and a queue
  with an open bundle never asks for a forced close), the lane's 104 and the
  slice's 98 and 96 without effect or with effect only on timing that the
  specification leaves free, and the lane's 99 reachable by a self-close that
  finds a fresh bundle in its slot, for which a case is still to be written.
  In the scheduler, the same kind of reading finds 11 (the free cache's
  write enable held high, which rewrites only the word just popped) and 93
  (a drain slot loaded in every cycle, read only under its valid) without
  effect at the pins, 17 and 26 changing only a claim's cycle or one cycle
  of `w_rd2_ready` at 62 waiting reads, which the specification leaves
  free, and 98 (pc1's write burst spacing) catchable by writes of four
  lanes queued on pc1 at once, a case still to be written. The return
  path's 4, 91, 103 and 104 may change only timing and have not been
  settled.
- The bench's twelve runs took 34.6 s together on the slice in
  `hbp_slice-run12` (23.7 s for A1, 39.5 s in the lane's run), under the
  40 s that the sign-off advises for gate-level simulation and mutants, but
  72 s in `hbp_slice-run11` on a more loaded machine: the margin rests on
  the machine.
- Weaknesses:
  - The egress case judges only 13 to 35 cycles a run in which a segment is
    available, and the holding entries' wait case (C8) has not been reached.
  - The random-order floor rests on scratch runs outside the bench, and no
    bench run checks it. The scoreboard's early-close check counts from the
    last early close, not from any close.
  - The slice's bump feed points are copied into the sign-off configuration
    by hand from the grid script's output; `make feed-points-check` compares
    the two copies with it, as a step of `make signoff`, but nothing writes
    them.
  - The scan shift simulation is zero-delay, and the reset check picks
    control outputs by name.
