Slice static drop at the partitions
===================================

The slice's whole run ``hbp_slice-run6`` on ``route-slice-13`` failed only
its drop check, at lane 3's terminal on both rails::

    fail drop/VDD: 3.0519 % (at most 1), 21.4 mV at u_lane3 (163.782, 59.757)
    fail drop/VSS: 2.696 % (at most 1), 18.9 mV at u_lane3 (163.782, 59.373)

The analysis does not put a partition's current on one node, as the earlier
records say. It ties the centre of every pin shape of an instance to the
instance's terminal through 1 mOhm and draws the instance's whole current
from that terminal. Every M6 supply pin of a lane is a stripe across the
lane's full width, so lane 3's 79 mA enters the top at the middle of each of
its 21 stripes, all at x = 163.782 um, and the four lanes share that line.
From there the current runs along the 0.288 um stripes to the nearest M7
straps (2.4 um east and 8.4 um west on VDD), then through M8 to the bump
columns, 8 um and more away. The analysis's own resistor network, written
out from the run's script and solved again with the run's loads and feed
points, gives 21.36 mV and 18.87 mV at lane 3's terminals, the run's figures.

Where the drop builds up
------------------------

The table splits the drop at lane 3's terminal over the layers, in the
analysis's own network. Each resistor's drop is weighted by the share of a
unit current from the terminal to the feed points that passes through it, and
the weighted drops add up to the terminal's drop. Before is
``route-slice-13``, after is the grid that ``flow/hbp_slice/pdn.tcl`` now
builds, laid over the same routed slice, with the same partition power.

.. list-table::
   :header-rows: 1

   * - Layer
     - VDD before (mV)
     - VSS before (mV)
     - VDD after (mV)
     - VSS after (mV)
   * - M6, the lane's pin stripes
     - 11.21
     - 8.26
     - 1.05
     - 1.06
   * - M7
     - 1.80
     - 1.75
     - 1.07
     - 1.79
   * - M8
     - 4.78
     - 5.49
     - 1.17
     - 0.60
   * - M9
     - 2.57
     - 2.31
     - 0.74
     - 0.66
   * - V6
     - 0.47
     - 0.52
     - 0.41
     - 0.61
   * - V7
     - 0.28
     - 0.29
     - 0.26
     - 0.24
   * - V8
     - 0.24
     - 0.24
     - 0.18
     - 0.27
   * - Total at lane 3's terminal
     - 21.36
     - 18.87
     - 4.87
     - 5.22

Half the drop lay in the lanes' own pin stripes, between the stripes' centre
and the nearest M7 strap, and most of the rest in M8, which carried each
lane's current sideways from its centre line to the bump columns.

The make target
---------------

``make ir-top`` had read 0.35% on VDD and 0.59% on VSS. The resistances
explain little of the gap. The kit's figures, which the sign-off takes
(0.380 ohm/sq on M6, 0.401 on M7 to M9, 8.2 ohm a cut on V6 and V7, 6.3 on
V8), differ from the flow's only on M8 and M9 (0.336 and 0.356), and move the
figure by about 5%. The gap came from the load. The target spread each partition's power over its pins by
length, while the sign-off draws it at the pins' centres. The target now
takes the kit's resistances and loads each partition as the sign-off does by
default, splits its worst drop by layer, and compares each partition's
terminal with a sign-off run on the same DEF.

.. list-table::
   :header-rows: 1

   * - ``make ir-top`` on ``route-slice-13``
     - VDD
     - VSS
   * - flow resistances, power spread over the pins
     - 0.315%
     - 0.549%
   * - kit resistances, power spread over the pins
     - 0.345%
     - 0.613%
   * - flow resistances, a terminal on the pins' centres
     - 2.737%
     - 2.501%
   * - kit resistances, a terminal on the pins' centres (default)
     - 2.882%
     - 2.675%
   * - the sign-off
     - 3.052%
     - 2.696%

At the partitions' terminals the target reads 19.59 to 20.17 mV on the lanes'
VDD against the sign-off's 20.50 to 21.36, and 18.09 to 18.73 mV on VSS
against 18.21 to 18.87. The scheduler reads 6.11 against 6.40 mV on VDD and
3.81 against 3.80 on VSS. Node by node, at every node of the target that lies
within 0.6 um of a node of the analysis's network on the same layer, the two
differ on average by 0.15 to 0.34 mV on VDD (at most 3.5 mV, on M9 beside
the feed points) and by 0.08 to 0.20 mV on VSS (at most 1.5 mV).

.. list-table::
   :header-rows: 1

   * - Nodes compared
     - VDD mean / most (mV)
     - VSS mean / most (mV)
   * - M6 pin stripes of the partitions (7,705)
     - 0.29 / 2.59
     - 0.09 / 1.36
   * - M6 of the top (3,912)
     - 0.15 / 2.00
     - 0.20 / 1.53
   * - M7 (about 17,700)
     - 0.23 / 2.79
     - 0.13 / 1.51
   * - M8 (about 8,800)
     - 0.25 / 3.39
     - 0.13 / 1.41
   * - M9 (about 3,100)
     - 0.22 / 3.54
     - 0.12 / 1.44

The target leaves out M1 to M5 and puts the top's own cells on their nearest
M6 node. The analysis's mesh of the M9 straps under the feed points differs
from the target's, which accounts for most of the VDD difference. On the new
grid below, the target reads 4.81 to 5.35 mV at the lanes' VDD terminals
against the sign-off's 4.27 to 4.87, and 4.78 to 6.05 mV on VSS against 3.69
to 5.22, so it errs high there, and its nodes differ from the analysis's by
0.04 to 0.18 mV on average and by at most 1.5 mV.

The fix
-------

The grid is now built around the partitions' centre lines, which the script
finds from the partitions' supply pins:

* M7 pairs stand 10.8 um apart, 5.4 um either side of the lanes' centre
  line, and a band of M7 straps of both rails in turn, 0.616 um apart, runs
  the height of the die on each partition's centre line (12 straps on the
  lanes' line, 8 on the scheduler's), with vias onto every pin stripe that
  they cross. The routed slice crosses the partitions on M7 in 23 places,
  none within 8 um of those lines. Between the partitions, 9 short M7
  segments of top signals lie under the lanes' band and must move.
* M8 straps are 2.0 um wide and 1.0 um apart, the rails in turn, so each rail
  has a strap every 6 um instead of every 10 um.
* Bump columns stand 50 um apart, one on the lanes' centre line, and VDD and
  VSS bumps take turns 25 um apart up each column, so both rails feed every
  column. Each column carries a VSS strap on its centre and a VDD strap
  4.1 um either side. The bump count and the 25 by 50 um bump pitch stay.

Each change was first laid over the routed slice, away from its signal
wires, and judged by the sign-off's drop check alone (``--only ir``, which
also runs the layout export, the activity and power, and the grid check,
about 45 minutes at four jobs). The routed core M7 straps stay where they
are in these runs, so the band is narrower beside them. The last row is
the flow's own grid, built by the new script on the routed placement and put
into the routed DEF, whose signal wires it crosses in places; the drop check
does not see signal wires.

.. list-table::
   :header-rows: 1

   * - Grid over ``route-slice-13``
     - VDD
     - VSS
     - ``make ir-top``
     - Run time
   * - as routed
     - 3.052%
     - 2.696%
     - 2.882%, 2.675%
     - 45 min
   * - M7 bands on the centre lines
     - 1.936%
     - 1.916%
     - 1.863%, 2.034%
     - 46 min
   * - and M8 every 6 um
     - 1.274%
     - 1.341%
     - 1.332%, 1.455%
     - 46 min
   * - and the bump columns on the lanes' line
     - 0.753%
     - 0.800%
     - 0.831%, 0.942%
     - 49 min
   * - the flow's new grid
     - 0.696%
     - 0.746%
     - 0.764%, 0.864%
     - 43 min

The figure follows the grid, from 3.05% to 0.70% on VDD and from 2.70% to
0.75% on VSS with the same analysis and loads, so the two drop items in
``signoff/pending`` were misses of the grid, not of the tool.

The layout on the new grid
--------------------------

The slice was then laid out again with the new grid script, on the lanes of
the four-beat window and the scheduler of the turn claim (route-slice-14).
The grid script found the partitions' centre lines at 166.725 um (lanes) and
57.537 um (scheduler), and the feed points in ``signoff/hbp_slice.toml`` were
taken from the layout's own list. The router left no violation. The drop
check alone on that layout (``hbp_slice-ir3``, with the partitions' power of
their last whole runs) passes::

    PASS  ir           2 of 2 items passed, 2792 s
    Worstcase IR drop: 5.61e-03 V   Percentage drop  : 0.80 %   (VDD)
    Worstcase IR drop: 3.88e-03 V   Percentage drop  : 0.55 %   (VSS)

Both drop rows were taken out of ``signoff/pending``.

Unchecked
---------

The slice's whole run has not been made on the new grid, so its DRC (the
new M7 bands and their vias among them), LVS and the drop with the
partitions' power of their new runs are still to come. The drop check of
``hbp_slice-ir3`` ran one build before the last, whose scheduler keeps the
A1 net names; the grid is the same in both.

The lane's GDS changed after its last sign-off run, so every run above after
the first gives each lane that run's power (55.33 mW) by ``macro_mw``, and the
slice's power comes to 249.47 mW against 249.56 mW in ``hbp_slice-run6``.

The kit's DRC deck ran only on four windows of the supply grid alone, without
the cells and the partitions: 50 by 130 um about lane 3's centre line, and
smaller ones about the scheduler's line, the die's top edge and the
crossbar. It marks only V6.M7.AUX.2 and V7.M8.AUX.2 there, as on the routed
grid, where the slice's DRC run counts both as a stock block's.
