Scan shift and reset simulations
================================

Two short simulations of the project's own cover what sign-off does not:
``make scan-shift`` shifts a pseudo-random stream through every chain of
each routed netlist, and ``make reset-check`` (RTL) and
``make reset-check-routed`` (routed netlists) run each level from an
unknown state through its resets and look for an unknown control output.
Both read the layouts of ``route-lane-2``, ``route-sched-1`` and
``route-slice-8``, and again the final ones of ``route-lane-5``,
``route-sched-1`` and ``route-slice-9``, of ``route-slice-12`` with the
top's new grid and input buffers, and of ``route-slice-13`` with a buffer at
every port, with the same results.

Scan shift
----------

The script traces each chain in the routed netlist from ``scan_in[i]`` to
``scan_out[i]`` through the scan flops' ``SI`` to ``QN`` and through
buffers and inverters, which gives each chain's length and whether it
inverts. It fails on a fork, a dead end, a loop, a chain ending on the wrong
port, a chain that mixes clocks, a scan flop on no chain, and a scan enable
or clock-gate test enable that ``scan_en`` does not drive. It then simulates
the netlist with the kit's cell models, ``scan_en`` and ``test_mode`` high,
and compares each ``scan_out`` with its input stream delayed by the chain's
length. At the slice the partitions' routed netlists are read in, four
copies of the lane, so all 25 chains run from the slice's pins.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Length
     - Bits compared each
     - Mismatches, unknown bits
     - Time
   * - ``hbp_lane``
     - 0 to 3 on ``clk``
     - 3,920 to 3,922
     - 129 to 131
     - 0, 0
     - 8 s
   * - ``hbp_sched``
     - 0 to 3 on ``clk``
     - 856 to 857
     - 129 to 130
     - 0, 0
     - 2 s
   * - ``hbp_slice``
     - 0 to 15 through the lanes, 16 to 19 through the scheduler, 20 to 23
       on ``clk`` and 24 on ``axi_clk``
     - 3,920 to 3,922; 856 to 857; 1,553 to 1,555; 86
     - 129 to 3,195
     - 0, 0
     - 16 s

``make test-scan-shift`` damages copies of the routed lane and fails on each:
two chain flops with their scan inputs swapped (1,307 flops on no chain), a
flop's scan enable tied low, a chain flop made a falling-edge flop (70
mismatches on chain 0 only) and a clock gate's test enable tied low. The
simulation is zero-delay, so it shows the chains' connections, not their
shift timing, which sign-off's shift mode times.

Reset check
-----------

The harness holds each reset low for eight cycles of its clock with the
clocks running and the inputs idle, releases it, and then checks for 100
``clk`` cycles that every control output (valids, readies, credits,
releases, responses, ``last`` and events; ``scan_out`` aside) is 0 or 1.

.. list-table::
   :header-rows: 1

   * - Level
     - Control output bits
     - RTL
     - Routed netlist
   * - ``hbp_lane``
     - 9
     - none unknown
     - none unknown
   * - ``hbp_sched``
     - 25
     - none unknown
     - none unknown
   * - ``hbp_slice``
     - 39
     - none unknown
     - none unknown, with the partitions' netlists

``make test-reset-check`` fails on the slice's RTL with ``rst_n`` skipped
(26 of 39 bits unknown), ``axi_rst_n`` skipped (9 bits), both skipped (35
bits) and a copy of ``hbp_ingress.sv`` without one register's reset (the
four ``w_inN_ready`` unknown); ``make test-reset-check-routed`` fails on the
routed lane with ``rst_n`` skipped. The RTL run is optimistic about unknowns,
as four-state RTL simulation is: with ``rst_n`` never asserted, 13 of the
slice's 39 outputs still came out known. Outputs are picked by name, so
qualifiers such as ``cmd_write``, ``sop`` and ``eop`` are not checked.
