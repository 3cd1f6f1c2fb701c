Slice sign-off
==============

The slice's last whole run, ``hbp_slice-run3`` (with ``--record``, commit
``bbc3079``, excerpt ``hbp_slice-signoff-run3.txt``), read the final layout ``route-slice-12``: the input buffers
and the strengthened top grid, on the partitions' layouts rebuilt from a
clean build folder. The partitions enter by their views and their GDS, and
each counts in the power and the drop with the power of its own sign-off
run (lane 55.33 mW, scheduler 9.815 mW). The bench is that of the same
commit, before the scheduler's new cases.

Two things went wrong in the way the run was set up, and separate runs of
the affected checks on the same commit and layout stand in for them:

- The lane's whole run was started again while this run was going, so when
  this run reached its power check the lane's report was missing, and the
  lanes counted only with what their Liberty view states. The power and
  drop checks were run again once the lane's run had finished
  (``hbp_slice-power2``): 249.42 mW in all.
- The DRC deck runs on 460 windows of 10 um, a fifth of the die, and at six
  jobs it took every one of the run's slots, ahead of the drop, routing,
  macro and level checks, at a pace that would have ended after this
  session. The run was stopped after 2 h 40 min with the deck on 130 of its
  windows, so it wrote no report and no rows in ``runs/signoff.csv``. The
  DRC deck was run alone with nine jobs (``hbp_slice-drc3``), and routing,
  macros and levels alone (``hbp_slice-layout3``).

Earlier runs: ``hbp_slice-layout1`` and ``hbp_slice-layout2`` on earlier
layouts, ``hbp_slice-run1`` (stopped when the bench found the idle tick
fault), ``hbp_slice-run2`` on ``route-slice-9`` (its drop and input buffer
misses led to this layout, ``runs/hbp_slice-route.rst``), and
``hbp_slice-ir1`` with the first feed points.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, structure, design, equivalence, RTL
     - pass; 22 register inputs that carry nothing are listed with their
       reason
   * - bench, coverage, gate-level simulation, mutants
     - pass: 16 bench items, 16 points uncovered (98.8% of lines and 97.7%
       of branches in CI), 24 gate-level items, 27 of 30 mutants over all
       modules and 18 of 20 control mutants
   * - crossings, placement, parasitics, corners, slack
     - pass: setup and hold in both modes at SS, TT and FF, the partitions
       timed by their views
   * - clocks, sdc, constrained, exceptions
     - pass
   * - grid, LVS
     - pass; every feed point lies on an M9 strap
   * - power
     - pass; 249.42 mW with every partition's own power
       (``hbp_slice-power2``)
   * - electrical
     - open: 514 ports meet a partition's pin with no buffer of the top's
       between
   * - drop
     - open: 3.05% on VDD (21.4 mV) and 2.70% on VSS (18.9 mV), both at the
       one terminal that the analysis gives lane 3, against 1%
       (``hbp_slice-power2``)
   * - routing, macros, levels
     - pass (``hbp_slice-layout3``): the router's checker finds no marker and
       the trace no open or short; both partitions' own runs say SIGNOFF
       PASS on the same GDS and RTL
   * - DRC
     - pass (``hbp_slice-drc3``, 2 h 58 min at nine jobs): the deck ran on
       460 of the die's 2,296 windows, and its 365,596 markers lie in 14
       rules that stock blocks break too
   * - record
     - not run: the whole run was stopped before it

Misses
------

**Drop at the partitions.** The drop analysis puts each partition's whole
current on one node at the partition's centre (u_lane3 at 163.782, 59.757
um), and both rails' worst drop lies exactly there. A lane draws its 79 mA
through all of its M6 supply pins, 20 stripes of each rail across 310 by
110 um, and its own sign-off run takes every one of those pins as a feed
point. The top's drop at the pins is therefore judged by ``make ir-top``,
which spreads each partition's power over its pins and the top's own 18.3
mW over the top's M6 straps: 0.350% on VDD and 0.593% on VSS, and at most
1.462% along any path with the partitions' own drop, against 2%. With the
whole current of each partition on one terminal the same network gives
about 300 mV, so the figure rests on where that terminal joins the grid,
not on the grid. Before the top's new M8 and M9 the analysis gave 11.9% and
7.6%. ``signoff/pending`` lists both rails as tool items.

**Ports at the partitions.** Every top input now meets a buffer before the
top's logic, and the earlier 273 misses are gone. The 514 ports that remain
(351 inputs and 163 outputs) run straight to a partition's pin, and each
partition has a buffer at each of its own ports (the electrical check of
the lane's and the scheduler's runs passes ``port_buffers``). The plan
keeps the west strip's rows for the hold buffers of these nets, so the top
adds no second buffer; one at each of the 514 ports is not laid out.
``signoff/pending`` lists the item.

**DRC.** Beside the 12 rules that the lane's run also marks, the slice's
windows hold markers of V7.M8.AUX.2 and V6.M7.AUX.2 in every window, where
the top's via arrays join its M6, M7 and M8 straps, and a few of GCUT.AUX.1,
M5.W.5, M4.W.5, M3.A.1, V1.M2.EN.2, M3.W.1 and M2.A.1. The DRC check passes
and counts 14 rules as a stock block's.

Every check of the slice now has a result on ``route-slice-12`` and commit
``bbc3079``, from four runs: the whole run up to its stop, power and drop,
routing, macros and levels, and DRC. The record check has not run, since it
needs a whole run with ``--record`` that ends.
