A1 metal-only change
====================

The A1 stepping is applied to the routed A0 layouts of the scheduler and of
the slice by ``make eco-hbp_sched`` and ``make eco-hbp_slice``. Each writes
the flow variant ``a1`` beside the level's A0 results. ``make xor-LEVEL``
compares the two streams on every layer through M1, and
``make a1-signoff-LEVEL`` runs the A1 sign-off configuration. The RTL and
bench changes are the patches in ``eco/``, which ``make a1-sources`` applies
to a copy of ``rtl/`` and ``tb/``.

Checks of the A0 layouts
------------------------

``make spare-ties-LEVEL`` reads each final DEF and finds every spare input
tied to its cluster's tie cell through a V1 cut on the pin or through the
pin's own M2 shape, with no M1 wire of the tie net on any pin. ``make
leaf-check-LEVEL`` finds every spare flop, and in the scheduler the four
preference flops and twelve write count flops, on an ungated ``clk`` leaf
and in a scan chain.

.. list-table::
   :header-rows: 1

   * - Level
     - Tie nets
     - Spare inputs, tied on M1
     - Flops checked, failing
     - Preference D slack at SS
   * - ``hbp_lane``
     - 170
     - 3,400, 0
     - not run here
     -
   * - ``hbp_sched``
     - 48
     - 960, 0
     - 64, 0
     - 688.1 to 691.8 ps
   * - ``hbp_slice``
     - 287
     - 5,740, 0
     - 287, 0
     -

``make test-spare-ties`` fails on ``tests/cases/spare_tie_m1.def``, a
cluster whose inverter input is tied by an M1 wire, and
``make test-leaf-scan`` fails on a scheduler spare flop taken out of its
chain.

Kept nets lost in the A0 slice
------------------------------

The slice's routed A0 netlist held none of the nets that A1 taps. The stock
floorplan step runs ``eliminate_dead_logic``, which removed the 13 cells
that drive the kept nets, since nothing in A0 reads them::

    Removed 13 unused instances and 13 unused nets.

The ``STATUS`` read select that the plan lists among the provisions was
missing from the RTL. The slice's floorplan hook now marks each kept net and
its driver dont_touch (``flow/scripts/keep_nets.tcl``), and ``hbp_regs``
gains the kept nets ``status_read`` and ``read_data_low``, with the clear
pulses also high in reset, so that the sticky bits need no reset net of
their own. With these, the floorplan step removes nothing::

    keep: 4 nets match u_xbar.no_credit_return*
    keep: 4 nets match u_regs.reserved_clear*
    keep: 1 nets match u_regs.status_read
    keep: 4 nets match u_regs.read_data_low*
    Removed 0 unused instances and 0 unused nets.

ECO results
-----------

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup, SS
     - Hold, SS and FF
     - Spare clusters, farthest member
     - Wiring faults, router violations
   * - ``hbp_sched`` A0
     - +90.2 ps
     - +42.3, +14.3 ps
     -
     -
   * - ``hbp_sched`` A1
     - +52.7 ps
     - +42.3, +14.3 ps
     - 44, 11, 10, 18; 6.3 um from the preference flop
     - 0, 0
   * - ``hbp_slice`` A0 with the kept nets
     - +32.8 ps
     - +39.8, +11.0 ps
     -
     -
   * - ``hbp_slice`` A1
     - +32.8 ps
     - +45.7, +13.3 ps
     - 236, 237, 235, 248; 35.6 um from the read data driver
     - 0, 0

The scheduler's worst path now starts at a write count flop, whose output
gained the compare's input about 45 um away: the count flops do not sit
beside the preference flops, as the plan asks. The preference flops' D
inputs keep 624.5 to 634.6 ps of setup slack at SS.

The XOR through M1 shows no difference on either level (19 layers compared,
27 s for the scheduler and 508 s for the slice), and fails on a copy of the
scheduler's stream with one inverter moved by a site (13 layers differ).

Bench cases
-----------

The A1 cases run on the patched copy of the RTL and bench, and each was also
run on the A0 RTL and on a copy of the A1 RTL with one change, with the
simulator directly.

.. list-table::
   :header-rows: 1

   * - Case
     - What it does
     - A1
     - A0
     - Changed A1
   * - ``no_credit`` N1
     - For each lane, 16 unrequested returns fill its buffers while its
       egress is held, one more is dropped, then ``STATUS`` is written with
       zero and with one
     - passes
     - fails: ``STATUS`` reads 0 after the drop on lane 0
     -
   * - ``no_credit`` N2
     - Lane 2 without credit, a drop in each cycle from 3 before to 9 after
       a clearing write's handshake
     - passes, bit set from 0 edges after the handshake on
     - fails at N1
     - clear winning: fails at 0 edges
   * - ``priority`` R1
     - 1 or 2 bundles and a read wait on pc1 after a read, the command
       credits out; the first command after a credit returns
     - passes, read first
     - fails, write first
     -
   * - ``priority`` R2
     - The same with 3 or 4 bundles, waiting since before the last grant
     - passes, write first
     - fails at R1
     -
   * - ``priority`` R3
     - 4 bundles that closed after the last grant, a read
     - passes, read first
     - fails at R1
     - preference from the count alone: fails, write first

Sign-off
--------

``make a1-signoff-LEVEL A1_SIGNOFF_ONLY=...`` ran these checks of the A1
configurations. The rest of the A1 sign-off was not run.

.. list-table::
   :header-rows: 1

   * - Check
     - ``hbp_sched_a1``
     - ``hbp_slice_a1``
   * - lock, design
     - pass
     - pass
   * - bench, A1 cases alone
     - pass, 4 of 4 (``priority`` through the slice's bench)
     - pass, 6 of 6 (``no_credit`` and ``priority``)
   * - bench, A1 cases and A0's
     - fail, 6 of 7: ``protocol`` (see below)
     - fail, 15 of 16: ``protocol`` (see below); ingress 995 and egress 992
       segments per 1,000 cycles, return latency 7 cycles
   * - equiv, against the A1 reference netlist
     - pass, 6 of 6, 75 s
     - pass, 6 of 6, 151 s
   * - frozen
     - fail, 9 of 10: layer/M1
     - pass, 10 of 10, 41 changes on the listed nets

The frozen check counts V1 cuts with M1, so a net that gains a spare gate's
pin, which lies on M1 alone, changes M1 there although no M1 shape changes,
as the XOR shows. The slice's configuration lists the ECO's nets, all of
which A0 names: the new nets, the spare clusters' nets and the kept nets.
The scheduler's ECO taps the write count flops' outputs and the preference
flops' old D nets, whose names come from synthesis::

    fail layer/M1: 14 changes: _02596_ (VIA12 new at 57.213 21.789), _02597_ (VIA12 new at 57.267 21.753), ...
    note: layer/M1: frozen.except allows 12 changes

It passes once A0 keeps those nets under names of the RTL and the
scheduler's configuration lists them.

A0's cases on A1
----------------

Each of A0's twelve bench runs was also run on the A1 RTL with the
simulator. Eleven pass. ``+test=protocol`` fails in case C5, where the
queue manager gives an address back only after its read has left, so each
pseudo-channel's write queue holds fewer than three bundles while the reads
of four lanes stream::

    [14000] protocol: segments in 973/973/973/975 out 1111/1022/923/124, bundles checked 674, writes 34, reads 255
    [15670] BENCH FAIL: w_in ports did not take their held segments in 3000 cycles (valid 1111)

It fails with seeds 1, 2 and 3, and passes with the A1 status change alone.
The writes starve: a read passed by another lane's grant becomes urgent, and
an urgent write claims its pseudo-channel before urgent reads only while the
preference flop holds write, which the A1 rule keeps at read below three
bundles. A copy of the A1 RTL in which that guard reads a flop of its own,
loaded with A0's alternation, passes ``protocol`` with seeds 1 to 3 and
``priority``. That flop would have to be in A0, since A1 may rewire only
the preference flop's D input. The A1 configurations run A0's cases too
(all of them at the slice, ``one_channel``, ``protocol`` and ``pick`` at
the scheduler), so their bench check fails until the RTL changes.
