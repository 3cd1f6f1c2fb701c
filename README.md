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

**Status.** The lane's RTL changed at commit `2b5b9ac`: the early close now
also acts on a count of near-full open bundles, so a lane takes one segment
per cycle in round robin over any number of its queues, and each returned
bundle's first macro now follows the neighbour buffers that have arrived, so
reversed returns no longer idle the egress. One `make signoff` of commit
`2bf4b68` from an empty build folder built every level again and ended
**SIGNOFF PASS** for the lane (`hbp_lane-run16`), the scheduler
(`hbp_sched-run11`) and the A1 scheduler (`hbp_sched_a1-run8`) on
route-lane-10 and route-sched-9. The A1 scheduler ran again at `b13f0d0`,
whose bench adds the slot reuse case to its priority run
(`hbp_sched_a1-run9`, **SIGNOFF PASS**). The tops ran again in the same build after a disk-full stop and ended **SIGNOFF PASS** with the lock compared: the slice (`hbp_slice-run13`) and the A1 slice (`hbp_slice_a1-run6`) on route-slice-20 and its A1 ECO, with +22.7 ps of setup at SS and +14.9 ps of hold at FF, DRC 0 on 460 windows and a drop of 0.83% from the bump points ([runs/hbp_slice-signoff.rst](runs/hbp_slice-signoff.rst)). Commit `4ebbf95` adds a
bench phase after those runs (see Open). The partitions' runs of `2bf4b68`
ran in a clean clone with no locked limits beside it, so their lock check was
not applicable; the tops' runs and `hbp_sched_a1-run9` compared the lock and
passed it, and `signoff run --only lock` in the main checkout passes for all
five configurations.

Flat timing with the SRAM derate meets setup and hold in every mode and
corner of A0 on route-slice-20: +16.6 ps of setup at SS and +3.9 ps of hold
at FF. A1 keeps +16.1 ps of setup but misses hold at FF by 1.6 ps on the
output `e_pc1_wdata[95]` (see Open; [runs/flat-timing.rst](runs/flat-timing.rst)).

![hbp_slice after routing](doc/figures/hbp_slice_small.png)

*The routed slice of run route-slice-20 in [runs/runs.csv](runs/runs.csv),
laid out with the layout scripts of commit `5ae40e6` on the RTL of `2b5b9ac`
in a build of `2bf4b68` whose final DEFs match those of its `make signoff`
byte for byte, drawn by `make figure-small-hbp_slice` and committed in
`be5e27f`. It shows four lanes and the scheduler (light blue, left), and the
crossbar column with the top's registers (right). The placed pictures,
congestion maps and routed pictures of route-lane-10 and route-slice-20 in
[doc/figures](doc/figures) come from the same build (`make figure-LEVEL
figure-congestion-LEVEL figure-final-LEVEL`); the scheduler's are those of
`05a95f2`, from route-sched-9, whose layout has not changed since.*

## Targets and results

Each figure names its run in [runs/runs.csv](runs/runs.csv), a record in
[runs/](runs/), or the check that gives it. The partitions' layouts are
route-lane-10 and route-sched-9 and the slice's route-slice-20, and the RTL
and bench are those of `2bf4b68` unless a row says otherwise. Every timing
figure rests on typical-only SRAM views derated by 10% and is an estimate to
that extent.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Ingress, slowest lane, round robin over any number of queues | at least 990 segments per 1,000 cycles | 1,000 in `+test=workload`; `+test=ingress_round_robin` over 32, 40, 48, 56, 60, 62, 64 and 16 queues from an empty start: 9,988 to 10,000 segments in 10,000 cycles (9,818 to 7,328 over 32 to 56 queues on the RTL before `2b5b9ac`); 0.9998 and 0.9999 per cycle over 64 queues with one segment in five ending its packet (`ingress_round_robin_ends`); the reference model keeps 993 or more over 2 to 64 queues | met |
| Egress, slowest lane | at least 990 segments per 1,000 cycles, and never idle with ready high and a segment available | 1,000 in `+test=workload`; no idle cycle in any bench run, case C4 of `+test=returns` (57 trials of reversed returns, 12 of them idle on the RTL before `2b5b9ac`) and `egress_held_short` included; the return path model still finds 7 of 9,088 random return orders that idle a cycle (84 before) | rate met; the idle rule open in one case (review item N7) |
| Return latency without contention | at most 9 cycles | 7 (`+test=workload`) | met |
| Setup and hold, SS/TT/FF, func and shift | no negative slack | lane +73.2 ps setup at SS and +17.5 ps hold at FF (`hbp_lane-run16`), scheduler +101.1 / +17.7 ps (`hbp_sched-run11`), A1 scheduler +98.8 / +17.3 ps (`hbp_sched_a1-run9`), slice +22.7 / +14.9 ps (`hbp_slice-run13`), A1 slice +22.6 / +14.9 ps (`hbp_slice_a1-run6`); flat with the SRAM derate +16.6 ps setup at SS and +3.9 ps hold at FF, A1 +16.1 ps and **-1.6 ps** hold at FF on `e_pc1_wdata[95]` (`make flat-timing`, `make flat-timing-a1`) | met in every sign-off run; A1 flat timing misses hold by 1.6 ps (open) |
| Placed timing at SS, func and shift | within 5% of the period (WNS no worse than -59 ps) | not measured again on this RTL; the routed lane has +66.3 ps at SS in its flow | not rerun |
| Lane cells | estimate 20,000, setting 40,000 (sign-off bar 1.5 times) | 40,012 at synthesis (17,030 registers) | within the bar, 12 over the setting, over the corrected estimate of 35,000 |
| Scheduler cells | estimate 18,000, limit 36,000 | 12,100 at synthesis | under the estimate |
| Top's own cells | estimate 16,000, limit 32,000 | 20,769 at synthesis | over the estimate |
| Outline | locked die areas: lane 34,850, scheduler 5,590, slice 227,500 um2; slice 1.4 times as tall as wide | lane 34,669 (314.71 x 110.16 um), scheduler 5,528, slice 226,210 um2 (404.35 x 559.44 um, 1.384) | met |
| Utilization | 52% in the lanes, 54% in the scheduler | lane 54% (55.2% placed), scheduler 54% (55.2% placed) | lane deviates (review item C5) |
| Channels between partitions | at most 12 um | 10.80 um each | met |
| Slew | Liberty's limit, 320 ps | the electrical checks pass at every level of both steppings (`hbp_lane-run16`, `hbp_sched-run11`, `hbp_sched_a1-run9`, `hbp_slice-run13`, `hbp_slice_a1-run6`) | met |
| SLVT share | at most 32% at each level | placed cells: lane 0.7%, scheduler 0.4%, top 8.2% (4,654 of 56,721), 2.1% over the whole slice (`make targets-check`, route-slice-20) | met |
| Static IR drop | 1.0% for each partition and 1.0% for the top, 2% along any path | lane 0.60% on VDD and 0.54% on VSS (`hbp_lane-run16`), scheduler 0.23% and 0.34% (`hbp_sched-run11`); slice 0.83% from its bump points with each partition at its own run's power (`hbp_slice-run13`, `hbp_slice_a1-run6`); the project's own analysis of the top's grid with each partition's power spread over its pins gives 0.775% on VDD and 0.877% on VSS, and at most 1.420% along a path into lane 3 with the lane's own drop (`make ir-top`, `make targets-check-hbp_slice`) | met |
| Spare cells | 2% of cell area, every cell within 25 um of each kind | lane 2.25%, farthest cell 15.7 um; scheduler 2.49%, 17.9 um; slice 291 clusters, 5.28%, 21.6 um (`make targets-check`, route-slice-20) | met |
| DRC, LVS | clean (no class beyond a stock block's) | clean at every level of both steppings (`hbp_lane-run16`, `hbp_sched-run11`, `hbp_sched_a1-run9`, `hbp_slice-run13`, `hbp_slice_a1-run6`); the slice's deck ran on 460 of its 2,296 windows, as the sign-off draws them | met |
| Coverage | 90% of lines and branches | lane 97.7/96.0% (`hbp_lane-run16`), scheduler 100/100% (`hbp_sched-run11`), slice 98.9/97.8% (`hbp_slice-run13`), A1 slice 98.9/97.5% | met |
| Mutants | 70% of control mutants, 85% of all | lane 28/30, control 17/20 (`hbp_lane-run16`); scheduler 27/30, control 18/20 (`hbp_sched-run11`), A1 the same (`hbp_sched_a1-run9`; 26/30 in `hbp_sched_a1-run8`); slice 28/30, control 15/20 (`hbp_slice-run13`); A1 slice 27/30, control 15/20 (`hbp_slice_a1-run6`) | met |
| Whole sign-off | SIGNOFF PASS | **SIGNOFF PASS**: `hbp_lane-run16`, `hbp_sched-run11`, `hbp_sched_a1-run8` and `-run9`; `hbp_slice-run13`, `hbp_slice_a1-run6` | met at every level of both steppings |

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
224 bytes and the slot steering (review items V5 to V7), and last the early
close on a count of near-full bundles and the first macro from arrived
neighbours (review items C1 and C8), which cases at the slice's pins showed
necessary. The RTL is frozen again at commit `2b5b9ac`; later changes need a
reason from a report, a review or a failing test.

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

- Round robin over fewer than 64 queues (review item C1) is mended in the RTL
  of `2b5b9ac`: `+test=ingress_round_robin` fails on the RTL before it and
  passes after it, and the reference model keeps 993 or more segments per
  1,000 cycles over 2 to 64 queues, with round robin over every queue count
  as cases. The review of the change (N1 to N9) went into the RTL and the
  plan where it found a fault.
- The egress idle cycle of reversed returns (C8) is mended for that case:
  case C4 of `+test=returns` fails on the RTL before `2b5b9ac` in 12 of 57
  trials and passes after it. The case that stays open is below.
- Every level of both steppings is signed off on the new RTL (**SIGNOFF
  PASS**, `hbp_lane-run16`, `hbp_sched-run11`, `hbp_sched_a1-run9`,
  `hbp_slice-run13`, `hbp_slice_a1-run6`), from one `make signoff` of
  `2bf4b68` from an empty build folder, the tops restarted after a disk-full
  stop and the A1 scheduler run again at `b13f0d0`.
- The project's own checks pass on route-lane-10, route-sched-9 and
  route-slice-20: the feed point comparison and its failing self-test, the
  A1 ECOs and the XOR through M1, scan shift and the routed reset check of
  both steppings, clock reports, target, leaf and spare-tie checks of the
  partitions, A0 flat timing, the hand-off sets of A0 and A1 and their
  manifest, and every self-test. The top's drop (`make ir-top`) and the slice's target check ran after the tops' runs and pass.
- The lane's mutant 17 of `hbp_lane-run16` (the count of near-full bundles
  reading high) now has a test: a third phase of `+test=ingress_round_robin`
  (commit `4ebbf95`) catches it, in a simulator run and in a sign-off run of
  the lane's mutants alone at `4ebbf95` (`hbp_lane-mutants1`: 29 of 30,
  control 17 of 20). The A1 scheduler's mutant 25, which survived `hbp_sched_a1-run8`
  once the lane's new close rule changed the traffic of `+test=protocol`, is
  caught in `hbp_sched_a1-run9` by the slot reuse case that its priority run
  now goes on to.
- No ECO script or patch stands outside the build: the A1 ECOs and patches
  in `eco/` are run by `make eco-LEVEL` and `make a1-sources` on the new A0
  layouts, and the lane's hold repair is a stage of its flow.
- CI passes in a clean clone with an empty HOME (`make ci` of `4ebbf95`, 21
  of 21 steps in 1,230 s; [runs/ci-time.rst](runs/ci-time.rst)).

Open:

- The egress can still idle for a cycle with a segment available where the
  repeats of one macro along the lane's read order fall on the same macro
  again and again while long bundles arrive back to back (review item N7,
  stated in *Fornacite-HBP interfaces*, Egress segments). The return path
  model shows it (`python3 model/return_sim.py alternating`) and finds it in
  7 of 9,088 random return orders; no bench case reaches it. Mending it
  needs a first-macro choice that keeps the repeats in turn, which depends
  on the lengths of bundles not yet arrived, or more holding entries, or a
  way for the lane to pause its returns.
- A1 flat timing misses hold by 1.6 ps at FF on `e_pc1_wdata[95]`, an output
  judged against the port registers' clock arrival (`make flat-timing-a1`);
  A0 keeps +3.9 ps on the same path. Mending it needs a hold buffer in A0's
  layout, which the A1 ECO cannot add.
- Commit `4ebbf95` adds a bench phase after the whole runs, so no whole run
  has run that bench; the bench of every level passes with it in the CI
  trial of `4ebbf95`, and the lane's mutation run alone catches mutant 17
  with it.
- Review items still open (*Design review*): both directions at full rate
  exceed the HBM command budget (C2, high); the start-up from an empty lane
  is not measured (C3); the interface's conditions on the close rule's
  figures (C4); the lane runs at 54% against the required 52% (C5); the early
  close cannot be judged at the pins (C6); a marked bundle can lead to a
  forced close (C7); and N2, N3 and N6 of the last review, accepted with
  their reasons.
- Mutants that survive, with no better test written yet: the lane's 2 and
  control 99, 104 and 109 (`hbp_lane-run16`), the scheduler's 11, 17 and 26
  and control 93 and 98 (`hbp_sched-run11`, and the same in
  `hbp_sched_a1-run9`), the slice's 4 and 13 and control 91, 96, 98, 103 and 104 (`hbp_slice-run13`), and in the A1 slice the same and 10, a bit of one queue's sequence number in lane 1 held at 0 (`hbp_slice_a1-run6`; by a reading of the RTL and the scoreboard it shows only from a queue's 33rd bundle in one run, not simulated). A reading of the RTL,
  not confirmed by simulation, finds the slot search behind the lane's 2 and
  109 unreachable with 64 slots for 64 queues (the slot count reaches zero
  only when every queue has a bundle open, and a queue with an open bundle
  never asks for a forced close), the lane's 104 without effect or with
  effect only on timing that the specification leaves free, and the lane's
  99 reachable by a self-close that finds a fresh bundle in its slot, for
  which a case is still to be written. In the scheduler, the same kind of
  reading finds 11 (the free cache's write enable held high, which rewrites
  only the word just popped) and 93 (a drain slot loaded in every cycle,
  read only under its valid) without effect at the pins, 17 and 26 changing
  only a claim's cycle or one cycle of `w_rd2_ready` at 62 waiting reads,
  which the specification leaves free, and 98 (pc1's write burst spacing)
  catchable by writes of four lanes queued on pc1 at once, a case still to
  be written.
- The bench's twelve runs stayed under the 40 s that the sign-off advises
  for gate-level simulation and mutants in the slice's runs, but took 43 s
  in the lane's run and 50 s in the scheduler's (`hbp_lane-run16`,
  `hbp_sched-run11`), which note that this makes those checks slow; the
  margin rests on the machine's load.
- Weaknesses:
  - The egress idle check judges only the cycles in which a segment is
    available, and no bench case reaches review item N7.
  - The ingress round-robin case judges one 10,000-cycle window a lane, not
    every window; lane 0 over 60 queues keeps 88 segments of margin.
  - The scoreboard accepts every close of a bundle at 168 bytes or nine ends
    as an early close and judges the close as a duty only while the bench
    keeps slots short; the count of near-full bundles is judged through the
    rates of `+test=ingress_round_robin` and its third phase, and the
    nine-end route is not judged as a duty.
  - Case C4 of `+test=returns` failed on the RTL before the change only at
    one release order and three offsets; a change in return timing could
    move the fault outside its sweep.
  - The random-order floor rests on scratch runs outside the bench, and no
    bench run checks it. The scoreboard's early-close check counts from the
    last early close, not from any close.
  - The slice's bump feed points are copied into the sign-off configuration
    by hand from the grid script's output; `make feed-points-check` compares
    the two copies with it, as a step of `make signoff`, but nothing writes
    them.
  - The scan shift simulation is zero-delay, and the reset check picks
    control outputs by name.
