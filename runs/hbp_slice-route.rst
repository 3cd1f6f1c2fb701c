Slice route
===========

The slice ``hbp_slice`` was taken from placement to GDS on the final views
of the lane and the scheduler, one view a corner from the routed
partitions. You rebuild it with ``make final-hbp_slice``, its figures with
``make final-report-hbp_slice`` and its picture with
``make figure-final-hbp_slice``. The report lines quoted here are in
``runs/excerpts/``, and each run has a row in ``runs/runs.csv``.

Runs
----

Slack is the flow's, on extracted parasitics for the runs that reached GDS
and on the global routes otherwise. The first four runs had the earlier
outline of 393.12 x 555.12 um.

.. list-table::
   :header-rows: 1

   * - Run
     - Reached
     - Setup, SS
     - Hold, FF
     - What it showed
   * - ``route-slice-1``
     - global route failed
     -
     -
     - 614 port buffers on the partitions' outputs crowd the west strip
   * - ``route-slice-2``
     - global route failed
     -
     -
     - hold buffers on the west inputs have no rows in the strip
   * - ``route-slice-3``
     - global route
     - +38.4 ps
     - -33.8 ps
     - the scheduler's west outputs need hold buffers
   * - ``route-slice-4``
     - global route
     - +36.4 ps
     - -57.2 ps
     - the lanes' west outputs need hold buffers too
   * - ``route-slice-5``
     - GDS
     - -47.7 ps
     - +2.0 ps
     - axi_clk's tree is 520 ps shorter than clk's
   * - ``route-slice-6``
     - GDS
     - -39.3 ps
     - +0.7 ps
     - hold buffers from the global routes cost setup once routed
   * - ``route-slice-7``
     - GDS
     - +6.1 ps
     - +16.7 ps
     - the crossings check fails on the reset bypass
   * - ``route-slice-8``
     - GDS
     - +11.8 ps
     - +16.5 ps
     - the reset change and setup repair at placement
   * - ``route-slice-9``
     - GDS
     - +10.1 ps
     - +16.4 ps
     - the last layout, on the views of the lane with its idle tick fixed

Causes and fixes
----------------

**Scheduler chain pins.** At placement the slice missed setup by 94.7 ps on
``scan_in[19:16]`` in functional mode (``runs/placement.rst``): the pins sat
above the column, about 500 um of wire from the scheduler's chain inputs.
They now stand on the north edge straight above the scheduler's east edge,
and their wires run down over the two northern lanes on M7. No scheduler
chain path is among the worst since.

**Port buffers on partition outputs.** The hook before the tree buffers
every output port whose driver is not a buffer, which is right for the
top's own registers but also caught the 613 west outputs that the
partitions drive from buffers of their own. The buffers landed in the
2.7 um strip between the die edge and the partitions, and global routing
failed with 3,163 gcell edges short of tracks and 337% of the capacity near
lane 3's corner (``route-slice-1``). The slice's hook now takes those
buffers off again.

**West strip without rows.** The next run failed again, with 2,280 edges
short beside lane 3 (``route-slice-2``). The 20 ps hold margin asked for a
buffer on most west inputs, which kept about 13 ps of hold slack without
one at FF, and the strip, narrower than the rows' keep-out around the
partitions, had no row for it: the buffers sat in the channels and their
wires ran up and down the strip. Keeping repair off the west nets let the
route through (``route-slice-3``) but left hold misses on the scheduler's
west outputs at FF (-33.8 ps), and then on lane 1's (-57.2 ps,
``route-slice-4``). At FF the tree clocks the partitions' registers 60 to
90 ps ahead of the top's, while at SS it balances them within about 20 ps,
because the top's tree has more of its delay in wire, which changes less
between corners than the cells do. The west outputs therefore need real
hold buffers. The west strip is now 8.64 um, which leaves about 6 um of rows
beside every partition, and the north margin grew to 15.12 um so that the
die keeps its aspect of 1.40 (399.60 x 559.44 um; 400.03 um wide once the
lane grew with its idle tick fix). No net is kept from
repair, and global routing ends with 60 tracks of overflow on 60 edges and
none short.

**Two clock trees.** ``axi_clk`` and ``clk`` are synchronous, with rising
edges aligned at their pins. The core clock's tree waits for the lanes' own
trees, which reach their registers about 350 ps after the lane's pin at
SS, and so ends about 590 ps after ``clk``; ``axi_clk``'s tree ended 70 ps
after its pin. Every path from the AXI4-Lite registers into ``clk``
registers then needed some 450 ps of hold delay, and one carried about 45
hold buffers and missed setup by 47.7 ps (``route-slice-5``). The hook after
the tree now puts a chain of buffers between the ``axi_clk`` pin and its
tree until the AXI4-Lite registers' mean arrival reaches the core clock's at
SS: 32 BUFx4f cells, 629.3 ps against 624.8 ps at SS. On the routed layout
the clock report gives 588 ps against 548 ps at SS and 335 ps against
343 ps at FF.

**Hold buffers that cost setup.** With the clocks balanced, the hold
buffers that repair had put on the same paths on the global routes still
made one path miss setup by 39.3 ps once routed (``route-slice-6``). The
route stage now ends with the router's repair of the routed layout, which
extracts the wires, repairs setup and hold at both corners with 5 ps of
margin, routes the changed nets again and keeps a round only if it gains.
Its first round reached setup +6.1 ps and hold +16.7 ps, and its later
rounds were undone.

**Netlist and parasitics.** The port buffers left the port's name on the
net into the buffer, so the written netlist renamed 261 nets and no longer
matched the parasitics that the flow extracts; a clock report on the
netlist stopped on the unannotated nets. The slice's hook names each port's
net after its port again.

Reset synchronizer
------------------

The first sign-off run of the layout groups on ``route-slice-7`` failed its
structure check on 22 register inputs that the design ignores, now listed
with their reason, and its crossings check on the reset bypass of
``reset_sync``, which ``runs/rtl-changes.rst`` describes. The slice was
synthesized and laid out again with the change (``route-slice-8``); the
partitions were not touched.

Placed timing
-------------

The placed slice of ``route-slice-7`` reported WNS -79.2 ps at SS with ideal
clocks in functional mode, on lane 3's ``scan_out[3]`` to the slice's
``scan_out[15]`` on the north edge, about 500 um away, and -26.6 ps on
``scan_out[14]``; every other path met. The stock placement repairs only
slews and loads, and it had left that wire on BUFx2 cells with slews of 60 to
130 ps, which the tree step's repair then met. The placement now ends with a
setup repair (``flow/hbp_slice/post_resize.tcl``), and the placed slice of
``route-slice-8`` has WNS 0 with +96.9 ps of worst slack in functional mode
and +2,416.9 ps in shift mode, 66.5% utilization with the partitions, and 23
congested edges in the trial global route. The last placement, on the views
of the lane with its idle tick fixed (``place-slice-3``), has +97.2 ps in
functional mode and +2,391.2 ps in shift mode, 66.4% utilization and 12
congested edges.

Input buffers and the top's grid
--------------------------------

The whole sign-off of ``route-slice-9`` failed its electrical check on 273
of the top's own inputs, which met logic with no buffer between (the flow
leaves the ports unbuffered so that the west pins run straight into the
partitions). The slice's hook before the tree now gives each input that
meets the top's logic a BUFx4f beside its pin, which drives all of the
port's loads; clocks, west inputs that meet only a partition, and inputs
that already meet only buffers keep their nets. The rebuilt slice
(``route-slice-10``, commit ``7ba3070``) buffers 262 inputs, and the flow's
report gives +6.1 ps of setup at SS and +17.2 ps of hold at FF, with no
router violation.

The top's drop in the sign-off run of the grid, power and drop checks
(``hbp_slice-ir1``) was 11.9% on VDD and 7.6% on VSS, both at the centre of
lane 3 (163.782, 59.757 um). The analysis places each partition's whole
current on one node, at the partition's centre on one of its M6 pin
stripes: OpenROAD's drop analysis of the same layout writes a voltage file
that lists exactly one supply terminal for each partition, at that point. The figure is
therefore the drop of 79 mA forced through one 0.288 um stripe between two
M7 straps, which no grid above it can remove. With the current spread over
the lanes' pins, a first-order estimate gave the old grid about 2%, mostly in M9
(1.6 um straps, one feed point at each bump) and M8 (1.6 um every 25 um).
The top's M8 and M9 carry no signals, so the grid script now draws M8 at
2.0 um every 10 um for each rail and three 2.0 um M9 straps on each bump
column, and each bump feeds the straps under its 10 um pad at three heights
(``route-slice-11``, commit ``dd9360c``). That estimate falls to about
0.6%. The placement follows the grid's blockages, so the layout changed as a
whole:

.. list-table::
   :header-rows: 1

   * - Flow's figures
     - ``route-slice-10``
     - ``route-slice-11``
   * - Setup at SS
     - +6.1 ps
     - +83.9 ps
   * - Hold at FF
     - +17.2 ps
     - +8.4 ps
   * - Hold buffers at global route
     - 8,960
     - 5,343
   * - Global route overflow
     - 73 tracks on 72 edges
     - 56 tracks on 55 edges
   * - Router violations
     - 0
     - 0

Buffers at every port
---------------------

The electrical check of ``route-slice-12`` failed its ``port_buffers`` item
on 514 ports (351 inputs and 163 outputs) that ran straight between a
partition's pin and the die edge. The hook before the tree had taken the
port buffers off the partitions' outputs again and left the west inputs
alone, a choice made when the west strip had no rows (``route-slice-1``
and ``route-slice-2``). Since the strip holds 6 um of rows beside every
partition, the hook now keeps the output buffers and puts a BUFx4f beside
every input's pin, the clocks aside (``route-slice-13``, commit
``7444333``). That gives 671 output buffers and 1,845 input buffers, and the
hold buffers that the west nets needed fall by 891, since each port buffer
adds delay on paths that were short of hold at FF.

.. list-table::
   :header-rows: 1

   * - Flow's figures
     - ``route-slice-12``
     - ``route-slice-13``
   * - Setup at SS
     - +84.3 ps
     - +48.0 ps
   * - Hold at FF
     - +8.5 ps
     - +18.1 ps
   * - Hold buffers at global route
     - 5,647
     - 4,756
   * - Global route overflow
     - 42 tracks on 41 edges
     - 39 tracks on 39 edges
   * - Router violations
     - 0
     - 0

The worst setup path at SS now runs from the input ``w_wdone_ready`` into
the scheduler, whose 470 ps input budget and the new buffer's 28 ps leave
48.0 ps at the scheduler's pin. The layout was built twice,
once in a scratch build folder and once in the main one, and both DEF files
are identical.

Hold margin on the output ports
-------------------------------

The A1 ECO of ``route-slice-20`` missed hold at FF by 1.6 ps in flat timing
on ``e_pc1_wdata[95]``, where A0 kept +3.9 ps (``runs/flat-timing.rst``), and
the ECO can add no buffer. From commit ``eea83f3`` the slice's flow tightens
the minimum output delay of its ``e_`` and ``w_`` outputs by 15 ps once the
tree is built (``OUTPUT_HOLD_MARGIN``), so that the repairs at the tree, at
global route and on the routed layout keep that much more hold on them.

``route-slice-21`` took the views of ``route-lane-11``, whose narrower and
taller die changed the slice's outline and moved its supply feed points (the
grid's VDD straps 1.674 um further west), so it was not signed off; its flat
timing is in ``runs/flat-timing.rst``.
``route-slice-22`` takes the views of ``route-lane-12`` and ``route-sched-9``
(the latter rebuilt from the clock tree on, since a shared hook changed) on
the die of 404.352 x 559.440 um as before, whose feed points match the
sign-off configuration.

.. list-table::
   :header-rows: 1

   * - Flow's figures
     - ``route-slice-21``
     - ``route-slice-22``
   * - Setup at SS, hold at FF (final report, outputs with the 15 ps)
     - +20.5 ps, +18.0 ps
     - +31.7 ps, +15.5 ps
   * - Hold buffers at the tree and at global route
     - 1,721 and 9,144
     - 1,166 and 4,668
   * - Global route overflow
     - 44 tracks on 44 edges
     - 10 tracks on 10 edges
   * - Router violations
     - 0
     - 0

The pictures ``doc/figures/hbp_slice*.png`` are drawn from ``route-slice-22``.
