Fornacite-HBP integration notes
===============================

The Fornacite-HBP slice packs packet segments into 256-byte bundles for HBM
and unpacks them again on return. You place sixteen of them on the chip, each
with the queue manager abutting its west edge and four HBM3E pseudo-channel
controllers by the PHY on its east edge. These notes list what the chip must
provide around a slice. What the slice does at its pins is specified in
*Fornacite-HBP interfaces*, and the floorplan, clocking and budgets are
derived in *Fornacite-HBP plan*.

Outline and pins
----------------

The slice is a rectangle 405.65 um wide and 559.44 um tall (226,936 um2,
aspect 1.38), as the flow builds it around the partitions' outlines. The outline is fixed
at RTL freeze. The scheduler's four scan chains have their pins,
``scan_in[19:16]`` and ``scan_out[19:16]``, on the north edge straight above
the scheduler's east edge, about 120 um from the west corner; every other
north pin stands above the crossbar column.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
   * - West
     - ``w_inN_`` and ``w_outN_`` beside lane N, ``w_rdN_``, ``w_free_``
       and ``w_wdone_`` in the middle
     - 1,326
     - M4
   * - East
     - ``e_pc0_`` in the north to ``e_pc3_`` in the south
     - 2,212
     - M4
   * - North
     - ``s_axi_``, ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``,
       ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, all over the
       crossbar column at the east side
     - 162
     - M5

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Function
     - Scan shift
   * - ``clk``
     - 850 MHz (1,176 ps)
     - 200 MHz (5,000 ps)
   * - ``axi_clk``
     - ``clk`` divided by two, 425 MHz, rising edges aligned with ``clk``
     - 200 MHz (5,000 ps)

The chip's clock generator must divide ``axi_clk`` from ``clk`` and deliver
it on its own pin. The slice times the two clocks as synchronous, with
aligned rising edges at its pins, and balances them to each other inside. Any
skew between the two pins at the chip level adds to the slice's paths between
the clocks, and the Liberty views carry no such path. In the flat timing of
route-slice-20 and its A1 ECO (``make flat-timing`` and ``make
flat-timing-a1``, with each partition's netlist and parasitics and the SRAM
derate) the paths between the clocks have:

.. list-table::
   :header-rows: 1

   * - Launch to capture
     - Setup, worst at SS
     - Hold, worst at FF
   * - ``axi_clk`` to ``clk``
     - A0 +200.0 ps, A1 +200.2 ps, ``u_regs.u_axi.write_request`` to
       ``u_regs.idle_timeout[14]``
     - A0 and A1 +76.6 ps, ``u_regs.u_axi.write_address[9]`` to
       ``u_regs.lane_flush[0]``
   * - ``clk`` to ``axi_clk``
     - A0 +571.2 ps, A1 +449.5 ps
     - A0 +51.2 ps, A1 +51.3 ps, ``u_regs.out_segments[116]`` to
       ``u_regs.u_axi.s_axi_rdata[20]``

A ``clk`` edge that reaches its pin early against ``axi_clk`` takes from the
first setup and the second hold figure, and one that comes late from the
other two. Deliver ``clk`` within 40 ps of ``axi_clk`` at the pins, early or
late, which serves both steppings. The figures already hold the
constraints' clock uncertainty (35 ps for setup, 8 ps for hold), which the
chip's own jitter and skew budget may take from. Both
clocks enter on the north edge over the crossbar column.

Resets
------

``rst_n`` and ``axi_rst_n`` are asynchronous and active low. Each is
synchronized inside the slice. Hold each low for at least eight cycles of its
own clock. The slice's budget from each reset pin to its synchronizer is one
``clk`` period.

* The queue manager's slice-side logic and each controller's slice-side logic
  must be reset by the same ``rst_n`` as the slice. A reset of the slice alone
  would leave a burst, return, credit or completion alive on one side only,
  which the slice would misread after the reset.
* The AXI4-Lite master must be reset by the same ``axi_rst_n``, because a
  transaction in progress ends without a response.
* ``test_mode`` is low in functional operation. In scan test it is high,
  and it holds every internal reset inactive, so shift and capture run
  whatever the reset pins do.

Port budgets
------------

Each budget is the time that the outside of the slice takes, counted from the
mean clock arrival at the slice's port registers. For an input, your data
must reach the pin within the budget after the clock edge. For an output, the
slice's data reaches the pin one period less the budget after the edge, which
leaves you the budget. The slice repairs hold against an earliest arrival of
0 ps, so your data must not change before the clock edge at the port
registers. Its outputs keep that rule with the constraints' 8 ps of hold
uncertainty counted, in both steppings and in flat timing; the layout asks
the core clock outputs for 15 ps more, so that the metal-only A1 keeps it.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget (ps)
     - Reason
   * - ``w_*``
     - ``clk``
     - 470
     - The queue manager abuts the west edge.
   * - ``e_*``
     - ``clk``
     - 590
     - The controllers sit by the PHY.
   * - ``s_axi_*``
     - ``axi_clk``
     - 1,060
     -
   * - ``scan_in``, ``scan_out``
     - ``clk``, and ``axi_clk`` for chain 24
     - 2,000 in shift
     - The chip's test access takes this much.

The slice is timed with a BUFx2_ASAP7_75t_R driving each input and a 4 fF
load on each output. Every ``e_*`` and ``s_axi_*`` port is registered inside
the slice, and every ``w_*`` port is registered in the lane or scheduler
behind it, a few microns from the edge.

Supplies and layers
-------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Supply nets
     - ``VDD`` and ``VSS``, one domain
   * - Signal layers
     - M2 to M7
   * - Straps
     - M7, M8 and M9 over the whole slice
   * - Feed
     - M9, at the bump positions that the slice's static drop analysis
       assumes
   * - Static drop inside the slice
     - 2% per rail, 1.0% in the partitions and 1.0% in the top
   * - SRAM power assumed
     - 87.6 mW in all for the 34 macros

The assumed bumps stand in columns 50 um apart, one of them on the lanes'
supply pin centre line, with VDD and VSS bumps taking turns 25 um apart up
each column; ``[power]`` in ``signoff/hbp_slice.toml`` lists their feed
points, which the power grid script writes beside the layout. Place the
chip's bumps, or your own feed to the M9 straps, at those positions, or rerun
the slice's static drop analysis with yours. Drop in the
chip's grid above M9 is not part of the slice's 2%. The LEF blocks every
layer that the slice occupies, so route nothing across it.

Stepping A1
-----------

A1 is a metal-only change of A0. The pins, outline, supplies, clocks, resets,
port budgets, scan chains and every layer through M1 stay as in A0, so a chip
built for A0 takes A1 without a change outside the slice. Two things change
inside, and *Fornacite-HBP interfaces* (A1 stepping) states both in full.

.. list-table::
   :header-rows: 1

   * - Change
     - What software and the chip see
   * - ``STATUS[3:0]``, ``no_credit``
     - Reserved and read as zero in A0. In A1, bit N is set when a read
       return arrives for lane N while the lane has no free return buffer,
       and the crossbar drops the return as in A0. Writing one clears the
       bit, and a drop in the clear's cycle wins. Drivers that read
       ``STATUS`` must not treat these bits as zero in A1.
   * - Read and write order per pseudo-channel
     - A0 alternates reads and writes. A1 grants the read first unless the
       pseudo-channel's write queue held three or more bundles one cycle
       before, and alternates as in A0 above that. Read latency under mixed
       traffic falls, and a write waits longer until three bundles queue.
       The read wait bound in the interface is stated for A0.

The sticky bits are built from spare flops that are already in the top's
scan chains, and the change leaves every chain's order and length as in A0.
Patterns for A1 still come from the A1 netlist, since the logic that the
chains capture has changed.

Hand-off views
--------------

These are the views you receive for each stepping. A1 differs from A0 only
in the metal above M1, and it keeps the same pins.

``make handoff`` writes the A0 set to ``build/handoff/A0``, and
``make handoff-a1`` writes the A1 set to ``build/handoff/A1``. Each folder
holds a list, ``FILES_A0.rst`` or ``FILES_A1.rst``, that gives every file's
size, SHA-256 and meaning, and the make target fails if a file is missing or
empty. The A1 set's slice views come from the ECO's layout. Its partitions keep
A0's abstracts and timing views, since A1 changes no pin, and its scheduler
netlist and parasitics are A1's.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - GDS
     - ``hbp_slice.gds``, the partitions merged in
   * - LEF abstract
     - ``hbp_slice.lef``, every layer that the slice uses blocked
   * - Liberty
     - ``hbp_slice_slow.lib`` (SS, 0.63 V, 100 C), ``hbp_slice_typical.lib``
       (TT, 0.70 V, 25 C) and ``hbp_slice_fast.lib`` (FF, 0.77 V, 0 C), each
       written with its corner alone loaded
   * - Netlist
     - ``hbp_slice.v``, with ``hbp_lane.v`` and ``hbp_sched.v``
   * - Parasitics
     - ``hbp_slice.spef``, ``hbp_lane.spef`` and ``hbp_sched.spef``; one set
       of RC rules serves every corner
   * - Constraints
     - ``hbp_slice_func.sdc`` and ``hbp_slice_shift.sdc``, one for each mode

Each port budget in the constraints counts from the clock arrival of one
register whose arrival is the mean of its clock's registers at SS, named by
``-reference_pin``. Keep that register when you time the slice in the chip.

The SRAMs have one typical timing view, derated by 10% each way, so every
timing figure that rests on them is an estimate. For flat timing, read each
partition's netlist and its parasitics under each of its instances. Each
mode's constraints end with the SRAM derate, which applies only where the
SRAM cells are loaded, since the partitions' timing views carry it already.

Scan
----

Full mux-D scan covers every flop in 25 chains. ``scan_en`` is high while the
chains shift and low in functional operation. Each chain runs on one clock.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - Flops of
     - Clock
   * - 0 to 3
     - lane 0
     - ``clk``
   * - 4 to 7
     - lane 1
     - ``clk``
   * - 8 to 11
     - lane 2
     - ``clk``
   * - 12 to 15
     - lane 3
     - ``clk``
   * - 16 to 19
     - scheduler
     - ``clk``
   * - 20 to 23
     - top
     - ``clk``
   * - 24
     - top, the AXI4-Lite slave
     - ``axi_clk``

The scan flops have an inverted output only, so data is inverted at every
stage of a chain. Take each chain's length and polarity from the netlist of
the stepping that you use. The spare flops are in the chains too.
