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

**The design is not signed off at every level.** This pass mended three
faults: the lane's unpacker left an egress cycle idle when a return write
took the macro of its read, the lane's ingress fell below 990 per 1,000 cycles
in 64-queue round robin with short packet ends, and flat timing and the
hand-off constraints left out the SRAM derate. The lane and the slice were
laid out again (route-lane-8, route-sched-8, route-slice-17, layout scripts
of `706ff5f`, RTL and bench of `0794593`), and every level of both steppings
ran its whole sign-off:
- the scheduler (`hbp_sched-run8`) and the A1 scheduler (`hbp_sched_a1-run5`)
  end **SIGNOFF PASS**;
- the lane (`hbp_lane-run13`) fails on its static drop alone, 1.32% against
  1.0%, at the residue register files, which only one M5 strap of each
  supply crosses in the narrower outline;
- the slice's whole run (`hbp_slice-run10`) passed every check that it has
  judged so far and is still in its DRC deck;
- the A1 slice (`hbp_slice_a1-run3`) failed its frozen-layer check, because
  the ECO's router put a new V1 via on a net that the ECO does not change,
  and was stopped to keep memory for the A0 slice.

Flat timing with the derate misses hold by 0.2 ps at FF inside each lane copy
with the flow's extraction (+0.7 ps in the lane's sign-off). The review of
the changed lane found that round robin over fewer than 64 queues is slow
(0.71 segments per cycle over 56 queues), which is open.

![hbp_slice after routing](doc/figures/hbp_slice_small.png)

*The routed slice of run route-slice-17 in [runs/runs.csv](runs/runs.csv),
laid out with the layout scripts of commit `706ff5f` (the RTL of `0794593`)
and drawn by `make figure-small-hbp_slice`. It shows four lanes and the
scheduler (light blue, left), and the crossbar column with the top's
registers (right). The placed pictures and congestion maps of route-lane-8,
route-sched-8 and route-slice-17 are in [doc/figures](doc/figures), drawn by
`make figure-LEVEL figure-congestion-LEVEL figure-final-LEVEL` from the same
build.*

## Targets and results

Each figure names its run in [runs/runs.csv](runs/runs.csv), a record in
[runs/](runs/), or the check that gives it. The layouts are route-lane-8,
route-sched-8 and route-slice-17 (layout scripts of `706ff5f`, RTL and bench
of `0794593`); the bench figures are the RTL's in the sign-off runs of this
pass. Every timing figure rests on typical-only SRAM views derated by 10% and
is an estimate to that extent.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Ingress, slowest lane, 64 queues in round robin | at least 990 segments per 1,000 cycles | 1,000 in `+test=workload`; 0.9998 and 0.9999 per cycle over 30,000 cycles from an empty start with one segment in five ending its packet in 1 to 16 bytes (`ingress_round_robin_ends`, fewest in any 1,000 cycles 996) | met for 64 queues; fewer queues are slower (*Fornacite-HBP interfaces*, Ingress segments; review item C1) |
| Egress, slowest lane | at least 990 segments per 1,000 cycles | 1,000 in `+test=workload`; no idle cycle with ready high and a segment available in any bench run, `egress_held_short` included | met |
| Return latency without contention | at most 9 cycles | 7 (`+test=workload`) | met |
| Setup and hold, SS/TT/FF, func and shift | no negative slack | sign-off: lane +68.6 ps setup at SS and +0.7 ps hold at FF (`hbp_lane-run13`), scheduler +101.1 / +17.7 ps (`hbp_sched-run8`), A1 scheduler +98.8 / +17.3 ps (`hbp_sched_a1-run5`), slice passes its slack check (`hbp_slice-run10`); flat across the hierarchy with the SRAM derate: +11.8 ps setup at SS and **-0.2 ps** hold at FF inside each lane copy (`make flat-timing`, flow's extraction) | missed by 0.2 ps in flat timing |
| Placed timing at SS, func and shift | within 5% of the period (WNS no worse than -59 ps) | not measured again on this RTL; the routed lane has +76.4 ps at SS in its flow | not rerun |
| Lane cells | estimate 20,000, limit 40,000 | 39,357 at synthesis | within the limit, over the corrected estimate of 35,000 |
| Scheduler cells | estimate 18,000, limit 36,000 | 12,100 at synthesis | under the estimate |
| Top's own cells | estimate 16,000, limit 32,000 | 21,001 at synthesis | over the estimate |
| Outline | locked die areas: lane 34,850, scheduler 5,590, slice 227,500 um2; slice 1.4 times as tall as wide | lane 34,478, scheduler 5,528, slice 225,244 um2 (402.62 x 559.44 um, 1.389) | met |
| Utilization | 52% in the lanes, 54% in the scheduler | lane 54% (55.0% placed), scheduler 54% | lane deviates (review item C5) |
| Channels between partitions | at most 12 um | 10.80 um each | met |
| Slew | Liberty's limit, 320 ps | the electrical checks pass (`hbp_lane-run13`, `hbp_sched-run8`, `hbp_slice-run10`) | met |
| SLVT share | at most 32% at each level | lane 2.0%, scheduler 0.4%, top 8.7%, overall 3.2% (`make targets-check`) | met |
| Static IR drop | 1.0% for each partition and 1.0% for the top, 2% along any path | lane **1.32%** on VDD and **1.29%** on VSS (`hbp_lane-run13`), scheduler 0.22% and 0.34% (`hbp_sched-run8`); the top's drop needs the slice's run | missed in the lane |
| Spare cells | 2% of cell area, every cell within 25 um of each kind | lane farthest cell 14.1 um, slice 290 clusters, 5.1% of the top's cell area (`make targets-check`) | met |
| DRC, LVS | clean (no class beyond a stock block's) | lane and scheduler clean (`hbp_lane-run13`, `hbp_sched-run8`); slice LVS passes, DRC running (`hbp_slice-run10`) | open for the slice |
| Coverage | 90% of lines and branches | lane 97.6/95.9%, scheduler 100/100%, slice 98.8/97.7% (CI trial at `8160f97`) | met |
| Mutants | 70% of control mutants, 85% of all | lane 29/30, control 17/20 (`hbp_lane-run13`); scheduler 27/30, control 18/20 (`hbp_sched-run8`), A1 the same (`hbp_sched_a1-run5`); slice 28/30, control 15/20 (CI trial at `8160f97`) | met |
| Whole sign-off | SIGNOFF PASS | scheduler and A1 scheduler **SIGNOFF PASS**; lane FAIL on ir alone; slice running; A1 slice FAIL on frozen | open for the lane, the slice and the A1 slice |

The ingress and egress rows are each measured alone. Both directions share
the four ports, which move one bundle in 8 cycles each, or 0.5 bundles per
cycle in all, while four lanes at one segment per cycle each way need about
0.53 with 240-byte bundles.

`make ci` passed at commit `8160f97` in a clean clone with an empty HOME in
1,676 s, held to eight of the machine's cores beside three whole sign-off
runs ([runs/ci-time.rst](runs/ci-time.rst)).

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

- RTL of every unit with the changes of this pass (see *RTL freeze*). The
  unpacker's reads take their macro ahead of return writes, so the held
  one-segment bundles of the fault report leave without an idle cycle. The
  lane closes a bundle above 224 bytes, so no close needs a slot at once, and
  steers its slot classes so that neighbouring queues write different staging
  banks. The reference model holds the failing workload as a case.
- The slice bench, twelve runs on every level: `egress_block` is followed by
  `egress_held_short` and `slot_reuse` by `ingress_round_robin_ends`, each of
  which fails on the RTL before the mend (1/0/2/0 idle cycles; lanes at 0.9849
  and 0.9834) and passes now; every protocol model's broken case and pick
  model fault, the egress idle check and the read wait check in every run;
  coverage of every level in CI.
- Flat timing and the hand-off constraints carry the SRAM derate, and each
  flat session checks it on the first SRAM of every instance; `make
  test-flat-timing-derate` fails without it
  ([runs/flat-timing.rst](runs/flat-timing.rst)).
- Every level laid out again, the A1 ECOs and the XOR through M1 of both tops
  pass, and every level of both steppings ran its whole sign-off: the
  scheduler and the A1 scheduler end **SIGNOFF PASS**.
- The project's own checks on these layouts pass: scan shift and the routed
  reset check of both steppings, clock reports, leaf and spare-tie checks,
  the hand-off sets of A0 and A1 and their manifest, and every self-test but
  the top's drop test. The top's drop analysis (`make ir-top`, and the
  slice's target check that reads it) needs the power of the slice's whole
  run, which had not ended.
- The specification's gaps at the pins are closed in *Fornacite-HBP
  interfaces* (registers, resets, handshake bounds, the random-order floor of
  0.93 segments per cycle over any 10,000 cycles) and in the integration notes
  (the clk and axi_clk pins within 50 ps of each other).
- CI passes in a clean clone with an empty HOME
  ([runs/ci-time.rst](runs/ci-time.rst)).

Open:

- The lane's static drop is 1.32% on VDD and 1.29% on VSS against 1.0%
  (`hbp_lane-run13`). The worst nodes are the two residue register files,
  each crossed by one M5 strap of each supply in the 312.98 um outline; every
  other node drops less than 3.1 mV. A finer M5 pitch over the macros or a
  column position that two straps cross is needed, and the lane, the slice and
  both steppings must then be laid out and signed off again.
- Flat timing misses hold by 0.2 ps at FF inside each lane copy on one scan
  path with the flow's extraction; the lane's sign-off gives +0.7 ps. The
  lane's hold margin is too thin for the 4 to 6 ps that the plan leaves for
  flat timing; an ECO of hold buffers on the routed lane is planned.
- The slice's whole run `hbp_slice-run10` had not ended when this was
  written. The A1 slice fails its frozen-layer check (a V1 via added to
  `port_buffer_46_input` by the ECO's router), and no A1 slice run has
  ended whole.
- One `make signoff` from a clean checkout of this pass has not run; the two
  tops need about 17 and 23 GB side by side, which this machine held only
  with a swap file.
- Review of the changed lane (*Design review*, C1 to C9): round robin over
  fewer than 64 queues is slow (C1, high); both directions at full rate
  exceed the HBM command budget (C2, high); the start-up from an empty lane
  is not measured (C3); the interface's conditions on the close rule's
  figures (C4); the lane runs at 54% against the required 52% (C5); the early
  close cannot be judged at the pins (C6); a marked bundle can lead to a
  forced close (C7); a read can still wait when both holding entries wait for
  its macro (C8); the reset value of the return buffer's tables is not in the
  plan (C9).
- The slice's flow report at SS is +9.2 ps: an AXI4-Lite path into a
  core-clock register carries hold buffers that the repair put in on the
  global routes, where the core clock's tree comes out about 60 ps later at
  FF than on the extracted routed tree. The estimate's error was not removed.
- The read wait bound of the interface is derived by hand for the RTL; the
  pick model checks it at its own scale, and the bench's read wait check at
  the pins judges only reads whose wait meets the bound's conditions.
- Weaknesses:
  - Mutants that survive: the lane's 2 and control 99, 104 and 109
    (`hbp_lane-run13`); the scheduler's 11, 17 and 26 and control 93 and 98;
    the slice's 4 and 13 and control 91, 96, 98, 103 and 104 (CI trial at
    `8160f97`), among them two in the holding entries (4, a release compare,
    and 91, a park select). They need better tests.
  - The egress case judges only 13 to 35 cycles a run in which a segment is
    available, and the holding entries' wait case (C8) has not been reached.
  - The random-order floor rests on scratch runs outside the bench, and no
    bench run checks it. The scoreboard's early-close check counts from the
    last early close, not from any close.
  - Case C5's drain limit is the read wait bound for four lanes per read in
    flight of the busiest lane, plus one: loose, and not seen to fail.
  - `make signoff` builds the slice twice: its first synthesis reads no
    partition timing views, since the views are made later in the same step.
  - The scan shift simulation is zero-delay, and the reset check picks
    control outputs by name.
