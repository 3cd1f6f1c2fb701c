# Fornacite-HBP

Fornacite-HBP is the HBM bundle packer slice of a router traffic manager, in
ASAP7 at 850 MHz. Four lanes pack 16-byte packet segments of 64 queues into
256-byte bundles, a scheduler writes the bundles to four HBM3E
pseudo-channels and reads them back on request, and the lanes unpack returned
bundles into segments again. The lanes (one layout placed four times) and the
scheduler are hardened partitions; the top adds a 4x4 crossbar of 256 bits
each way and the AXI4-Lite registers. **The design is not signed off as a
whole:** the lane and the scheduler partitions end SIGNOFF PASS, and the
slice's whole run (`hbp_slice-run6`) ends SIGNOFF OPEN with 28 checks
passing and only its static drop open, which `signoff/pending` lists as a
tool item (see below).

![hbp_slice after routing](doc/figures/hbp_slice_small.png)

*The routed slice, run route-slice-13 in [runs/runs.csv](runs/runs.csv), laid
out at commit `7444333` and drawn by `make figure-small-hbp_slice`: four
lanes and the scheduler (light blue, left) and the crossbar column with the
top's registers (right).*

## Targets and results

Each figure names its run in [runs/runs.csv](runs/runs.csv), a record in
[runs/](runs/), or the check that gives it. The layouts are those of the
RTL freeze (`fbfc805`) with the flow of commit `7444333`; the partitions'
figures come from their sign-off runs at commit `a12ea1f`, and the slice's
from `hbp_slice-run6` at commit `6b42bae`. `make ci` passed at commit
`ffdc3f3` in a clean clone with an empty HOME in 3,485 s, on a machine
that was also running the slice's sign-off (2,265 s at `da7029c` on an idle
one).

| Target | Limit | Measured | Status |
|---|---|---|---|
| Ingress, slowest lane, 64 queues in round robin | at least 990 segments per 1,000 cycles | 995 (`+test=workload`, RTL) | met |
| Egress, slowest lane | at least 990 segments per 1,000 cycles | 1,000 (`+test=workload`, RTL) | met |
| Return latency without contention | at most 9 cycles | 7 (`+test=workload`, RTL) | met |
| Setup and hold, SS/TT/FF, func and shift | no negative slack | lane +91.3 ps setup at SS, +11.5 ps hold at FF (route-lane-5, sign-off); scheduler +101.0 / +13.3 ps (route-sched-1, sign-off); slice +47.0 / +16.3 ps, both modes at every corner (route-slice-13, sign-off); flat across the hierarchy +34.2 ps setup at SS and +6.7 ps hold at FF, both modes ([runs/flat-timing.rst](runs/flat-timing.rst)) | met at every level |
| Placed timing at SS, func and shift | within 5% of the period (WNS no worse than -59 ps) | worst slack +66.9 ps lane (place-lane-2), +54.7 ps scheduler (place-sched-1), +97.2 ps slice (place-slice-3); shift +2,270 ps and more | met |
| Lane cells | estimate 20,000, limit 40,000 | 34,926 at synthesis | planned size corrected to 35,000 |
| Scheduler cells | estimate 18,000, limit 36,000 | 11,665 at synthesis | under the estimate |
| Top's own cells | estimate 16,000, limit 32,000 | 20,837 at synthesis | over the estimate |
| Utilization | lanes 52%, scheduler 54% | 53.0% and 55.4% routed | met (`make targets-check-LEVEL`) |
| Outline | 1.4 times as tall as wide | 400.03 x 559.44 um, 1.398 | met |
| Channels between partitions | at most 12 um | 10.80 um each | met |
| SLVT share | at most 32% at each level | lane 0.7%, scheduler 0.4%, top 7.6%, overall 2.1% (routed) | met |
| Static IR drop | 1.0% for each partition and 1.0% for the top, 2% along any path | lane 0.94%, scheduler 0.23% (their sign-off runs); top 0.350% on VDD and 0.594% on VSS with each partition's power spread over its pins (`make ir-top`), at most 1.46% along a path; the sign-off's own figure for the top puts each partition's current on one terminal ([runs/hbp_slice-signoff.rst](runs/hbp_slice-signoff.rst)) | met by the project's own check; the sign-off item open |
| Spare cells | 2% of cell area, every cell within 25 um of each kind | lane 2.16%, 13.1 um; scheduler 2.53%, 11.2 um; top 5.21%, 21.4 um (routed) | met |
| DRC, LVS | clean (no class beyond a stock block's) | lane and scheduler clean; slice clean: DRC, LVS, routing and macros pass in hbp_slice-run6 ([runs/hbp_slice-signoff.rst](runs/hbp_slice-signoff.rst)) | met |
| Coverage | 90% of lines and branches | lane 97.5/95.7%, scheduler 100/100%, slice 98.8/97.8% | met, in CI |
| Mutants | 70% of control mutants, 85% of all | lane 29/30 (control 16/20, hbp_lane-run7); scheduler 27/30 (control 17/20, hbp_sched-run4); slice 27/30 (control 18/20, hbp_slice-run6), 29/30 (control 19/20) with the later bench cases (hbp_slice-mutants7) | met |
| Whole sign-off | SIGNOFF PASS | lane: **SIGNOFF PASS** (hbp_lane-run7, 28 checks, record included); scheduler: **SIGNOFF PASS** (hbp_sched-run4, 28 checks, record included); slice: **SIGNOFF OPEN** (hbp_slice-run6, one whole run with --record): 28 checks pass, the drop is open as a tool item ([runs/hbp_slice-signoff.rst](runs/hbp_slice-signoff.rst)) | open at the top |

## Using the repository

The tools are described in [tools/README.rst](tools/README.rst), which names
the synthesis, layout, simulation and equivalence tools, their versions and
the step each one runs. The installed `signoff` command is the sign-off, and
this project needs it; only its SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run`: the bench and line and branch coverage on every level, the slice's mutants, the lane's flow checks after global placement, its floorplan check, equivalence with its RTL and early sign-off checks after detailed placement, the early sign-off checks of the other levels, the four-state reset check of the RTL, and each check failing once on a bad input. Groups of steps run side by side, one group for every four cores that `.ci/run` finds (`CI_JOBS`), and `build/ci` keeps each step's log and time |
| `make signoff` | Every level from the committed files to GDS, partitions first, the whole sign-off of each level into `build/signoff/LEVEL`, then the scan shift, the routed reset check, the top's static drop, the clock reports, the target and clock-leaf checks and flat timing, each of their self-tests, and the hand-off views |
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

The RTL is frozen at commit `fbfc805` ([doc/plan.rst](doc/plan.rst),
section *RTL freeze*). Its last two changes, the reset synchronizer without a
pin bypass and the lane's idle tick restart, came from the first full pass's
reports and are recorded in [runs/rtl-changes.rst](runs/rtl-changes.rst).
Later RTL changes need a reason from a report, a review or a failing test.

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

- RTL of every unit, frozen at `fbfc805`; the slice bench with twelve runs,
  which set up every protocol model's broken case and every pick model fault
  at the pins, and cases for the scheduler's reset, free list and pick
  survivors; coverage of every level in CI.
- Every level through clock tree, routing and GDS on its designed floorplan,
  partitions first, with per-corner views written one corner a session from
  constraints without the driving cell, the top's tree balanced to the
  partitions' insertion delays, and repair at SS and FF; every layout
  rebuilt from a clean build folder with the same files.
- The lane and the scheduler: SIGNOFF PASS
  ([runs/hbp_lane-signoff.rst](runs/hbp_lane-signoff.rst),
  [runs/hbp_sched-route.rst](runs/hbp_sched-route.rst)).
- The slice's whole sign-off in one run (`hbp_slice-run6`, SIGNOFF OPEN):
  28 checks pass, DRC, LVS, timing, electrical and power among them, and
  only the drop is open, as a tool item
  ([runs/hbp_slice-signoff.rst](runs/hbp_slice-signoff.rst)).
- The top's grid: M8 and M9 as wide as the rules allow, fed under each bump's
  pad, with the top's drop at most 0.59% by the project's own check; a
  buffer at every port of the slice.
- Flat timing across the hierarchy at SS, TT and FF in both modes; the scan
  shift through all 25 chains of the routed netlists; the four-state reset
  check of the RTL and of the routed netlists; the clock report at port
  registers; the target and clock-leaf checks; the top's static drop; each
  of them seen to fail on a bad input ([runs/](runs/)).
- `make signoff`, which runs all of these after the three whole sign-offs,
  and `make handoff` for the A0 views.
- Placed timing of every level within 5% of the period at SS in both modes.

Open:

- The slice's drop in the sign-off: 3.05% on VDD and 2.70% on VSS at the one
  node on which the analysis puts lane 3's whole current, against 1%;
  `make ir-top` stands in for it (see the targets table), and
  `signoff/pending` lists both rails as tool items. The slice is therefore
  not signed off.
- Review item V2 is fixed in the RTL after the layouts above: urgent reads
  now claim their pseudo-channel in turn, `+test=pick +pick_lanes=4` passes
  and case C5 reads faster than before
  ([runs/rtl-changes.rst](runs/rtl-changes.rst)). The scheduler's synthesis
  now gives 11,941 cells and a wider outline, 98.17 x 56.16 um. Its layout
  in a work build has +151.3 ps of slack at SS placed and +78.2 ps routed,
  but the scheduler and the slice have not been laid out and signed off
  again with it, and one spare inverter there stands 10.1 um from a
  preference flop. The bench's `pick` run still takes two lanes.
- `make signoff` has not run end to end in one call; its steps were run one
  by one on a build folder that started empty.
- The A1 stepping is not started.
- Weaknesses:
  - The scheduler's mutants 11 (equivalent at the pins), 26 and 29, the
    lane's 95 and 102 and the slice's 100 survive, and no rule that the
    specification states separates them from the RTL
    ([runs/](runs/) gives each reason). The scheduler's control survivors
    93, 99 and 110 and the lane's control survivor 98 have not been read
    against the specification yet.
  - The lane's mutants 107 and 2 and the slice's 13 sit in the forced-close
    logic, which 64 slots for 64 queues never reach.
  - The bench cases P9, held slots and sequence carry, which catch the
    slice's mutants 0, 97 and 10, have run in the partitions' whole runs and
    the slice's mutants check, not yet in a whole run of the slice.
  - The egress can still lose a cycle with ready high and a segment
    available, where a return-buffer read waits for a return write and the
    unpacker's window has no beat to spare: once in the bench's twelve runs,
    against 224 before the fix (review item V4,
    [runs/rtl-changes.rst](runs/rtl-changes.rst)). The lane's layouts and
    sign-off figures above predate that fix.
  - The scan shift simulation is zero-delay, and the reset check picks
    control outputs by name.
  - The slack of every level rests on typical-only SRAM views derated by
    10%.
  - The top's own drop check leaves out M1 to M5 and the partitions' own
    grids, whose drop their own sign-off runs give.
