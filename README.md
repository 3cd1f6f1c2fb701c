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

**The design is not signed off.** The RTL changed after the last whole
sign-off runs: the scheduler's urgent reads now claim in turn (review item
V2, with the review's findings T1 to T3), the lane's egress no longer idles
with a segment available (V4), and the slice's top grid was rebuilt, after
which the slice's drop check passes (0.80% on VDD, 0.55% on VSS). Every level
was laid out again on that RTL and meets timing in the flow and flat across
the hierarchy, but one call of `make signoff` from a clean checkout has not
run yet. On the new RTL the lane's whole run (`hbp_lane-run9`) ends SIGNOFF
PASS, the scheduler's (`hbp_sched-run5`) failed only its mutants check (25 of
30 caught against 85%), which passes alone with the later bench (26 of 30,
`hbp_sched-mutants6`), and the slice's whole run has not been made.

![hbp_slice after routing](doc/figures/hbp_slice_small.png)

*The routed slice of run route-slice-15 in [runs/runs.csv](runs/runs.csv),
laid out at commit `cb55b26` and drawn by `make figure-small-hbp_slice`: four
lanes and the scheduler (light blue, left) and the crossbar column with the
top's registers (right). The placed pictures and congestion maps of the
layouts route-lane-6, route-sched-5 and route-slice-14 are in
[doc/figures](doc/figures), drawn at commit `642c61a` by
`make figure-LEVEL figure-congestion-LEVEL`.*

## Targets and results

Each figure names its run in [runs/runs.csv](runs/runs.csv), a record in
[runs/](runs/), or the check that gives it. Figures marked *new* come from
the layouts of this pass's RTL (route-lane-6 at commit `f4ba72e`,
route-sched-6 and route-slice-15 at `cb55b26`) and their runs, or from the
one build before (route-sched-5, route-slice-14), as named; the others come
from the last whole sign-off runs on the RTL freeze (`hbp_lane-run7`,
`hbp_sched-run4` at `a12ea1f`, `hbp_slice-run6` at `6b42bae`) and are kept
until the whole runs are made again.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Ingress, slowest lane, 64 queues in round robin | at least 990 segments per 1,000 cycles | 995 (`+test=workload`, RTL) | met |
| Egress, slowest lane | at least 990 segments per 1,000 cycles | 1,000 (`+test=workload`, RTL), with no idle cycle with ready high and a segment available in any bench run | met |
| Return latency without contention | at most 9 cycles | 7 (`+test=workload`, RTL) | met |
| Setup and hold, SS/TT/FF, func and shift | no negative slack | *new:* lane +72.9 ps setup at SS and +12.7 ps hold at FF (route-lane-6), scheduler +45.5 / +16.2 ps (route-sched-6), slice +49.5 / +15.8 ps (route-slice-15), the flow's reports; lane +82.3 / +9.0 ps in its sign-off run (`hbp_lane-run9`); scheduler +107.7 / +17.1 ps in its sign-off run on route-sched-5 (`hbp_sched-run5`); flat across the hierarchy of route-slice-15 +43.0 ps setup at SS and +12.7 ps hold at FF, both modes at every corner (`make flat-timing`) | met in the flow and flat; sign-off of the lane and slice to come |
| Placed timing at SS, func and shift | within 5% of the period (WNS no worse than -59 ps) | *new:* lane +25.4 ps (place report of the four-beat window), scheduler +103.9 ps (place-sched-3); slice +97.2 ps (place-slice-3) | met |
| Lane cells | estimate 20,000, limit 40,000 | 36,608 at synthesis | planned size corrected to 35,000 |
| Scheduler cells | estimate 18,000, limit 36,000 | 12,100 at synthesis | under the estimate |
| Top's own cells | estimate 16,000, limit 32,000 | 21,007 at synthesis | over the estimate |
| Outline | locked die areas: lane 34,850, scheduler 5,590, slice 227,500 um2; slice 1.4 times as tall as wide | *new:* lane 34,829, scheduler 5,528, slice 226,936 um2 (405.65 x 559.44 um, 1.379) | met |
| Channels between partitions | at most 12 um | 10.80 um each | met |
| SLVT share | at most 32% at each level | lane 0.7%, scheduler 0.4%, top 7.6%, overall 2.1% (routed, route-slice-13) | met; to be measured again |
| Static IR drop | 1.0% for each partition and 1.0% for the top, 2% along any path | top 0.80% on VDD and 0.55% on VSS (*new* grid, sign-off's drop check alone, `hbp_slice-ir3`); lane 0.94% and 0.89% (`hbp_lane-run9`), scheduler 0.23% (its sign-off runs) | met |
| Spare cells | 2% of cell area, every cell within 25 um of each kind | lane 2.16%, 13.1 um; scheduler 2.53%, 11.2 um; top 5.21%, 21.4 um (route-slice-13) | met; to be measured again |
| DRC, LVS | clean (no class beyond a stock block's) | lane and scheduler clean (`hbp_lane-run9`, `hbp_sched-run5`); slice clean on the earlier layout (`hbp_slice-run6`) | the slice's new grid not yet checked |
| Coverage | 90% of lines and branches | scheduler 100/100% (`hbp_sched-run5`); lane 97.5/95.8% (`hbp_lane-run9`) | met, in CI |
| Mutants | 70% of control mutants, 85% of all | scheduler 27/30 (control 18/20, mutants alone at `e5bdefe` with case P10; 26/30 in `hbp_sched-mutants6`, 25/30 in `hbp_sched-run5` before it); slice 29/30 (control 17/20) on this pass's RTL and bench (CI at `1ef130a`); lane 29/30 (control 19/20 alone at `e5bdefe`; 18/20 in `hbp_lane-run9`) | met (the scheduler by its mutants run alone) |
| Whole sign-off | SIGNOFF PASS | lane **SIGNOFF PASS** (`hbp_lane-run9`, 28 checks, new RTL); scheduler **SIGNOFF FAIL** on mutants alone (`hbp_sched-run5`, new RTL); slice not yet run whole on the new RTL (earlier: SIGNOFF OPEN `hbp_slice-run6` on the drop, which now passes) | open |

`make ci` passed at commit `1ef130a` in a clean clone with an empty HOME in
1,115 s, on a machine that was also running a whole sign-off; its steps run
in groups side by side ([runs/ci-time.rst](runs/ci-time.rst)). The slice's
mutants in that run caught 29 of 30 (control 17 of 20, survivors 12, 99,
102 and 103).

## Using the repository

The tools are described in [tools/README.rst](tools/README.rst), which names
the synthesis, layout, simulation and equivalence tools, their versions and
the step each one runs. The installed `signoff` command is the sign-off, and
this project needs it; only its SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run`: the bench and line and branch coverage on every level, the slice's mutants, the lane's flow checks after global placement, its floorplan check, equivalence with its RTL and early sign-off checks after detailed placement, the early sign-off checks of the other levels, the four-state reset check of the RTL, and each check failing once on a bad input. Groups of steps run side by side, one group for every four cores that `.ci/run` finds (`CI_JOBS`), and `build/ci` keeps each step's log and time |
| `make signoff` | Every level from the committed files to GDS, partitions first, then the A1 ECOs on the A0 databases and the XOR through M1, the whole sign-off of each level of both steppings into `build/signoff/LEVEL` (the partitions side by side, then the two tops side by side), then the scan shift, the routed reset check, the top's static drop, the clock reports, the target, clock-leaf and spare-tie checks and flat timing, each of their self-tests, and the hand-off views |
| `make eco-LEVEL`, `make xor-LEVEL`, `make a1-signoff-LEVEL` | The A1 ECO on the routed A0 database of the scheduler or the slice, the XOR of A0 and A1 through M1, and A1's sign-off ([runs/a1-eco.rst](runs/a1-eco.rst)) |
| `make final-LEVEL`, `make views-LEVEL` | One level to GDS, and a partition's LEF and per-corner timing views |
| `make flat-timing` | The slice timed flat with every partition's netlist and parasitics, at SS, TT and FF in both modes |
| `make scan-shift`, `make reset-check`, `make reset-check-routed` | The scan shift through every chain of the routed netlists, and the four-state reset check of the RTL and of the routed netlists |
| `make clocks-LEVEL`, `make targets-check-LEVEL`, `make leaf-check-LEVEL` | Insertion delay and skew at port registers per corner; utilization, channels, aspect, SLVT, spares, pin edges and IR shares; the clock leaves of the spare and A1 flops |
| `make ir-top` | The static drop of the slice's top grid, M6 to M9, with each partition loaded as the sign-off loads it, and the worst drop split by layer (needs scipy) |
| `make handoff` | The slice's GDS, LEF, Liberty views, netlists, SPEF and constraints of each mode in `build/handoff/A0` ([doc/integration.rst](doc/integration.rst)) |
| `make model` | The protocol models and the reference model's tests (outside CI) |

`build/` holds every generated file, and each stage reruns only when the
content of its inputs changes.

## RTL freeze

The RTL was frozen at commit `fbfc805` and changed after it for reasons that
reports and reviews gave, each recorded in
[runs/rtl-changes.rst](runs/rtl-changes.rst): the reset synchronizer and the
idle tick from the first full pass, then the scheduler's turn claim and the
review's items T1 to T3, the lane's four-beat egress window, and the nets
that A1 needs kept in A0. The RTL of this pass is frozen again at commit
`cb55b26`; later changes need a reason from a report, a review or a failing
test.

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

- RTL of every unit, with the changes of this pass (see *RTL freeze*); the
  slice bench with twelve runs, which set up every protocol model's broken
  case and every pick model fault at the pins, an egress idle check in every
  run that follows the interface's availability rule (it fails 9 of the 12
  runs on the RTL before the four-beat window), and the sequence-carry case
  over all 64 queues of each lane; coverage of every level in CI.
- Review item V2: urgent reads claim their pseudo-channel in turn over the
  lanes and give way once to an open bank, `+test=pick +pick_lanes=4`
  passes as one of the bench's twelve runs, with a read wait check in every
  run and case P9 held to a bound that the interface states, and the pick model's three-lane run with a wait bound passes, where
  the lowest-lane claim fails it. The turn claim was reviewed on its own, and
  its findings T1 to T3 (a lane's drain taken for good by its writes to other
  pseudo-channels, a grant to a non-owner in a claim's cycle, the write's
  claim a cycle late) are fixed in the RTL
  ([doc/design_review.rst](doc/design_review.rst)).
- Review item V4: the lane's egress sends a segment in every cycle with
  ready high while one is available, as the interface now states precisely.
- The slice's drop: the top's grid is built around the partitions' supply
  pin centre lines, where the analysis draws their current, and the drop
  check passes at 0.80% on VDD and 0.55% on VSS
  ([runs/hbp_slice-ir.rst](runs/hbp_slice-ir.rst)).
- The lane on the new RTL: SIGNOFF PASS with 28 checks (`hbp_lane-run9`,
  [runs/hbp_lane-signoff.rst](runs/hbp_lane-signoff.rst)).
- Every level laid out again on the new RTL and grid with no router
  violation; flat timing meets setup and hold in both modes at every corner;
  the scan shift through all 25 chains, the routed reset check, the leaf and
  clock checks pass on the new layouts.
- The A1 stepping's build: RTL and bench patches in `eco/`, the ECO scripts
  on the routed A0 databases, the spare-tie check (every spare input tied
  through M2 or above), the leaf and scan check of the A1 flops, the XOR
  through M1 with its failing case, and the A1 configurations; on a rebuild
  of A0 the scheduler's and the slice's A1 pass lock, design, bench, equiv
  and frozen ([runs/a1-eco.rst](runs/a1-eco.rst)).
- CI runs its steps in groups side by side and installs the Debian packages
  that it calls.

Open:

- One `make signoff` from a clean checkout, end to end, with both steppings:
  not run. The slice's whole run on the new RTL and grid, and every whole run
  of A1, have not been made; the lane's and the scheduler's ran on the bench
  before its read wait check and cache bound case.
- The scheduler's whole run with the later bench: not made. Its mutants
  alone pass at 27 of 30 with case P10 (survivors 11, 17 and 26, control 93
  and 98; [runs/hbp_sched-route.rst](runs/hbp_sched-route.rst)).
- The read wait bound of the interface is derived by hand for the RTL; the
  pick model checks it at its own scale, and the bench's read wait check at
  the pins judges only reads whose wait meets the bound's conditions (806 of
  831 in the pick run, longest 168 of 1,224 cycles with four lanes).
- A1: the scheduler's ECO finds the nearest free AO22 for two
  pseudo-channels 11.2 and 12.2 um from the preference flop on a rebuild,
  against the plan's 10 um, so `make eco-hbp_sched` stops there; the slice's
  A1 setup is +8.3 ps on a rebuild; and under A1 a write's claim that does not
  follow a grant on its pseudo-channel takes the count-based preference,
  which the interface's A1 text does not state. A1's timing, DRC, LVS, drop,
  mutants and coverage have not run.
- Weaknesses:
  - The read rate of `+test=protocol` case C5 is 5,325 segments by cycle
    16,000 with the write's claim on time (T3), against 6,309 with it a cycle
    late and 5,729 before the turn claim, because writes now get the half
    share of claims that the alternation states.
  - Mutant survivors of the RTL freeze: the lane's 95 and 102 (105 in the
    later draw) and the slice's 100 survive with no rule to separate them;
    the lane's 2 and 107 and the slice's 13 sit in unreachable forced-close
    logic. The lane's control mutant 101 is now caught; the scheduler's
    control survivors 93 and 98 show no change at the pins.
  - The scan shift simulation is zero-delay, and the reset check picks
    control outputs by name.
  - The slack of every level rests on typical-only SRAM views derated by
    10%.
  - `make ir-top` needs the sign-off's power of the same layout, so it fails
    until the slice's whole run is made on the new layout.
