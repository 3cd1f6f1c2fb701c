Lane route
==========

The lane partition ``hbp_lane`` was taken from its detailed placement to GDS
by the flow's clock tree, global route, detailed route, fill and final
stages, and signed off twice as a whole. You rebuild it with
``make final-hbp_lane``, its views for the slice with ``make views-hbp_lane``,
the figures below with ``make final-report-hbp_lane`` and its picture with
``make figure-final-hbp_lane``. The sign-off record of the same runs is
``runs/hbp_lane-signoff.rst``, and the report lines quoted here are in
``runs/excerpts/``.

Stages
------

Each stage reruns only when its inputs change, as the placement stages do.
Times are wall times on 8 threads for the last layout.

.. list-table::
   :header-rows: 1

   * - Stage
     - What it does
     - Time
   * - Clock tree
     - Buffers ``scan_out``, takes the SRAM clock pins off ``clk``, builds
       the tree of BUFx12f, hangs each SRAM on a copy of its nearest
       register leaf driver, orders the scan chains by clock leaf, reads the
       constraints again with the tree built, frees ``scan_en`` and repairs
       setup and hold at SS and FF
     - 1 min 15 s
   * - Global route
     - Routes M2 to M6, repairs setup with a 10 ps margin and hold with a
       20 ps margin at both corners
     - 38 s
   * - Detailed route and fill
     - Routes, then fills every row with fill cells around the taps
     - 29 s
   * - Final
     - Writes ``6_final.odb``, ``6_final.def``, the netlist and the extracted
       parasitics, reports timing with the parasitics read into each corner,
       and streams the GDS with the register files left empty
     - 45 s
   * - Views
     - Writes the LEF and the slow, typical and fast timing views, one
       session a corner, from the constraints without ``set_driving_cell``
     - 29 s

From a new netlist the whole flow to GDS, synthesis included, takes 4.5 to 6
minutes. A whole sign-off took 26 minutes without the bench and 45.5 minutes
with it, and the run of the logic, layout, decks and timing groups 35 minutes.

Results
-------

Slack is sign-off's, on extracted parasitics, except where the row says
that it is the flow's. Area is the flow's design area (standard cells, taps
and macros, without fill). Overflow counts the tracks above the global
router's adjusted capacity.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup, SS
     - Hold, FF
     - Hold buffers
     - Overflow
     - Router violations
     - Area (um2)
   * - First route (flow)
     - +56.5 ps
     - +15.0 ps
     - 14,456
     - 1,131
     - 1
     - 19,476
   * - First whole sign-off
     - +95.7 ps
     - +1.6 ps
     - 16,124
     - 1,877
     - 0
     - 19,673
   * - Hold margin 20 ps alone (flow)
     - +60.5 ps
     - +1.6 ps
     - 18,420
     - 1,681
     - 0
     - 19,901
   * - Chains by clock leaf (``--only``)
     - +49.2 ps
     - +12.0 ps
     - 6,472
     - 2,076
     - 0
     - 18,911
   * - Second whole sign-off
     - +90.8 ps
     - +6.9 ps
     - 8,197
     - 937
     - 0
     - 19,040
   * - Third and fourth whole sign-off
     - +90.8 ps
     - +6.9 ps
     - 8,197
     - 937
     - 0
     - 19,040

The sign-off runs' summaries are the excerpts ``hbp_lane-signoff-1.txt``
(first whole run), ``hbp_lane-signoff-2.txt`` (the run of the logic, layout,
decks and timing groups) ``hbp_lane-signoff-3.txt`` (second whole run) and ``hbp_lane-signoff-4.txt``
(fourth whole run),
and the last layout's stage figures are ``hbp_lane-route-summary.txt``. No
run had a negative setup slack, so WNS and TNS were 0 in each. The
netlist changed between runs as the write side of the lane was revised, so
setup slack moved between +49 and +96 ps with the placement.

Causes and fixes
----------------

**Stacked residue macros.** The first detailed route left one M4 spacing
violation between the two residue register files, which the column script
had stacked 32 nm apart, under the 72 nm that wide metal needs (excerpt
``hbp_lane-route-drc-before.txt``). The column script now leaves a row
between stacked macros, and no later route had a violation.

**Hold on the shift paths.** With ``scan_en`` free, every chain link is
timed for hold, and the chains, stitched by place before the tree, changed
clock net about 12,000 times in 15,700 flops. Between the gated branches of
the queue table the capture clock came up to 47 ps after the launch clock
(excerpt ``hbp_lane-hold-before.txt``), so hold repair added about 16,000
buffers and still left only +1.6 ps at FF. A larger margin alone did not
help: hold repair stopped at its buffer cap with 18,420 buffers and the
same +1.6 ps. The clock tree step now reorders each chain so that the flops
of one leaf follow each other, keeping the chain's members, its first net
and its last flop. The chains then change clock net about 1,600 times, the hold
buffers fell to 6,472, hold rose to +12.0 ps and the area fell by 760 um2
(excerpt ``hbp_lane-hold-after.txt``). The hold margin of 20 ps covers the
14 ps by which the worst hold slack fell from the global routes to the
extracted layout, plus the few picoseconds that flat timing of the slice
costs.

**Netlist names.** The first sign-off could not read the final netlist,
since each spare cluster's tie cell and tie net were both named
``spare_N_tie``, and the 170 tie nets had no parasitics for the same reason.
The tie nets are now ``spare_N_low``. The second run then found
``u_packer.p2_mask_keep[15]`` unequal to the RTL and two drivers on
``scan_out[0]``: the stitch had moved the port to its chain but left the
port's old net, a constant that also feeds that register, under the port's
name, and a netlist written from the DEF joined the two again. The stitch
now renames such a net ``scan_out_N__former``.

**Port buffers.** The scan outputs reach their chains after the ports are
buffered, so ``electrical`` found four ports without a buffer. The clock
tree step now buffers every output port that a logic cell drives, with the
buffer that the other outputs have.

**Bench.** The lane's bench is the slice bench, which also needs the model
of the scheduler's ``fakeram7_256x32``. The lane's sign-off configuration
now names it, and bench, gate simulation, coverage, power and drop passed.

Global route
------------

The global routes ended 937 to 2,076 tracks above the adjusted capacity,
most of them added by the repairs' incremental routes (one full route ended
at 650), and all of them within the layers' free tracks (excerpt
``hbp_lane-grt.txt``). They lie on M6, M4 and M2 in the channel between the
third and fourth staging banks and in the strip below the banks (about
x = 130 to 180 um, y = 0 to 60 um). Once the residue column was fixed,
detailed routing closed each time with no violation in under two minutes,
so the floorplan was left as it is.

What remains
------------

The second whole run failed only ``mutants`` (13 of 20 control mutants
caught, 65% against at least 70) and ``record`` (no recorded figures). The
third run, on the same layout rebuilt from the final scripts, wrote the
figures to ``runs/signoff.csv`` with ``--record``, after which the pending
row for ``record`` was removed. The fourth whole run then passed 27 checks
and ended SIGNOFF OPEN, with only the control mutants open in
``signoff/pending``. The lane is not signed off. The slack rests on
typical-only SRAM views, derated by 10%, and is an estimate.

These were not run or not settled:

- Flat timing of the slice with the lane's parasitics was run later
  (``runs/flat-timing.rst``): hold inside each lane copy timed flat equals
  the lane's own, so the allowance of 4 to 6 ps was not used up.
- The flow's final hold figure at FF read 10.0 ps where sign-off read
  6.9 ps, and 1.4 against 1.6 ps in the first run.
- The run with chains by clock leaf reached a clock slew of 58.9 ps at TT
  against a limit of 60 ps, and the second whole run 32.1 ps.
- One global route reported -14.8 ps of setup at SS after hold repair,
  which detailed routing and extraction turned into +52.3 ps.
- The DRC deck ran on 77 of the die's 384 windows, as sign-off draws them.

Route after the idle tick fix
-----------------------------

The lane's RTL changed once more, at the RTL freeze: the idle tick now
restarts when the timeout is cleared or shortened (``runs/rtl-changes.rst``).
Synthesis gave 34,926 cells, and the same flow routed the new netlist
(``route-lane-5``) with setup +93.1 ps at SS and hold +11.6 ps at FF in the
flow's report, 2,646 hold buffers at global route, 1,337 tracks of overflow
on the global routes and no router violation (excerpt
``hbp_lane-route-summary.txt``; picture ``doc/figures/hbp_lane_routed.png``).
Before that change the flow had rebuilt ``route-lane-2`` from unchanged
inputs, because a shared plan script had changed, and its DEF, netlist,
parasitics and views came out byte for byte the same; only the GDS's time
stamps differed. ``runs/hbp_lane-signoff.rst`` gives the fifth whole run on
``route-lane-5``.


Route with short bundles in both return macros
----------------------------------------------

The lane's return buffer changed at commit ``5ac93fc``: bundles of one or two
beats go to both return macros, and the holding buffer has a third entry
(``runs/rtl-changes.rst``). Synthesis gave 41,030 cells (17,301 registers).

The unchanged layout scripts first routed the new netlist as
``route-lane-11``. At 54% utilization the cells asked for eight more rows,
so the floorplan's aspect rule chose a die of 311.364 x 112.320 um
(34,972 um2), over the locked 34,850 um2, and the taller lane moved the
slice's outline and every supply feed point: the lane's sign-off failed its
goals and ``make feed-points-check`` failed, and that ``make signoff`` was
stopped. From commit ``9c4981f`` the lane's core is held at the slice plan's
outline, 313.63 x 109.08 um (``LANE_CORE_OUTLINE``), and the utilization
follows the cells, 54.5%. The same scripts then routed ``route-lane-12`` on
the die of 314.712 x 110.160 um.

.. list-table::
   :header-rows: 1

   * - Flow's figures
     - ``route-lane-11``
     - ``route-lane-12``
   * - Die
     - 311.364 x 112.320 um
     - 314.712 x 110.160 um
   * - Setup at SS, hold at FF (final report)
     - +60.6 ps, +13.7 ps
     - +76.1 ps, +14.3 ps
   * - Hold buffers at the tree and at global route
     - 3,703 and 2,581
     - 3,992 and 2,288
   * - Global route overflow
     - 1,117 tracks on 1,080 edges
     - 750 tracks on 720 edges; the tightest gcell at 109% of what
       detailed routing can fill, 1.0% of the die above 100%
   * - Router violations
     - 0
     - 0
   * - Utilization in the flow's report
     - 58%
     - 59%

The pictures ``doc/figures/hbp_lane*.png`` are drawn from ``route-lane-12``
(``make figure-hbp_lane figure-congestion-hbp_lane figure-final-hbp_lane``).
``runs/hbp_lane-signoff.rst`` gives its whole run.
