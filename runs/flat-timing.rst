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
and ``route-slice-12``.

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
     - +56.6
     - +32.8
     - +56.6, ``w_wdone_ready`` into the scheduler
     - +43.2, ``w_in1_eop`` into lane 1
   * - func
     - TT
     - +245.7
     - +24.0
     - +250.2, the same
     - +30.0, the same
   * - func
     - FF
     - +314.5
     - +9.2
     - +339.3, ``scan_in[12]`` into lane 3
     - +19.0, ``w_in0_queue[5]`` into lane 0
   * - shift
     - SS
     - +2,408.1
     - +32.8
     - +2,408.1, lane 2 to ``scan_out[11]``
     - +43.2
   * - shift
     - TT
     - +2,562.9
     - +24.0
     - +2,562.9
     - +30.0
   * - shift
     - FF
     - +2,637.4
     - +9.2
     - +2,637.4, lane 3 to ``scan_out[15]``
     - +19.0

Inside each lane copy and the scheduler, hold slack timed flat equals the
partition's own at every corner (lane +15.5 ps and scheduler +14.3 ps at
FF), and setup is the same or better by up to 5.0 ps, since the partitions'
own runs take their inputs at the budget's latest arrival. The top's own
worst paths are +139.5 ps of setup at SS and +18.1 ps of hold at FF. The
worst hold of the whole slice, +9.2 ps at FF, lies in none of the groups that
the script names (inside a partition, inside the top, from a port across a
partition's edge), so its path is not printed. Every mode and corner meets
setup and hold. The layout before the top's new grid (``route-slice-9``)
gave +10.1 ps of setup at SS and +13.0 ps of hold at FF; ``route-slice-7``
gave +6.2 and +6.1 ps, and ``route-slice-8`` +11.8 and +10.0 ps.

``make test-flat-timing`` leaves lane 3's parasitics out and fails, as it
must, on 50,240 loaded nets without parasitics.
