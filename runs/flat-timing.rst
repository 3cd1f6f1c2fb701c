Flat timing across the hierarchy
================================

``make flat-timing`` times the routed slice flat: the slice's final netlist
with the lane's and the scheduler's final netlists as its submodules, each
lane copy's parasitics read under its own instance (``read_spef -path``),
the slice's constraints in each mode with the partitions' SRAM derate from
``constraints/hbp_slice_flat.sdc``, propagated clocks, one session a corner.
Each mode first checks that the first SRAM of each partition instance is
derated: its clock-to-output delay with the derate must be 1.10/1.05 of the
delay with the plain on-chip variation on setup paths, and 0.90/0.95 on hold
paths, or the run stops. ``make test-flat-timing-derate`` leaves that file
out and fails, as it must. It then times each partition alone with the same script and compares
the worst path that stays inside each instance with that partition's own.
The parasitics are the flow's extraction, not sign-off's, which moved the
lane's hold by up to 3.8 ps and its setup by up to 2.7 ps against sign-off's
figures. Each corner took 26 to 80 s, the longer on a busy machine.

The run below read the final layouts of ``route-lane-5``, ``route-sched-1``
and ``route-slice-13``.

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
     - +34.2
     - +32.8
     - +34.2, ``w_wdone_ready`` into the scheduler
     - +73.7, ``w_in1_eop`` into lane 1
   * - func
     - TT
     - +228.3
     - +22.6
     - +231.0, the same
     - +46.1, the same
   * - func
     - FF
     - +306.7
     - +6.7
     - +334.4, ``scan_in[12]`` into lane 3
     - +28.3, ``w_in0_data[15]`` into lane 0
   * - shift
     - SS
     - +2,378.2
     - +32.8
     - +2,378.2, ``scan_in[12]`` into lane 3
     - +73.7
   * - shift
     - TT
     - +2,540.5
     - +22.6
     - +2,540.5
     - +46.1
   * - shift
     - FF
     - +2,628.8
     - +6.7
     - +2,628.8, ``scan_in[9]`` into lane 2
     - +28.3

Inside each lane copy and the scheduler, hold slack timed flat equals the
partition's own at every corner (lane +15.5 ps and scheduler +14.3 ps at
FF), and setup is the same or better by up to 5.0 ps, since the partitions'
own runs take their inputs at the budget's latest arrival. The top's own
worst register paths are +64.6 ps of setup at SS and +19.1 ps of hold at FF.
The worst hold of the whole slice, +6.7 ps at FF, runs from a crossbar
register to the output ``e_pc1_wdata[141]``, whose hold budget is 0 ps from
the mean clock arrival at the port registers; the script writes the worst
path of each group to ``build/sta/flat/*.worst_*.rpt``. The worst setup,
+34.2 ps at SS, is the scheduler's ``w_wdone_ready`` input, which now
passes the top's port buffer. Every mode and corner meets setup and hold.

The layout before the port buffers (``route-slice-12``) gave +56.6 ps of
setup at SS and +9.2 ps of hold at FF, and the one before the top's new grid
(``route-slice-9``) +10.1 and +13.0 ps; ``route-slice-7`` gave +6.2 and
+6.1 ps, and ``route-slice-8`` +11.8 and +10.0 ps.

``make test-flat-timing`` leaves lane 3's parasitics out and fails, as it
must, on 50,240 loaded nets without parasitics.

With the SRAM derate, on route-slice-17
---------------------------------------

Flat timing and the hand-off constraints had left out the SRAM derate: the
slice's constraints hold the 5% on-chip variation alone, so every SRAM of the
lanes and the scheduler was timed 10% faster, with 10% easier checks, than in
the partitions' own runs. ``constraints/hbp_slice_flat.sdc`` now holds the
derate, and each session checks it on the first SRAM of every instance
before it reports:

::

  flat_timing: func SS SRAM derate in u_lane0 at u_lane0/u_packer.u_residue_high.u_macro/rclk (fakeregfile_64x64): max 1.0476, min 0.9474
  flat_timing: func SS SRAM derate in u_sched at u_sched/u_free.u_cache.u_macro/clk (fakeram7_256x32): max 1.0476, min 0.9474

The run read the final layouts of ``route-lane-8``, ``route-sched-8`` and
``route-slice-17`` (layout scripts of ``706ff5f``), and its A1 twin the A1
ECO of the slice. ``make flat-timing`` fails: hold is -0.2 ps at FF in both
modes, inside each lane copy, on one scan path
(``u_table.g_queue[38].length[7]`` to ``g_queue[33].length[5]/SI``), which
the lane timed alone with the flow's extraction gives the same. The lane's
sign-off, with its own extraction, gives +0.7 ps of hold at FF
(``hbp_lane-run13``). A0 and A1 differ only at SS setup.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
     - Worst setup across a partition edge
   * - func
     - SS
     - +11.8 (A1 +5.7)
     - +28.2
     - +11.8, ``w_wdone_ready`` into the scheduler
   * - func
     - TT
     - +217.4
     - +16.9
     - +217.4
   * - func
     - FF
     - +302.2
     - **-0.2**
     - +328.6
   * - shift
     - SS
     - +2,378.2
     - +28.2
     - +2,378.2
   * - shift
     - TT
     - +2,541.3
     - +16.9
     - +2,541.3
   * - shift
     - FF
     - +2,624.5
     - **-0.2**
     - +2,624.5

``make test-flat-timing`` and ``make test-flat-timing-derate`` fail as they
must. The hand-off constraints of each mode end with the derate under a guard
that applies it only where the SRAM cells are loaded; the func set, read
alone in a flat session, gives the same ratios.

With the SRAM derate, on route-slice-18
---------------------------------------

The run read the final layouts of ``route-lane-9``, ``route-sched-9`` and
``route-slice-18`` (layout scripts of ``6a51918``), in which the lane's hold
is repaired to 12 ps at FF after routing, and its A1 twin the A1 ECO of
the slice. Every session found the derate on the first SRAM of each
instance (max 1.0476, min 0.9474), and ``make flat-timing`` and ``make
flat-timing-a1`` pass: every mode and corner meets setup and hold. Each
corner took 134 to 185 s beside two whole sign-off runs.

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
     - +6.1 (A1 +6.1)
     - +40.8
     - +7.7, ``w_wdone_ready`` into the scheduler
     - +67.3, lane 3's drain data into the crossbar
   * - func
     - TT
     - +193.3 (A1 +188.7)
     - +28.0
     - +194.6, ``scan_in[13]`` into lane 3
     - +49.7, ``w_in2_bytes[2]`` into lane 2
   * - func
     - FF
     - +281.2 (A1 +279.1)
     - +6.9 (A1 +6.5)
     - +294.5
     - +22.6, ``w_in2_queue[4]`` into lane 2
   * - shift
     - SS
     - +2,304.0
     - +40.8
     - +2,304.0
     - +67.3
   * - shift
     - TT
     - +2,488.6 (A1 +2,486.3)
     - +28.0
     - +2,488.6
     - +49.7
   * - shift
     - FF
     - +2,588.5 (A1 +2,588.1)
     - +6.9 (A1 +6.5)
     - +2,588.5
     - +22.6

Inside each lane copy, timed flat, hold is +16.5 ps at FF and setup +71.6 ps
at SS, the same as the lane alone, and inside the scheduler +18.4 ps and
+87.0 ps. The worst setup of the slice, +6.1 ps at SS, is the top's own
path from ``u_regs.u_axi.write_request`` (``axi_clk``) to
``u_regs.free_empty`` (``clk``), the two clocks being timed together. The
worst hold, +6.9 ps at FF (+6.5 ps in A1), runs from the crossbar register
``u_xbar.port_wdata[529]`` to the output ``e_pc2_wdata[17]``, whose hold
budget is 0 ps. The top's own register paths hold +18.4 ps at FF.

On route-slice-19
-----------------

``make flat-timing`` and ``make flat-timing-a1`` ran as steps of the ``make
signoff`` of commit ``035db5a`` from an empty build folder, on the final
layouts of ``route-lane-9``, ``route-sched-9`` and ``route-slice-19``
(layout scripts of ``5ae40e6``) and on the A1 ECO of the slice. Both pass:
every mode and corner meets setup and hold, with the derate found on the
first SRAM of each instance (max 1.0476, min 0.9474). Each corner took 40 to
44 s.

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
     - +16.8 (A1 +16.1)
     - +40.8
     - +17.0, ``w_wdone_ready`` into the scheduler
     - +67.3, lane 3's drain data into the crossbar
   * - func
     - TT
     - +193.3 (A1 +191.2)
     - +28.0
     - +212.9, ``scan_in[13]`` into lane 3
     - +49.3, ``w_in2_data[40]`` into lane 2
   * - func
     - FF
     - +282.4 (A1 +281.5)
     - +8.0 (A1 +12.8)
     - +310.5
     - +24.1, ``w_in2_data[40]`` into lane 2
   * - shift
     - SS
     - +2,328.7 (A1 +2,327.8)
     - +40.8
     - +2,328.7
     - +67.3
   * - shift
     - TT
     - +2,506.9 (A1 +2,504.8)
     - +28.0
     - +2,506.9
     - +49.3
   * - shift
     - FF
     - +2,604.5 (A1 +2,603.6)
     - +8.0 (A1 +12.8)
     - +2,604.5
     - +24.1

Inside each lane copy, timed flat, hold is +16.5 ps at FF and setup +71.6 ps
at SS, the same as the lane alone, and inside the scheduler +18.4 ps and
+87.0 ps. The worst setup, +16.8 ps at SS, is still the top's own path from
``u_regs.u_axi.write_request`` (``axi_clk``) to ``u_regs.free_empty``
(``clk``); the input paths into partition pins that bound route-slice-18
now have +17.0 ps and more. The worst hold, +8.0 ps at FF (+12.8 ps in A1),
is still the path from ``u_xbar.port_wdata[529]`` to the output
``e_pc2_wdata[17]``, whose hold budget is 0 ps.

The flat timing script now also reports, in each session, the worst path between
each ordered pair of clocks. Rerun so on the same build, it gives the same
slack as above and, between ``axi_clk`` and ``clk``:

.. list-table::
   :header-rows: 1

   * - Launch to capture
     - Setup at SS
     - Hold at FF
   * - ``axi_clk`` to ``clk``
     - +16.8 ps (A1 +16.9), ``u_regs.u_axi.write_request`` to
       ``u_regs.free_empty``
     - +135.8 ps (A1 +52.3, into the spare flop ``spare_197_flop``)
   * - ``clk`` to ``axi_clk``
     - +525.6 ps (A1 +376.5)
     - +98.8 ps (A1 the same)

These bound the skew that the chip may leave between the two clock pins;
the integration notes give the limit.

On route-slice-20
-----------------

``make flat-timing`` and ``make flat-timing-a1`` ran on the final layouts of
``route-lane-10``, ``route-sched-9`` and ``route-slice-20`` and on the A1
ECO of the slice, in the build of the third ``make signoff`` (commit
``2bf4b68``). A0 passes in every mode and corner. A1 fails: hold at FF
misses by 1.6 ps (5.2 ps in all) on outputs of the crossbar's port data.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - A0 setup, hold (ps)
     - A1 setup, hold (ps)
   * - func SS
     - +16.6, +39.6
     - +16.1, +43.2
   * - func TT
     - +224.1, +14.7
     - +225.3, +23.5
   * - func FF
     - +299.7, +3.9
     - +300.2, **-1.6**
   * - shift FF
     - +2,598.7, +3.9
     - +2,605.1, **-1.6**

The worst hold path is the same in both: ``u_xbar.port_wdata[351]`` to the
output ``e_pc1_wdata[95]``, whose data reaches the pin at 389.8 ps against
the clock's arrival at the port registers (394.0 to 394.5 ps) less the
reconvergence pessimism that the report credits, 16.6 ps in A0 and 10.6 ps
in A1, where the reference register of the credit is another one. The A1
ECO cannot add the hold buffer that would mend it; an A0 layout with hold
margin on the port outputs would. Every partition copy times the same flat
as alone (flat minus alone 0.0 ps in every mode and corner).

On route-slice-21
-----------------

``make flat-timing`` and ``make flat-timing-a1`` ran on the final layouts of
``route-lane-11``, ``route-sched-9`` and ``route-slice-21`` and on the A1 ECO
of the slice, at commit ``eea83f3`` in the main build. Both pass in every
mode and corner.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - A0 setup, hold (ps)
     - A1 setup, hold (ps)
   * - func SS
     - +26.9, +19.4
     - +26.9, +19.4
   * - func TT
     - +209.2, +20.0
     - +209.8, +20.0
   * - func FF
     - +284.4, +3.5
     - +284.3, +3.5
   * - shift FF
     - +2,600.3, +3.5
     - +2,600.3, +3.5

The worst hold at FF in both steppings is ``w_in0_queue[2]`` into
``u_lane0/u_ingress.input_queue[2]``, an input that passes only its port
buffer in the top. The crossbar's port outputs, which missed in A1 before,
no longer appear among the five worst hold paths at FF.

On route-slice-22
-----------------

The fourth ``make signoff`` (commit ``9c4981f``) ran ``make flat-timing``
and ``make flat-timing-a1`` on the final layouts of ``route-lane-12``,
``route-sched-9`` and ``route-slice-22`` and on the A1 ECO of the slice.
Both pass in every mode and corner.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - A0 setup, hold (ps)
     - A1 setup, hold (ps)
   * - func SS
     - +39.9, +29.5
     - +36.0, +29.5
   * - func TT
     - +230.5, +22.7
     - +231.4, +22.7
   * - func FF
     - +323.2, +14.3
     - +319.0, +14.3
   * - shift FF
     - +2,621.9, +14.3
     - +2,629.1, +14.3

The worst hold at FF in both steppings lies inside lane 0
(``u_table.g_queue[24].g_end[6].offset[1]`` into the next queue's scan
input), +14.3 ps flat and alone alike. The worst hold on a path that crosses
into a partition is +22.3 ps in A0 and +20.2 ps in A1 (``w_in2_data[46]``
into lane 2), and no port output is among the worst hold paths at FF, where
the A1 of ``route-slice-20`` missed by 1.6 ps on ``e_pc1_wdata[95]``. The
worst setup at SS is ``w_wdone_ready`` into the scheduler, +39.9 ps in A0.
