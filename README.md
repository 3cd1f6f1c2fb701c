# Fornacite-HBP

Fornacite-HBP is the HBM bundle packer slice of a router traffic manager, in
ASAP7 at 850 MHz. Four lanes pack 16-byte packet segments of 64 queues into
256-byte bundles, a scheduler writes the bundles to four HBM3E
pseudo-channels and reads them back on request, and the lanes unpack returned
bundles into segments again. The lanes (one layout placed four times) and the
scheduler are hardened partitions; the top adds a 4x4 crossbar of 256 bits
each way and the AXI4-Lite registers. **The design is not signed off.**

![hbp_lane after routing](doc/figures/hbp_lane_routed.png)

*The lane partition after routing: run route-lane-2 in
[runs/runs.csv](runs/runs.csv), flow at commit `e3a5008`, the layout that the
lane's whole sign-off read.*

## Targets and results

Each figure names its run in [runs/runs.csv](runs/runs.csv) or the check
that gives it. The bench figures come from `make ci` at commit `d563473`.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Ingress, slowest lane, 64 queues in round robin | at least 990 segments per 1,000 cycles | 995 (`+test=workload`, RTL) | met in RTL |
| Egress, slowest lane | at least 990 segments per 1,000 cycles | 992 (`+test=workload`, RTL) | met in RTL |
| Return latency without contention | at most 9 cycles | 7 (`+test=workload`, RTL) | met in RTL |
| Setup and hold, SS/TT/FF, func and shift | no negative slack | lane routed: setup +90.8 ps at SS, hold +6.9 ps at FF (route-lane-2); scheduler placed: +54.7 ps; slice placed: -94.7 ps | lane met; scheduler and slice not routed |
| Lane cells | estimate 20,000, limit 40,000 | 34,700 (synthesis-lane) | planned size corrected to 35,000 |
| Scheduler cells | estimate 18,000, limit 36,000 | 11,412 (synthesis-sched) | under the estimate |
| Top's own cells | estimate 16,000, limit 32,000 | 20,798 (synthesis-slice) | over the estimate |
| Utilization | lanes 52%, scheduler 54% | 52.0% and 54.0% at the floorplan | met |
| Outline | about 1.4 times as tall as wide | 393.12 x 555.12 um, 1.41 (place-slice-1) | met at placement |
| SLVT share | at most 32% | 1.4%, 5.3%, 0.4% at synthesis | met at synthesis |
| Static IR drop | 1.0% per level | lane 0.94% (route-lane-2) | lane met; others not run |
| Spare cells | 2% of cell area, every cell within 25 um | lane 2.34%, scheduler 2.71%, slice 6.27%; floorplan check passes on each placed level | met at placement |
| DRC, LVS | clean | lane: clean (route-lane-2) | lane met; others not run |
| Whole sign-off | SIGNOFF PASS | lane: SIGNOFF OPEN, 27 checks pass, control mutants 65% (at least 70%) open | open |

## Using the repository

The tools are described in [tools/README.rst](tools/README.rst), which names
the synthesis, layout, simulation and equivalence tools, their versions and
the step each one runs. The installed `signoff` command is the sign-off, and
this project needs it; only its SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run`: the bench on every level, the slice's mutants, the lane through detailed placement with the flow and floorplan checks, equivalence of the placed lane with its RTL, the early sign-off checks of every level, and each check failing once on a bad input (30 minutes in a clean clone) |
| `make synth` | Synthesis of every level into `build/LEVEL/synth/` |
| `make place` | The layout flow of every level through detailed placement |
| `make final-hbp_lane` | The lane through clock tree, routing and GDS |
| `make model` | The protocol models and the reference model's tests (outside CI) |
| `signoff run signoff/LEVEL.toml --out build/signoff/LEVEL` | The whole sign-off of one level |

`build/` holds every generated file, and each stage reruns only when the
content of its inputs changes.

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

- RTL of every unit, the slice bench with ten runs (all pass), the reference
  model and both Murphi models.
- Constraints for the func and shift modes at every level, synthesis of every
  level, and placement of every level on its designed floorplan.
- The lane partition through routing and GDS, with every sign-off check
  passing but the control mutants (SIGNOFF OPEN), and its figures recorded in
  `runs/signoff.csv`.

Open:

- The lane's control mutants (13 of 20 caught, 70% needed), listed in
  `signoff/pending`.
- The slice's placed timing misses by 94.7 ps, on the scan inputs into the
  scheduler in functional mode, because the partitions' views keep a
  functional arc on `scan_in` (runs/placement.rst).
- Clock tree, routing and sign-off of the scheduler and the slice; flat
  timing across the hierarchy; the scan shift simulation and the four-state
  reset simulation as own scripts; coverage in CI; RTL freeze; the A1
  stepping.
- The slice's mutant run passes, but six mutants survive there and get no
  sharper test yet.
