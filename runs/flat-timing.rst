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

The run below read the layouts of ``route-lane-2``, ``route-sched-1`` and
``route-slice-8``.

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
     - +11.8
     - +33.3
     - +42.7, lane 2 to ``scan_out[10]``
     - +65.8, ``w_in1_queue[5]`` into lane 1
   * - func
     - TT
     - +205.2
     - +22.0
     - +216.3, the same
     - +33.6, ``w_in2_queue[4]`` into lane 2
   * - func
     - FF
     - +297.5
     - +10.0
     - +335.6, lane 3 to ``scan_out[14]``
     - +11.3, ``w_in2_queue[4]`` into lane 2
   * - shift
     - SS
     - +2,336.7
     - +33.3
     - +2,336.7, lane 2 to ``scan_out[10]``
     - +65.8
   * - shift
     - TT
     - +2,510.3
     - +22.0
     - +2,510.3
     - +33.6
   * - shift
     - FF
     - +2,629.6
     - +10.0
     - +2,629.6
     - +11.3

Inside each lane copy and the scheduler, hold slack timed flat equals the
partition's own at every corner (lane +10.0 ps and scheduler +14.3 ps at
FF), and setup is the same or better by up to 10.9 ps (the lane at FF),
since the partitions' own runs take their inputs at the budget's latest
arrival. The slice's worst setup path, +11.8 ps at SS, is an AXI4-Lite register
write into ``hbp_regs``, the kind of path that the routed repair mended
(``runs/hbp_slice-route.rst``); the top's own worst hold is +17.9 ps at FF.
On ``route-slice-7`` the same run gave +6.2 ps of setup at SS and +6.1 ps of
hold at FF. Every mode and corner
meets setup and hold.

``make test-flat-timing`` leaves lane 3's parasitics out and fails, as it
must, on 50,751 loaded nets without parasitics.
