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

**The design is not yet signed off at every level.** One `make signoff` ran
from a clean checkout of commit `dc84b58` with an empty build folder
([runs/make-signoff.rst](runs/make-signoff.rst)). In it the lane
(`hbp_lane-run10`) and the scheduler (`hbp_sched-run6`) ended **SIGNOFF
PASS**. The A1 scheduler failed on mutants and record, for a bench list and a
missing `--record` in the Makefile. The slice failed two checks:
- its gate-level simulation, from a race in the bench;
- its slew check, from the lane's port buffers placed far from their pins.

The A1 slice's run was ended by the kernel's out-of-memory handler. Each
cause is fixed (commits `beccdac`, `2f4005d`, `c4460d3`, `2bcf155`), and every
level was laid out again. On the fixed layouts the lane (`hbp_lane-run11`),
the scheduler (`hbp_sched-run7`) and the A1 scheduler (`hbp_sched_a1-run4`)
end **SIGNOFF PASS**. The slice's whole run (`hbp_slice-run8`) passed all 23
checks that it judged, gatesim and electrical among them. Its DRC deck at
four jobs would have needed about four hours more, so the run was stopped,
and the checks left ran as a run of their own at ten jobs
(`hbp_slice-rest1`): drop, routing, DRC, LVS and levels pass there, and the
goals could not be judged, since that run measures none of the figures that
they read. So every check of the slice passed once on the fixed layout, but
in no whole run, and the slice has no SIGNOFF PASS. The A1 slice's run on
the fixed layout was again ended by the out-of-memory handler. A second
`make signoff` from a clean checkout with all fixes has not run.

![hbp_slice after routing](doc/figures/hbp_slice_small.png)

*The routed slice of run route-slice-16 in [runs/runs.csv](runs/runs.csv),
laid out with the layout scripts of commit `2f4005d` (the RTL of `cb55b26`)
and drawn by `make figure-small-hbp_slice`. It shows four lanes and the
scheduler (light blue, left), and the crossbar column with the top's
registers (right). The placed pictures and congestion maps of route-lane-7,
route-sched-7 and route-slice-16 are in [doc/figures](doc/figures), drawn by
`make figure-LEVEL figure-congestion-LEVEL figure-final-LEVEL` from the same
build.*

## Targets and results

Each figure names its run in [runs/runs.csv](runs/runs.csv), a record in
[runs/](runs/), or the check that gives it. *make signoff* means the layouts
and runs of `make signoff` at `dc84b58`; *fixed* means the layouts
route-lane-7, route-sched-7 and route-slice-16 (layout scripts of `2f4005d`,
RTL of `cb55b26`) and their runs at `c4460d3`, with the later bench where
named.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Ingress, slowest lane, 64 queues in round robin | at least 990 segments per 1,000 cycles | 994 (`+test=workload`, RTL, *fixed* runs; 995 before the bench's own random streams) | met |
| Egress, slowest lane | at least 990 segments per 1,000 cycles | 1,000 (`+test=workload`, RTL), with no idle cycle with ready high and a segment available in any bench run | met |
| Return latency without contention | at most 9 cycles | 7 (`+test=workload`, RTL) | met |
| Setup and hold, SS/TT/FF, func and shift | no negative slack | sign-off, *fixed*: lane +107.9 ps setup at SS and +4.7 ps hold at FF (`hbp_lane-run11`), scheduler +101.1 / +17.7 ps (`hbp_sched-run7`), slice +25.3 / +11.0 ps (`hbp_slice-run8`); *make signoff*: lane +82.3 / +9.0, scheduler +115.4 / +18.3, slice +30.0 / +17.2 ps, and flat across the hierarchy +13.9 ps setup at SS and +10.3 ps hold at FF in both modes at every corner (`make flat-timing`) | met |
| Placed timing at SS, func and shift | within 5% of the period (WNS no worse than -59 ps) | lane +25.4 ps (place report of the four-beat window), scheduler +103.9 ps (place-sched-3); slice +97.2 ps (place-slice-3) | met |
| Lane cells | estimate 20,000, limit 40,000 | 36,608 at synthesis | planned size corrected to 35,000 |
| Scheduler cells | estimate 18,000, limit 36,000 | 12,100 at synthesis | under the estimate |
| Top's own cells | estimate 16,000, limit 32,000 | 21,007 at synthesis | over the estimate |
| Outline | locked die areas: lane 34,850, scheduler 5,590, slice 227,500 um2; slice 1.4 times as tall as wide | lane 34,829, scheduler 5,528, slice 226,936 um2 (405.65 x 559.44 um, 1.379), the same in every layout of this pass | met |
| Channels between partitions | at most 12 um | 10.80 um each | met |
| Slew | Liberty's limit, 320 ps | *make signoff*: 246 pins over at SS, 474 ps at `u_lane2/out_data[9]` (`hbp_slice-run7`); *fixed*: the electrical check passes 13 of 13 (`hbp_slice-run8`) | met on the fixed layout |
| SLVT share | at most 32% at each level | lane and scheduler pass `make targets-check` in *make signoff*; lane 0.7%, scheduler 0.4%, top 7.6%, overall 2.1% on route-slice-13 | met |
| Static IR drop | 1.0% for each partition and 1.0% for the top, 2% along any path | *make signoff*: top 0.69% on VDD and 0.75% on VSS (`hbp_slice-run7`); *fixed*: lane 0.94% and 0.89% (`hbp_lane-run11`), scheduler 0.22% and 0.34% (`hbp_sched-run7`), top 0.69% and 0.75% on the fixed layout (`hbp_slice-rest1`) | met |
| Spare cells | 2% of cell area, every cell within 25 um of each kind | lane and scheduler pass `make targets-check` in *make signoff* (farthest cell 13.1 and 14.7 um); the top's farthest cell 21.2 um | met |
| DRC, LVS | clean (no class beyond a stock block's) | lane and scheduler clean (`hbp_lane-run11`, `hbp_sched-run7`); slice clean on the fixed layout (`hbp_slice-rest1`: the deck on 460 of 2,296 windows, LVS traced to the cells' and partitions' pins) | met, outside a whole run for the slice |
| Coverage | 90% of lines and branches | scheduler 100/100% (`hbp_sched-run7`); lane 97.5/95.8% (`hbp_lane-run11`); slice passes (`hbp_slice-run8`) | met, in CI |
| Mutants | 70% of control mutants, 85% of all | lane 29/30, control 19/20 (`hbp_lane-run11`); scheduler 27/30, control 18/20 with the paused fills (mutants alone at `2bcf155`; 26/30 in `hbp_sched-run7` before them); slice 29/30, control 16/20 (`hbp_slice-run8`, survivors 12 and control 99, 102, 103, 106), and 29/30, control 17/20 with the idle scan sweep (mutants alone in CI at `11e709f`); A1 scheduler 26/30, control 18/20 (`hbp_sched_a1-run4`) | met |
| Whole sign-off | SIGNOFF PASS | *fixed*: lane **SIGNOFF PASS** (`hbp_lane-run11`, 28 checks), scheduler **SIGNOFF PASS** (`hbp_sched-run7`, 28 checks), A1 scheduler **SIGNOFF PASS** (`hbp_sched_a1-run4`, 29 checks, with the paused fills), slice: every check passes once between `hbp_slice-run8` (23 checks, stopped in DRC) and `hbp_slice-rest1` (drop, routing, DRC, LVS, levels), goals not judged, A1 slice ended by the out-of-memory handler; *make signoff*: lane and scheduler **SIGNOFF PASS** | open for the slice and A1 |

The ingress and egress rows are each measured alone. Both directions share
the four ports, which move one bundle in 8 cycles each, or 0.5 bundles per
cycle in all, while four lanes at one segment per cycle each way need about
0.53 with 240-byte bundles.

`make ci` passed at commit `11e709f` (the code of `4ef0a49`) in a clean clone
with an empty HOME in 994 s, held to twelve of the machine's cores so that
three groups of steps ran side by side ([runs/ci-time.rst](runs/ci-time.rst)).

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
  case and every pick model fault at the pins, an egress idle check and a
  read wait check in every run, the sequence-carry case over all 64 queues
  of each lane, the cases for the lane's control mutant 101 and the
  scheduler's mutant 20, the cache bound case with paused fills that
  catches the scheduler's mutant 5 on every free list, and the idle scan
  sweep for the slice's control mutant 106; coverage of every level in CI.
- Review items V2 (urgent reads claim in turn, with the review of the turn
  claim and its findings T1 to T3 fixed) and V4 (no egress idle cycle with a
  segment available), with the read wait bound stated in the interface and
  checked at the pins ([doc/design_review.rst](doc/design_review.rst)).
- One `make signoff` from a clean checkout, end to end in one call, at
  `dc84b58`: the lane and the scheduler end **SIGNOFF PASS**, every own
  check passes but the top's drop analysis (no SciPy on the machine), and
  each miss is traced to its cause and fixed
  ([runs/make-signoff.rst](runs/make-signoff.rst)):
  - the A1 scheduler's bench list and record (commit `beccdac`);
  - the slice's gate-level miss: the bench's controllers shared one random
    stream at one clock edge, so the simulator's order of processes, not the
    netlist, set their return latencies (commit `c4460d3`);
  - the slice's slew miss: the lane's output port buffers sat up to 200 um
    from their pins (commit `2f4005d`);
  - `make ir-top` installs NumPy and SciPy where they are missing
    (commit `0ae0de2`).
- On the fixed layouts the lane, the scheduler and the A1 scheduler end
  **SIGNOFF PASS**, and the slice passes gatesim, electrical, slack and every other
  check that its whole run judged.
- The slice's drop: 0.69% on VDD and 0.75% on VSS in `make signoff`
  ([runs/hbp_slice-ir.rst](runs/hbp_slice-ir.rst)).
- The A1 stepping's build: RTL and bench patches in `eco/`, the ECO scripts
  on the routed A0 databases with every AO22 of the scheduler's ECO within
  2 um of its preference flop, the spare-tie check, the leaf and scan check
  of the A1 flops, the XOR through M1 with its failing case, the A1
  configurations, and the A1 hand-off set, scan shift, reset check and flat
  timing in `make signoff` ([runs/a1-eco.rst](runs/a1-eco.rst)).
- CI runs its steps in groups side by side, installs the Debian packages
  that it calls, and passes in a clean clone with an empty HOME
  ([runs/ci-time.rst](runs/ci-time.rst)).

Open:

- A second `make signoff` from a clean checkout with all the fixes and both
  steppings has not run. The slice has no whole run that ended, on any
  layout of this pass, and the A1 slice's whole run was ended twice by the
  kernel's out-of-memory handler: it grew to 22.6 GB beside the A0 slice's
  15 to 17 GB on this 47 GB machine. `make signoff` runs the two tops side
  by side, which this machine holds only with nothing else running, if at
  all. The slice's DRC deck takes about four hours at four jobs (460
  windows).
- The slice's flow report at SS is +8.9 ps on the fixed layout (+25.3 ps in
  the sign-off's timing): an AXI4-Lite path into a core-clock register
  carries about 25 hold buffers that the hold repair put in on the global
  routes. There the core clock's tree comes out about 60 ps later at FF
  than on the extracted routed tree, while the axi_clk tree, a chain of
  buffers, does not. The estimate's error was not removed.
- The read wait bound of the interface is derived by hand for the RTL; the
  pick model checks it at its own scale, and the bench's read wait check at
  the pins judges only reads whose wait meets the bound's conditions.
- Weaknesses:
  - Case C5's drain limit is now the read wait bound for four lanes per read
    in flight of the busiest lane, plus one: 79,560 cycles for 64 reads,
    against the drain of about 4,100 cycles that the RTL takes. It is loose,
    and it has not been seen to fail.
  - Mutants that survive: the lane's 2 (forced-close logic that 64 slots
    never reach) and control 105 (no change at the pins); the scheduler's
    11, 17 and 26 and control 93 and 98 (no change at the pins, as read in
    [runs/hbp_sched-route.rst](runs/hbp_sched-route.rst)); the slice's 12
    and control 99, 102 and 103; control 106 (a lane's forward mark
    held in the packer) survived first with the bench's own random streams
    and is separable at the pins; the registers run now sweeps a second
    segment against the idle scan, and the slice's mutants check in CI at
    `11e709f` catches it (29/30, control 17/20; record *One make signoff
    from a clean checkout*).
  - `make signoff` builds the slice twice: its first synthesis reads no
    partition timing views, since the views are made later in the same
    step, and the A1 step synthesizes and lays it out again with them. A
    lone `make final-hbp_slice` on an empty build gives the first layout.
  - The slice's power check counted the lane with what its Liberty view
    states, not with its own run's power, in `hbp_slice-run8`.
  - The scan shift simulation is zero-delay, and the reset check picks
    control outputs by name.
  - The slack of every level rests on typical-only SRAM views derated by
    10%.
