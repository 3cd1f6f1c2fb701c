Slice sign-off
==============

The slice was signed off as a whole once on its last layout,
``route-slice-9`` (run ``hbp_slice-run2``, with ``--record``), after two
runs of its layout groups on earlier layouts (``hbp_slice-layout1`` and
``hbp_slice-layout2``, excerpts in ``runs/excerpts/``) and a first whole run
that was stopped when the bench found the idle tick fault
(``hbp_slice-run1``). A run of the grid, power and drop checks alone
(``hbp_slice-ir1``) followed, once the configuration gave the grid its feed
points. The partitions enter by their views and their GDS, and each counts
in the power and the drop with the power of its own sign-off run (lane
55.3 mW, scheduler 9.8 mW).

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench, coverage, gate-level simulation
     - pass: twelve runs, 98.8% of lines and 97.8% of branches, every run
       on the synthesized and the final netlist from four start states
   * - mutants
     - pass: 27 of 30 over all modules, 18 of 20 control mutants
   * - equivalence, RTL, structure, crossings, design, size
     - pass; 22 register inputs that carry nothing are listed with their
       reason
   * - placement, macros, parasitics, corners, slack
     - pass: setup and hold in both modes at SS, TT and FF, the partitions
       timed by their views
   * - power
     - pass
   * - grid, drop
     - failed in the whole run, which had no feed points; with the bumps
       listed, the grid passes and the drop fails: 11.9% on VDD (83.6 mV)
       and 7.6% on VSS (53.1 mV) at lane 3's supply pins, against 1%
   * - electrical
     - fails on one item: 273 of the top's own input ports meet logic with
       no buffer between
   * - clocks, sdc, constrained, exceptions
     - pass
   * - routing, LVS, DRC, record
     - not finished when this record was written: the DRC deck had run on
       257 of its 459 windows after about an hour and a half

Misses
------

**Drop at the partitions.** The top feeds the partitions from its M7 straps
(0.544 um every 10.8 um) through vias onto their M6 supply pins, and each lane
draws about 79 mA. With the bumps on a 50 um pitch the drop at lane 3's pins
reaches 11.9% on VDD. This is review item S6, which the configuration was
built to expose; the grid over the partitions, wider M7 and M8 straps
there and more supply pins on the partitions' M6, is not yet redesigned.
``signoff/pending`` lists both rails.

**Input buffers.** The flow leaves the ports unbuffered in placement, so
that the west pins run straight into the partitions, and its hook before
the tree buffers only the outputs that need it. The top's own inputs, the
AXI4-Lite, reset, scan and east pins, therefore meet logic directly. The
fix is a buffer at every input that meets the top's logic, put in by the
hook before the tree; it was not laid out, since a whole run of a new
layout takes about two hours, and ``signoff/pending`` lists the item.
