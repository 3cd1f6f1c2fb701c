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
``route-slice-7``.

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
     - +6.2
     - +33.3
     - +67.7, ``w_wdone_ready`` into the scheduler
     - +62.7, ``w_wdone_ready`` into the scheduler
   * - func
     - TT
     - +230.8
     - +20.6
     - +259.7, the same
     - +37.8, the same
   * - func
     - FF
     - +306.4
     - +6.1
     - +341.7, ``scan_in[12]`` into lane 3
     - +20.0, ``w_free_addr[4]`` into the scheduler
   * - shift
     - SS
     - +2,382.3
     - +33.3
     - +2,382.3, lane 3 to ``scan_out[13]``
     - +62.7
   * - shift
     - TT
     - +2,557.6
     - +20.6
     - +2,557.6
     - +37.8
   * - shift
     - FF
     - +2,635.7
     - +6.1
     - +2,635.7
     - +20.0

Inside each lane copy and the scheduler, hold slack timed flat equals the
partition's own at every corner (lane +10.0 ps and scheduler +14.3 ps at
FF), and setup is the same or better by up to 10.9 ps (the lane at FF),
since the partitions' own runs take their inputs at the budget's latest
arrival. The slice's worst setup path, +6.2 ps at SS, is the AXI4-Lite
register write into ``hbp_regs``' ``free_empty`` flop, the path that the
routed repair mended (``runs/hbp_slice-route.rst``). Every mode and corner
meets setup and hold.

``make test-flat-timing`` leaves lane 3's parasitics out and fails, as it
must, on 50,751 loaded nets without parasitics.
