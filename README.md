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

**Status.** The lane's return buffer changed at commit `5ac93fc`: bundles of
one or two beats are written to both return macros and read from the macro
that the last read did not take, and the holding buffer has a third entry,
so the reversed returns of case C5 of `+test=returns` no longer idle the
egress (48 of 112 trials did before). The slice's layout asks its core
clock outputs for 15 ps more hold from the tree on (`eea83f3`), so that the
metal-only A1 keeps hold at FF in flat timing, and the lane keeps the slice
plan's outline as its cells grow (`9c4981f`). A `make signoff` of commit
`9c4981f` in the main build rebuilt the changed layouts, and one of
`0ef90a3`, whose bench adds cases C6 and C7 of `+test=returns`, kept them
and ended **SIGNOFF PASS** for the lane (`hbp_lane-run18`), the scheduler
(`hbp_sched-run13`) and the A1 scheduler (`hbp_sched_a1-run11`) on
route-lane-12 and route-sched-9, and for the slice (`hbp_slice-run15`) and
the A1 slice (`hbp_slice_a1-run8`) on route-slice-22 and its A1 ECO, with
+42.5 ps of setup at SS and +15.0 ps of hold at FF, DRC 0 on 460 windows and
a drop of 0.78% from the bump points
([runs/hbp_slice-signoff.rst](runs/hbp_slice-signoff.rst)). Every run
compared the lock, and every own check of that `make signoff` passed
([runs/make-signoff.rst](runs/make-signoff.rst), Fifth run).

Flat timing with the SRAM derate meets setup and hold in every mode and
corner of both steppings on route-slice-22: +39.9 ps of setup at SS and
+14.3 ps of hold at FF in A0, +36.0 ps and +14.3 ps in A1, where the A1 of
route-slice-20 missed hold by 1.6 ps on `e_pc1_wdata[95]`
([runs/flat-timing.rst](runs/flat-timing.rst)).

![hbp_slice after routing](doc/figures/hbp_slice_small.png)

*The routed slice of run route-slice-22 in [runs/runs.csv](runs/runs.csv),
laid out with the layout scripts of commit `9c4981f` on the RTL of
`5ac93fc` in the build of the fourth `make signoff`, drawn by `make
figure-small-hbp_slice` and committed in `3fc069b`. It shows four lanes and
the scheduler (light blue, left), and the crossbar column with the top's
registers (right). The placed pictures, congestion maps and routed pictures
of route-lane-12 and route-slice-22 in [doc/figures](doc/figures) come from
the same build (`make figure-LEVEL figure-congestion-LEVEL
figure-final-LEVEL`); the scheduler's are those of `05a95f2`, from
route-sched-9, whose layout has not changed since.*

## Targets and results

Each figure names its run in [runs/runs.csv](runs/runs.csv), a record in
[runs/](runs/), or the check that gives it. The partitions' layouts are
route-lane-12 and route-sched-9 and the slice's route-slice-22, and the RTL
are those of `9c4981f`, and the bench that of `0ef90a3`, unless a row says
otherwise. Every timing
figure rests on typical-only SRAM views derated by 10% and is an estimate to
that extent.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Ingress, slowest lane, round robin over any number of queues | at least 990 segments per 1,000 cycles | 1,000 in `+test=workload`; `+test=ingress_round_robin` over 32, 40, 48, 56, 60, 62, 64 and 16 queues from an empty start: 9,988 to 10,000 segments in 10,000 cycles (9,818 to 7,328 over 32 to 56 queues on the RTL before `2b5b9ac`); 0.9998 and 0.9999 per cycle over 64 queues with one segment in five ending its packet (`ingress_round_robin_ends`); the reference model keeps 993 or more over 2 to 64 queues | met |
| Egress, slowest lane | at least 990 segments per 1,000 cycles, and never idle with ready high and a segment available | 1,000 in `+test=workload`; no idle cycle in any bench run, cases C4 (57 trials of reversed returns, 12 idle on the RTL before `2b5b9ac`) and C5 of `+test=returns` (112 trials of short bundles returned in reverse around long ones, 48 idle on the RTL before `5ac93fc`) and `egress_held_short` included; the return path model holds no read in 17,984 random return orders and 2,000 built ones; the holding entry search shows that no read waits while one- and two-beat bundles are read, but finds a wait that could cost a cycle after runs of three-beat bundles, not reached in the lane (review item N10) | rate met; the idle rule met in every case run, not proven for every return order (N10) |
| Return latency without contention | at most 9 cycles | 7 (`+test=workload`) | met |
| Setup and hold, SS/TT/FF, func and shift | no negative slack | lane +75.9 ps setup at SS and +14.0 ps hold at FF (`hbp_lane-run18`), scheduler +101.1 / +17.7 ps (`hbp_sched-run13`), A1 scheduler +98.8 / +17.3 ps (`hbp_sched_a1-run11`), slice +42.5 / +15.0 ps (`hbp_slice-run15`), A1 slice +42.5 / +15.0 ps (`hbp_slice_a1-run8`); flat with the SRAM derate +39.9 ps setup at SS and +14.3 ps hold at FF, A1 +36.0 / +14.3 ps (`make flat-timing`, `make flat-timing-a1`) | met in every sign-off run and in flat timing of both steppings |
| Placed timing at SS, func and shift | within 5% of the period (WNS no worse than -59 ps) | not measured again on this RTL; the routed lane has +76.1 ps at SS in its flow (route-lane-12) | not rerun |
| Lane cells | estimate 20,000, setting 40,000 (sign-off bar 1.5 times) | 41,030 at synthesis (17,301 registers; 40,012 before the third holding entry) | within the bar, 1,030 over the setting, over the corrected estimate of 35,000 |
| Scheduler cells | estimate 18,000, limit 36,000 | 12,100 at synthesis | under the estimate |
| Top's own cells | estimate 16,000, limit 32,000 | 20,769 at synthesis | over the estimate |
| Outline | locked die areas: lane 34,850, scheduler 5,590, slice 227,500 um2; slice 1.4 times as tall as wide | lane 34,669 (314.71 x 110.16 um), scheduler 5,528, slice 226,210 um2 (404.35 x 559.44 um, 1.384) | met |
| Utilization | 52% in the lanes, 54% in the scheduler | lane 54.5% at the floorplan with its core held at the plan's outline (55.7% placed), scheduler 54% (55.2% placed) (`make targets-check`) | lane deviates (review item C5) |
| Channels between partitions | at most 12 um | 10.80 um each | met |
| Slew | Liberty's limit, 320 ps | the electrical checks pass at every level of both steppings (`hbp_lane-run18`, `hbp_sched-run13`, `hbp_sched_a1-run11`, `hbp_slice-run15`, `hbp_slice_a1-run8`) | met |
| SLVT share | at most 32% at each level | placed cells: lane 0.6%, scheduler 0.4%, top 7.7% (4,366 of 56,458), 1.9% over the whole slice (`make targets-check`, route-slice-22) | met |
| Static IR drop | 1.0% for each partition and 1.0% for the top, 2% along any path | lane 0.60% on VDD and 0.54% on VSS (`hbp_lane-run18`), scheduler 0.23% and 0.34% (`hbp_sched-run13`); slice 0.70% on VDD and 0.78% on VSS from its bump points with each partition at its own run's power (`hbp_slice-run15`, `hbp_slice_a1-run8`); the project's own analysis of the top's grid with each partition's power spread over its pins gives 0.775% on VDD and 0.877% on VSS, and at most 1.420% along a path into lane 3 with the lane's own drop (`make ir-top`, `make targets-check-hbp_slice`) | met |
| Spare cells | 2% of cell area, every cell within 25 um of each kind | lane 2.22%, farthest cell 15.7 um; scheduler 2.49%, 17.9 um; slice 291 clusters, 5.27%, 21.6 um (`make targets-check`, route-slice-22) | met |
| DRC, LVS | clean (no class beyond a stock block's) | clean at every level of both steppings (`hbp_lane-run18`, `hbp_sched-run13`, `hbp_sched_a1-run11`, `hbp_slice-run15`, `hbp_slice_a1-run8`); the slice's deck ran on 460 of its 2,296 windows, as the sign-off draws them | met |
| Coverage | 90% of lines and branches | lane 97.8/96.1% (`hbp_lane-run18`), scheduler 100/100% (`hbp_sched-run13`), slice 98.9/97.8% (`hbp_slice-run15`), A1 slice 98.9/97.5% | met |
| Mutants | 70% of control mutants, 85% of all | lane 29/30, control 18/20 (`hbp_lane-run18`); scheduler 27/30, control 18/20 (`hbp_sched-run13`), A1 the same (`hbp_sched_a1-run11`); slice 28/30, control 16/20 (`hbp_slice-run15`); A1 slice 27/30, control 16/20 (`hbp_slice_a1-run8`) | met |
| Whole sign-off | SIGNOFF PASS | **SIGNOFF PASS**: `hbp_lane-run18`, `hbp_sched-run13`, `hbp_sched_a1-run11`, `hbp_slice-run15`, `hbp_slice_a1-run8`, with the lock compared | met at every level of both steppings |

The ingress and egress rows are each measured alone. Both directions share
the four ports, which move one bundle in 8 cycles each, or 0.5 bundles per
cycle in all, while four lanes at one segment per cycle each way need about
0.53 with 240-byte bundles.

`make ci` passed at commit `4c35170` in a clean clone with an empty HOME
([runs/ci-time.rst](runs/ci-time.rst)).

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
neighbours (review items C1 and C8), and then one- and two-beat returned
bundles in both return macros with a third holding entry (review item N7),
which cases at the slice's pins showed necessary. The RTL is frozen again at
commit `5ac93fc`; later changes need a reason from a report, a review or a
failing test.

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

- The egress idle cycle of review item N7, with reads of one macro in two
  cycles of three while long bundles arrive, is mended in the RTL of
  `5ac93fc`: case C5 of `+test=returns` (112 trials over four
  pseudo-channel assignments, gaps before the last returns and egress
  restarts) fails 48 trials on the RTL before it and none after it, and the
  return path model's scripted case (`python3 model/return_sim.py
  alternating`) no longer waits. The interface no longer states an exception
  to the egress rule.
- A1 meets hold at FF in flat timing (+14.3 ps on route-slice-22, against
  -1.6 ps on route-slice-20), since the A0 layout asks its core clock outputs
  for 15 ps more hold.
- Every level of both steppings is signed off on the new RTL (**SIGNOFF
  PASS**, `hbp_lane-run18`, `hbp_sched-run13`, `hbp_sched_a1-run11`,
  `hbp_slice-run15`, `hbp_slice_a1-run8`), from one `make signoff` of
  `0ef90a3` on the layouts of `9c4981f`, with the lock compared; its whole
  runs test the bench with cases C6 and C7.
- The project's own checks pass on route-lane-12, route-sched-9 and
  route-slice-22: the feed point comparison and its failing self-test, the
  A1 ECOs and the XOR through M1, scan shift and the routed reset check of
  both steppings, clock reports, target, leaf and spare-tie checks, the
  top's drop (`make ir-top`), flat timing of both steppings, the hand-off
  sets of A0 and A1 and their manifest, and every self-test
  ([runs/make-signoff.rst](runs/make-signoff.rst), Fourth and Fifth runs).
- The lane's former mutant 1 (the third holding entry's load for the
  second of two writes parked in one cycle) is caught in the whole run by
  case C6 of `+test=returns` (`hbp_lane-run18`: 29 of 30).
- The bench reads beats from a holding entry: case C7 of `+test=returns`
  (`0ef90a3`), on every lane, reads the first and third beats of a full
  bundle from the first entry, which no run of the bench did before.
- Command credits across a reset: the late-credit step of
  `+test=reset_clk` (`5502181`, after the whole runs) has every controller
  model still pulse `cmd_credit` at edges 0 to 3 of a reset, holds the
  credits from the rise and requires exactly four commands a port. It fails
  on a copy of the RTL without the reset of the crossbar's `cmd_credit` or
  `port_credit` register, which passed every test before, and the bench
  passes at every level and stepping through the sign-off command's bench
  step ([runs/hbp_slice-signoff.rst](runs/hbp_slice-signoff.rst)).
- The interface names both counts of the early close's bundles past the mark
  (168 bytes or nine packet ends, marked bundles left out), as the plan and
  the RTL count them.
- No ECO script or patch stands outside the build: the A1 ECOs and patches
  in `eco/` are run by `make eco-LEVEL` and `make a1-sources` on the new A0
  layouts, and the lane's hold repair is a stage of its flow.
- CI passes in a clean clone with an empty HOME (`make ci` of `84bdd43`,
  21 of 21 steps in 1,249 s on 15 cores;
  [runs/ci-time.rst](runs/ci-time.rst)).

Open:

- The egress idle rule is not proven for every order of returns and every
  bundle length (review item N10). The first beat of a bundle of three or
  more beats can still take the macro of the read before it, since its
  layout is fixed when it arrives. The holding entry search
  (`python3 model/holding_entries.py --egress`, an abstraction looser than
  the lane) finds a held read that delays a beat the segment cutter could
  need, after a short bundle and two three-beat bundles that each start on
  the macro of the read before them, while a two-beat bundle arrives.
  Neither a fourth entry, a window of four beats, short reads taken from
  the macro that parks the fewest writes, nor three-beat bundles written to
  both macros removes it in that search (review item N10 gives the paths),
  and placing longer bundles by the reads needs lengths that a read request
  does not carry. No such hold was reached in the lane:
  the return path model holds no read in 17,984 random return orders and in
  2,000 orders built around such runs, and the bench has none. With only
  one- and two-beat bundles read, the search shows that no read ever waits.
- Review items still open (*Design review*): both directions at full rate
  exceed the HBM command budget (C2, high); the start-up from an empty lane
  is not measured (C3); the interface's conditions on the close rule's
  figures (C4); the lane runs at 54.5% against the required 52% (C5); the
  early close cannot be judged at the pins (C6); a marked bundle can lead
  to a forced close (C7); N2, N3 and N6 of the earlier review, accepted with
  their reasons; and N10.
- Mutants that survive, with no better test written yet: the lane's 3 and
  control 99 and 105
  (`hbp_lane-run18`); the scheduler's 11, 17 and 26 and control 93 and 98
  (`hbp_sched-run13`, and the same in `hbp_sched_a1-run11`); the slice's 10
  (one bit of a beat read from the first holding entry in lane 2) and 13 and
  control 95, 97, 101 and 102 (`hbp_slice-run15`), and in the A1 slice the
  same and 9 (`hbp_slice_a1-run8`). Case C7 of `0ef90a3` read lane 2's
  first entry only with that bit clear; with six full bundles read in turn
  (`7c7b2d9`, after the whole runs) it catches the slice's 10 in a sign-off
  run of the slice's mutants alone (`hbp_slice-mutants2`: 29 of 30, control
  16 of 20), and the bench of every level and stepping passes through the
  sign-off command. The bench of `5502181`, with the late-credit step, gives
  the same counts (`hbp_slice-mutants3`). A
  reading of the RTL from earlier runs, not confirmed by simulation, finds
  the scheduler's 11 (the free cache's write enable held high, which
  rewrites only the word just popped) and 93 (a drain slot loaded in every
  cycle, read only under its valid) without effect at the pins, 17 and 26
  changing only a claim's cycle or one cycle of `w_rd2_ready` at 62 waiting
  reads, which the specification leaves free, and 98 (pc1's write burst
  spacing) catchable by writes of four lanes queued on pc1 at once, a case
  still to be written. The lane's 99 (a self-close that finds a fresh bundle
  in its slot) also still needs a case. The lane's 3 and the slice's 13 sit
  in the forced close's search, which the interface states cannot act with
  64 slots and 64 queues, and which the bench never reaches.
- The bench's runs take 46 s in the lane's and the slice's runs and 44 s in
  the scheduler's (`hbp_lane-run18`, `hbp_slice-run15`, `hbp_sched-run13`),
  over the 40 s that the sign-off advises for gate-level simulation and
  mutants. The bench of `5502181` took 54 to 66 s in its bench runs, with
  three to five sign-off runs side by side on 15 cores; it has not been
  timed alone.
- No whole sign-off run has run the bench of `7c7b2d9` or `5502181`; only
  the sign-off command's bench step at every level and stepping and the
  slice's mutants alone have.
- Weaknesses:
  - The egress idle check judges only the cycles in which a segment is
    available. Case C6 reaches two writes parked in one cycle with an entry
    held at only a few of its ready delays, found with the return path
    model; a change in return timing could move it off that state. Case
    C7 reaches the first holding entry at one edge of its sweep; no case
    reads a beat from the second or third entry.
  - The ingress round-robin case judges one 10,000-cycle window a lane, not
    every window; lane 0 over 60 queues keeps 88 segments of margin.
  - The scoreboard accepts every close of a bundle at 168 bytes or nine ends
    as an early close and judges the close as a duty only while the bench
    keeps slots short; the count of near-full bundles is judged through the
    rates of `+test=ingress_round_robin` and its third phase, and the
    nine-end route is not judged as a duty.
  - Cases C4 and C5 of `+test=returns` failed on the RTL before their
    changes only at some offsets; a change in return timing could move a
    fault outside their sweeps.
  - The random-order floor rests on scratch runs outside the bench, and no
    bench run checks it. The scoreboard's early-close check counts from the
    last early close, not from any close.
  - The slice's bump feed points are copied into the sign-off configuration
    by hand from the grid script's output; `make feed-points-check` compares
    the two copies with it, as a step of `make signoff`, but nothing writes
    them.
  - The scan shift simulation is zero-delay, and the reset check picks
    control outputs by name.
