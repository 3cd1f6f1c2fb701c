Flat timing across the hierarchy
================================

``make flat-timing`` times the routed slice flat: the slice's final netlist
with the lane's and the scheduler's final netlists as its submodules, each
lane copy's parasitics read under its own instance (``read_spef -path``),
the slice's constraints in each mode, propagated clocks, one session a
corner. It then times each partition alone with the same script and compares
the worst path that stays inside each instance with that partition's own.
The parasitics are the flow's extraction, not sign-off's, which moved the
lane's hold by up to 3.8 ps and its setup by up to 2.7 ps against sign-off's
figures. Each corner took 26 to 32 s.

The run below read the final layouts of ``route-lane-5``, ``route-sched-1``
and ``route-slice-9``.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
     - Worst setup across a partition edge
     - Worst hold across a partition edge
   * - func
     - SS
     - +10.1
     - +32.8
     - +35.2, ``w_wdone_ready`` into the scheduler
     - +76.5, ``w_in1_eop`` into lane 1
   * - func
     - TT
     - +237.6
     - +22.1
     - +237.6, the same
     - +40.2, ``w_in2_queue[5]`` into lane 2
   * - func
     - FF
     - +313.4
     - +13.0
     - +336.7, lane 3 to ``scan_out[15]``
     - +15.3, ``w_in2_queue[5]`` into lane 2
   * - shift
     - SS
     - +2,372.6
     - +32.8
     - +2,372.6, lane 3 to ``scan_out[15]``
     - +76.5
   * - shift
     - TT
     - +2,545.7
     - +22.1
     - +2,545.7
     - +40.2
   * - shift
     - FF
     - +2,630.7
     - +13.0
     - +2,630.7
     - +15.3

Inside each lane copy and the scheduler, hold slack timed flat equals the
partition's own at every corner (lane +15.5 ps and scheduler +14.3 ps at
FF), and setup is the same or better by up to 5.0 ps, since the partitions'
own runs take their inputs at the budget's latest arrival. The slice's worst
setup path, +10.1 ps at SS, is an AXI4-Lite register write into
``hbp_regs``, the kind of path that the routed repair mended
(``runs/hbp_slice-route.rst``); the top's own worst hold is +18.2 ps at FF.
Every mode and corner meets setup and hold. On the earlier layouts the same
run gave +6.2 ps of setup at SS and +6.1 ps of hold at FF
(``route-slice-7``), and +11.8 ps and +10.0 ps (``route-slice-8``).

``make test-flat-timing`` leaves lane 3's parasitics out and fails, as it
must, on 50,240 loaded nets without parasitics.
