A1 metal-only change
====================

The A1 stepping is applied to the routed A0 layouts of the scheduler and of
the slice by ``make eco-hbp_sched`` and ``make eco-hbp_slice``. Each writes
the flow variant ``a1`` beside the level's A0 results. ``make xor-LEVEL``
compares the two streams on every layer through M1, and
``make a1-signoff-LEVEL`` runs the A1 sign-off configuration. The RTL and
bench changes are the patches in ``eco/``, which ``make a1-sources`` applies
to a copy of ``rtl/`` and ``tb/``.

This record covers the second A1 run. The patches now apply to the A0 RTL
with the turn claim, the drain turn and the claim's kind from the
preference's next value, and to the bench with the egress availability rule.
The scheduler is a rebuild of that RTL with the kept names below, laid out
on three threads. The slice is the A0 layout with the new power grid, and it
holds the scheduler's views of that layout. The kept names change neither
the slice's own netlist nor the scheduler's pins.

Kept names in the scheduler
---------------------------

The nets that the scheduler's ECO taps carried names from synthesis, which
change with every A0 netlist, so the A1 frozen check could not list them and
failed on layer/M1. The write queue now keeps its count flops' inverted
outputs as ``count_low``, and the preference flop is loaded through the kept
net ``prefer_write_load``, which carries the reset so that it is the D net
itself. Synthesis gives the count flops' QN nets and the preference flops' D
nets these names, and the routed layout keeps them::

    - g_write\[0\].u_queue.count_low\[0\] ( _19701_ B ) ... ( g_write\[0\].u_queue.count\[0\]$_SDFF_PP0_ QN ) ...
    - u_eligible.prefer_write_load\[0\] ( _16698_ Y ) ( u_eligible.prefer_write\[0\]$_DFF_P_ D ) + USE SIGNAL

The ECO finds the nets by name and stops where they are missing, as it does
on a scheduler laid out before the change::

    [ERROR ECO-0102] No net g_write\[0\].u_queue.count_low\[0\] in the A0 layout.

The write's claim reads the preference's next value, before the kept net, so
A1 leaves it alone. ``+test=protocol`` passes on A1 with it. A claim right
after a grant on the pseudo-channel follows that grant as in A0. A claim in
any other cycle follows the preference flop, which on A1 holds the count rule.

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
   * - ``hbp_sched``
     - 44
     - 880, 0
     - 60, 0
     - 655.6 to 675.1 ps
   * - ``hbp_slice``
     - 291
     - 5,820, 0
     - 291, 0
     -

The lane was not checked here. ``make test-spare-ties`` and
``make test-leaf-scan``, which must fail, were not run again.

Placing the ECO's gates
-----------------------

On these layouts the first placement of the ECO's gates missed setup at SS
on both levels, each time on a single-strength output that the ECO gave a
long branch.

In the scheduler the count flops drive paths into the notice logic that are
among the worst of the block, and the compare sat in the cluster by the
preference flop, away from the count flops::

    Startpoint: g_write[2].u_queue.count[0]$_SDFF_PP0_
    Endpoint: u_notice.group_pointer[3][1]$_SDFFE_PP0P_
                                    -23.04   slack (VIOLATED)

The ECO now takes each channel's OAI22 from the cluster nearest to the
centre of its three count flops, and the AO22 from the cluster nearest to
the preference flop. The compare's output then crosses the distance, on a
path with over 500 ps to spare.

In the slice the crossbar's drop drivers stand about 254 um from the
register block's clear drivers, and both are single-strength gates. With the
whole bit by the read data driver, the drop drove the distance (-47.7 ps on
the slice's previous A0 layout). With the bit by the drop driver, the clear
drove it (-5.6 ps).
The ECO now builds each bit in the cluster nearest to the midpoint of its
drop and clear drivers, and takes the AO22 from the cluster nearest to the
read data driver.

ECO results
-----------

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup, SS
     - Hold, SS and FF
     - Spare clusters
     - Wiring faults
   * - ``hbp_sched`` A0
     - +45.5 ps
     - +43.6, +16.2 ps
     -
     -
   * - ``hbp_sched`` A1, compare by the preference flop
     - -23.0 ps
     - +43.7, +16.2 ps
     - 11, 16, 10, 40; 11.0 um from the preference flop
     - 0
   * - ``hbp_sched`` A1
     - +44.0 ps
     - +43.5, +16.2 ps
     - OAI22 19, 32, 33, 20, 8.0 um from the count flops' centre; AO22 10,
       16, 40, 15, 12.2 um from the preference flop
     - 0
   * - ``hbp_slice`` A0
     - +26.0 ps
     - +31.6, +14.6 ps
     -
     -
   * - ``hbp_slice`` A1, bit by the drop driver
     - -5.6 ps
     - +45.0, +16.8 ps
     - 142, 141, 160, 124; AO22 235, 236, 249, 234
     - 0
   * - ``hbp_slice`` A1
     - +8.3 ps
     - +45.0, +16.7 ps
     - 198, 197, 180, 203, 25.6 um from the drivers' midpoint; AO22 235,
       236, 249, 234, 30.0 um from the read data driver
     - 0

The committed scheduler ECO takes the AO22 within 10 um of the preference
flop, as the plan asks. On this rebuild the nearest free AO22s of channels 2
and 3 lie 11.2 and 12.2 um away, so ``make eco-hbp_sched`` stops there::

    [ERROR ECO-0120] The nearest free AO22 for channel 2 is 11.2 um away, beyond 10.0 um.

The scheduler's A1 figures above come from a copy of the script with a
reach of 15 um. The preference D path keeps over 500 ps of slack either way.

Clusters beside the preference flops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A spare grid of 22 um leaves a cell up to about 15 um from the nearest
cluster, so the grid alone cannot give the plan's 10 um. The scheduler's
placement hook now puts one more cluster, a copy of cluster 0's cells and
wiring, on the row segment nearest to each preference flop after global
placement and before the scan stitch, and detailed placement legalizes it.
The first try took the nearest row by height alone, and a row segment west
of a macro held the clusters 58 um from their flops. The hook now measures
the distance to each row segment. On the rebuilt scheduler the ECO takes
these AO22s::

    eco: channel 0 gates its preference with spare cluster 44, 0.9 um from its preference flop
    eco: channel 1 gates its preference with spare cluster 45, 0.4 um from its preference flop
    eco: channel 2 gates its preference with spare cluster 46, 1.6 um from its preference flop
    eco: channel 3 gates its preference with spare cluster 47, 1.7 um from its preference flop

The rebuilt scheduler has 48 tie nets and 960 spare inputs, none tied on
M1, and 64 flops on ungated leaves in chains, with 656 to 660 ps of setup
slack on the preference D inputs at SS. Its flow report gives +95.5 ps setup
at SS and +18.5 ps hold at FF on both A0 and A1, with 0 routing violations,
and the XOR through M1 shows no difference. These figures come from the main
build at commit ``5dcf9c3``. The whole sign-off runs of this layout are those
of ``make signoff`` below.

The preference flops' D inputs keep 569.2 to 620.9 ps of setup slack at SS
on A1, against 655.6 to 675.1 ps on A0.

The slice's A0 figures are the layout's own final report. The A1 figures
come from the ECO variant's report, whose worst path at SS is an A0 path
from the AXI4-Lite write request to ``idle_timeout`` through hold buffers,
at +8.3 ps, and not a path through the ECO's cells. The A0 report lists no
``idle_timeout`` path among its five worst, which reach +42.7 ps. The cause
of that difference was not found.

The XOR through M1 shows no difference on the scheduler (19 layers
compared, 25 s). The slice's A1 stream holds the
rebuilt scheduler, whose cells differ from those in the A0 stream, and a
compare of the two failed on the well and fin layers (548 and 5,480 shapes,
on the slice's earlier layout). A second A1 stream of the slice with the A0
stream's scheduler in its place shows no difference through M1 (19 layers
compared, 543 s).

Against the earlier A1 run
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Earlier A1 run
     - This run
   * - Scheduler's A0 RTL
     - before the turn claim
     - turn claim, drain turn, claim from the next value, kept names
   * - Scheduler setup at SS, A0 and A1
     - +90.2, +52.7 ps
     - +45.5, +44.0 ps
   * - Scheduler hold at FF, A1
     - +14.3 ps
     - +16.2 ps
   * - Scheduler's spare tie nets, flops checked
     - 48, 64
     - 44, 60
   * - Preference D slack at SS, A0
     - 688.1 to 691.8 ps
     - 655.6 to 675.1 ps
   * - Scheduler frozen check
     - fail, 9 of 10, layer/M1 on 14 cuts of nets named by synthesis
     - pass, 10 of 10, 31 listed changes
   * - Scheduler equiv
     - pass, 6 of 6, 75 s
     - pass, 6 of 6, 81 s
   * - Scheduler bench
     - fail, 6 of 7, ``protocol``
     - pass, 7 of 7
   * - Slice setup at SS, A0 and A1
     - +32.8, +32.8 ps
     - +26.0, +8.3 ps
   * - Slice's spare tie nets, spare flops
     - 287, 287
     - 291, 291
   * - Slice frozen check
     - pass, 10 of 10, 41 listed changes
     - pass, 10 of 10, 45 listed changes
   * - Slice equiv
     - pass, 6 of 6, 151 s
     - pass, 6 of 6, 421 s
   * - Slice bench
     - fail, 15 of 16, ``protocol``
     - pass, 16 of 16
   * - XOR through M1
     - no difference on either level
     - no difference on the scheduler, nor on the slice with the A0
       scheduler in its stream

Bench cases
-----------

The A1 cases run on the patched copy of the RTL and bench. Each was also run
on the A0 RTL and on a copy of the A1 RTL with one change, with the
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
     - passes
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

``make signoff`` at commit ``dc84b58`` ran both A1 configurations whole
(record *One make signoff from a clean checkout*). The scheduler's A1 run
failed two checks:

- mutants, 20 of 30, since its bench kept three of A0's runs;
- record, since the A1 runs were made without ``--record`` and
  ``runs/signoff.csv`` had no A1 row.

Its other 28 checks passed, frozen 10 of 10 among them.

Commit ``beccdac`` fixes both, and the rerun of the same layout
(``hbp_sched_a1-run2``) ends **SIGNOFF PASS** with 29 checks:

- mutants 26 of 30, control 18 of 20;
- setup +115.4 ps at SS, hold +17.8 ps at FF;
- drop 0.22% on VDD and 0.34% on VSS.

On the fixed layouts the A1 scheduler's run at ``c4460d3``
(``hbp_sched_a1-run3``) failed its mutants alone, 25 of 30, since the
bench's own random streams lost the cache bound case's catch of mutant 5.
With the paused fills of commit ``2bcf155`` its run at ``9447ffc``
(``hbp_sched_a1-run4``) ends **SIGNOFF PASS** with 29 checks: mutants 26 of
30, control 18 of 20, setup +98.8 ps at SS, hold +17.3 ps at FF.

The slice's A1 run reached 19 checks before the kernel's out-of-memory
handler ended it. Two of them failed, gatesim and electrical, for the
causes that the A0 run shows and that commits ``c4460d3`` and ``2f4005d``
fix. The others passed, frozen 10 of 10 among them, with setup +30.1 ps at
SS and hold +17.3 ps at FF.

The XOR through M1 shows no difference on the scheduler of the fixed
layouts (route-sched-7). Every spare input of the three levels is tied
through M2 or above there. The leaf checks pass: the scheduler's 64 flops
and the slice's 291 flops sit on ungated ``clk`` leaves in scan chains.

Nets that the router moves
--------------------------

The detailed router repairs its own violations by moving wires near the new
ones, also of nets that the ECO does not change. On the slice of
route-slice-17 that put a new V1 cut on ``port_buffer_46_input``, and on
the slice laid out with the lane's hold repair (``34544ee``) one on
``_21134_``, where the access to an AO331's C pin moved by 36 nm, so the
frozen check failed on layer/M1 with one change beyond the listed ones.

``eco_route`` (``eco/spares.tcl``) now reads the wiring of every net that
the ECO does not change before it routes. After each detailed route it
compares them; every net that moved gets its A0 wiring back as fixed wires,
the changed nets lose theirs, and global and detailed routing run again
around the fixed wires. Once no other net moves, the restored nets are
marked routed again, so that only the changed nets differ from A0. A net
still moving after four rounds stops the ECO. On that slice::

    eco: 61791 nets that the ECO does not change keep their A0 wiring
    eco: round 1: the router moved 4 nets that the ECO does not change: _21134_, net6521, net12219, net28955
    eco: round 2: the router moved 0 nets that the ECO does not change
    eco: 4 nets got their A0 wiring back
    eco: 0 wiring faults after routing

The second detailed route ended with 0 violations, and ``signoff run --only
frozen,routing`` on that A1 layout passed both checks: frozen 10 of 10 with
the 45 listed changes, routing 5 of 5.

Not run or unchecked
--------------------

* No whole run of the A1 slice has finished on any layout of this pass:
  the kernel's out-of-memory handler ended both, in ``make signoff`` and on
  the fixed layout, when the run's process grew past 15 and 22 GB beside
  other runs.
* The scheduler's A1 draw leaves mutant 9, which A0's slot reuse run
  catches; the A1 bench leaves that run out for the sign-off's limit of 12
  runs.
