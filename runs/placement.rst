Placement of the scheduler and the slice
========================================

Both levels ran through detailed placement with the project's flow
(``make report-LEVEL floorplan-check-LEVEL figure-LEVEL``), at the SS corner
with ideal clocks, OCV, 35 ps of setup uncertainty, scan flops and clock gates
in. The scheduler ran at commit ``60f7842``, the slice at ``e342524`` on the
placed views of the lane and the scheduler.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells placed
     - Utilization
     - WNS
     - TNS
     - Trial global route
     - Floorplan check
   * - ``hbp_sched``
     - 12,887 (3,427 flops, 432 spares)
     - 55.1%
     - 0 ps (worst slack +54.7 ps)
     - 0 ps
     - no congested edge
     - pass
   * - ``hbp_slice``
     - 33,671 (6,261 flops, 2,196 spares)
     - 68.0% with the partitions
     - -94.7 ps
     - -429.7 ps
     - 45 edges, 57 tracks
     - pass

The slice misses the 5% bound (-59 ps) on five paths only, all from the
top's ``scan_in[19:16]`` pins in functional mode into the scheduler's
``scan_in`` pins::

  Startpoint: scan_in[18] (input port clocked by clk)
  Endpoint: u_sched (rising edge-triggered flip-flop clocked by clk)
      470.00  470.00 v input external delay
       73.13  557.51 v max_length10623/Y (BUFx2_ASAP7_75t_R)
      ...     851.29 v rebuffer9094/Y (BUFx6f_ASAP7_75t_SL)
      15.49   866.78 v u_sched/scan_in[2] (hbp_sched)
    -216.87  772.08   library setup time
                -94.70   slack (VIOLATED)

The pins sit on the north edge above the column and the scheduler's chain
inputs on its east edge, about 400 um away. In functional mode ``scan_en``
is 0, so these paths carry nothing, but the scheduler's timing view was
written without that case analysis and keeps a setup arc on ``scan_in``
(217 ps). The fix is to write the partitions' functional views with
``scan_en`` held at 0, so that the top sees no functional arc on the scan
inputs, and to keep the shift-mode view for the scan paths. It has not been
made yet. No other path of the slice misses.

The slice's spares take 6.27% of its own standard-cell area, because the
column and the channels need clusters on the 22 um grid to reach every cell.
Not run: clock tree, routing and sign-off of the scheduler and the slice.
