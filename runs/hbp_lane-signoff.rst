Lane sign-off
=============

The lane was taken from placement through clock tree, routing and the final
stage by ``make final-hbp_lane`` (flow at commit ``e3a5008``), and the whole
sign-off was run on the result twice. Short report excerpts are in
``runs/excerpts/``.

First run
---------

The first whole run failed in two ways that had nothing to do with the
layout. The bench of the lane is the slice bench, which could not build
while the scheduler's RTL was missing, so bench, gate simulation, coverage,
mutants and power did not run. The netlist that the sign-off writes also
had two objects named ``spare_0_tie``, a cell and a net, which stopped the
equivalence, structure and crossing checks::

  ERROR rtl  yosys exited with 1: final.v:203949: ERROR: Cannot add cell
  `\spare_0_tie' because a signal with the same name was already created

The spare script now gives its tie cells and tie nets different names, and
the lane's sign-off lists the model of every memory that the slice bench
holds.

Second run
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS / TT / FF (func)
     - +90.8 / +192.7 / +243.4 ps
   * - Hold slack, FF / TT / SS (func)
     - +6.9 / +18.2 / +32.9 ps
   * - Clock skew, latency, slew
     - 64.9 ps, 348 ps, 32 ps
   * - Placed cells, utilization
     - 51,476, 56.5%
   * - Router violations, DRC, LVS
     - 0, pass, pass
   * - Power (workload), static drop
     - 55.4 mW (45.5 mW in the SRAMs), 0.94%
   * - Lines and branches covered
     - 97.5%, 95.7%
   * - Mutants, all and control
     - 27 of 30 (90%), 13 of 20 (65%)

Every check passed except two: ``mutants`` (control logic, 65% against at
least 70%) and ``record`` (no recorded figures yet). A further whole run with
``--record`` wrote ``runs/signoff.csv``, and the run after it passed
``record`` (17 of 17 items) and ended SIGNOFF OPEN, with only the control
mutants open in ``signoff/pending`` (excerpt ``hbp_lane-signoff-4.txt``). The control survivors sit in the idle timer's age
counters, the spacing of early closes, the return buffer's first-beat
bypass and the forced-close search. The slice bench checks that no bundle
closes early by the idle timer, but not the latest time, and it does not
time early closes or the bypass; each survivor needs a sharper check there.

The lane is therefore not signed off. The figures rest on the typical-only
SRAM views, derated by 10%, so the slack is an estimate.

Fifth run: SIGNOFF PASS
-----------------------

The fifth whole run (excerpt ``hbp_lane-signoff-5.txt``, run
``hbp_lane-run5``, with ``--record``) read ``route-lane-5``, the lane with its
idle tick fixed at the RTL freeze, and the finished bench of twelve runs.
It ends **SIGNOFF PASS**: all 27 checks that apply pass, with
``signoff/pending`` empty for the lane.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack at SS, hold slack at FF (func)
     - +91.3 ps, +11.5 ps
   * - Clock latency, skew, port skew
     - 342 ps, 52.8 ps, 17.4 ps
   * - Static drop
     - 0.94% (6.6 mV), from the partition's M6 pins
   * - Mutants
     - 29 of 30 over all modules (96.7%), 16 of 20 control mutants (80%)
   * - Coverage
     - 97.5% of lines, 96.0% of branches
   * - Cells at synthesis, power
     - 34,926, 55.3 mW
   * - DRC, LVS, router violations
     - clean, clean, 0

The slack rests on typical-only SRAM views, derated by 10%, and is an
estimate, as the run's own note says, and so is the drop. The DRC deck ran on
77 of the die's 384 windows, as sign-off draws them. The figures are in
``runs/signoff.csv``.


Run on the bench's new cases
----------------------------

The lane's layout was rebuilt from a clean build folder, with the same
files, and signed off again with the bench's new scheduler cases
(``hbp_lane-run6``, excerpt ``hbp_lane-signoff-6.txt``, commit ``8999cec``).
It ends **SIGNOFF PASS** with 27 checks: 29 of 30 mutants over all modules,
16 of 20 control mutants, 97.5% of lines and 95.7% of branches covered, and
the figures in ``runs/signoff.csv`` unchanged. An earlier run on the rebuilt
layout also passed, but it read the bench while its files were being
edited, so it is not counted.

Surviving mutants
-----------------

The lane's draw leaves four survivors, each read against the specification.
Mutants 2 and 107 sit in the forced-close search, which 64 slots for 64
queues never reach. Mutant 95 inverts ``ends_left != 0`` in the unpacker's
segment stage, which moves the cycle in which it issues a speculative return
buffer read; a read that finds no room is dropped and issued again. Return
latency stays at 7 cycles, and the streaming egress rate of 16-byte packets
is sometimes higher with the mutant (1,000 against 994 to 998 segments per
1,000 cycles) and sometimes lower, so no limit of the specification tells
the two apart. Mutant 102 holds ``close_now`` at 1 in ``new_must``, which
matters only when a stale self-close finds the new bundle of its queue
marked by a flush or an idle expiry. The stale self-close always reaches the
table stage one cycle after the segment that opened the new bundle, before
a flush can act on it or an expiry can pass five ticks, so the mutant
changes no output. Probes of all twelve bench runs and a stress of slot
pressure with frequent flushes saw 21 stale self-closes, all unmarked, and
no activation.

The same probes showed the lane idling 1 to 8 cycles per 16 bundles at
bundle boundaries with ready high, for short packets with every requested
bundle already returned. The design review lists it with V4.

Run on the later bench cases
----------------------------

The seventh whole run (excerpt ``hbp_lane-signoff-7.txt``, run
``hbp_lane-run7``, commit ``a12ea1f``) read ``route-lane-5`` with the bench
that has cases P8 and P9 and the slice's held-slot and sequence-carry
cases. It ends **SIGNOFF PASS** with 28 checks, the record check among them
(17 of 17 figures within 2% of ``runs/signoff.csv``): setup +91.3 ps at SS,
hold +11.5 ps at FF, 55.3 mW, 29 of 30 mutants over all modules and 16 of
20 control mutants. The survivors are 2, 95, 102 and 107 (above) and
control mutant 98, which inverts bit 1 of queue 35's idle age; it also
survived the sixth run, and has not been read against the specification
yet.

Ninth run, on the four-beat window
----------------------------------

The lane's unpacker was changed for review item V4 (a window of four beats
and exact reads, ``runs/rtl-changes.rst``), and its window and last-beat
table were then declared as packed arrays, since the RTL check read the
unpacked window as a memory it could not map::

    ERROR rtl          0 of 1 items passed, 157 s
            error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; ...

That first run (``hbp_lane-run8``) also lost its folder to a full disk and
was not kept. The ninth whole run (excerpt ``hbp_lane-signoff-9.txt``, run
``hbp_lane-run9``, commit ``f4ba72e``, with ``--record``) read route-lane-6
with the bench of that commit, which has the egress idle check but not yet
the read wait check or the cache bound case. It ends **SIGNOFF PASS** with
28 checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``hbp_lane-run7``
     - ``hbp_lane-run9``
   * - Setup at SS, hold at FF
     - +91.3 ps, +11.5 ps
     - +82.3 ps, +9.0 ps
   * - Drop, VDD and VSS
     - 0.94%
     - 0.943%, 0.888%
   * - Power
     - 55.3 mW
     - 55.3 mW
   * - Mutants, all and control
     - 29 of 30, 16 of 20
     - 29 of 30, 18 of 20
   * - Coverage, lines and branches
     - 97.5%, 95.7%
     - 97.5%, 95.8%
   * - Die
     - 34,181 um2
     - 34,829 um2 (limit 34,850)

The survivors are 2 (a length bit of the slot search inverted, in the
forced-close logic that 64 slots for 64 queues never reach) and the control
mutants 101 (an age bit of queue 35 inverted) and 105 (the packer's close
held in one term of the new-bundle test), read below.

Control survivors 101 and 105
-----------------------------

Mutant 101 inverts bit 1 of queue 35's idle age at the flop's output. The
flop reloads its own output while the queue waits, so the bit toggles in
every cycle without a tick. At an ``IDLE_TIMEOUT`` of 400 the tick comes
every 100 cycles, and the bundle then expires on the fifth tick, as in the
RTL, when the queue's last segment falls on one phase of the tick, and on
the third tick when it falls on the other. The bench's idle close bounds at
400 put queue 35 on the first phase only. The registers run now repeats
those gaps one cycle later against the tick. On the sign-off's mutated
netlist (``+signoff_mutant=101``) lane 0 then closes a bundle of queue 35
287 cycles after its last segment, under the lower bound of *Fornacite-HBP
interfaces*, "Bundles", and the run fails; on the RTL it passes::

    BENCH FAIL: lane 0 closed 2 bundles early without STATUS.forced_close, last: bundle 00080083 of lane 0 queue 35 (queue 35 seq 3 length 2 sop 0 ends 0 [ ]) closed at 2 bytes; last segment at edge 2671, next segment or command at edge 2958

Mutant 105 is mutant 102 of the seventh run's draw: ``close_now`` held at 1
in ``new_must``. That value reaches only the forwarding registers, so it
changes the next operation on the same queue, and only after a close request
that finds the queue's bundle open and marked but does not close it. A scan
request closes every open marked bundle it finds, and a forced close cannot
occur with 64 slots, so that request can only be a self-close naming an
older slot. It reaches the table stage in the cycle right after the segment
that opened the new bundle, whose forwarded mark is 0, and no flush can come
between them, since a flush waits until every segment taken before it has
committed. No rule of the specification separates the mutant at the pins,
and no case was written for it.

With the second pass, the lane's bench and coverage pass (97.5% of lines,
95.8% of branches), and a mutants run alone on commit ``e5bdefe`` passes::

    PASS  mutants      2 of 2 items passed, 954 s
    all 29 of 30 caught (1 set aside by rule); control 19 of 20 caught

Mutant 101 is caught by ``test=registers``, and 2 and 105 survive.

Drop and hold on route-lane-9
-----------------------------

``hbp_lane-run13`` (excerpt ``hbp_lane-signoff-13.txt``) failed on its static
drop alone::

    fail drop/VDD: 1.3169 % (at most 1), 9.22 mV at u_packer.u_residue_low.u_macro (61.474, 68.928)
    fail drop/VSS: 1.294 % (at most 1), 9.06 mV at u_packer.u_residue_high.u_macro (61.474, 40.656)

In the 312.98 um outline only one M5 strap of each supply crossed each
residue register file, so the macros' whole current ran along one strap to
M6. The M5 straps now stand at a 2.7 um pitch, which puts two of each
supply across every residue register file. The same run gave +0.7 ps of
hold at FF, and flat timing with the flow's extraction -0.2 ps on one scan
path inside each lane copy, against the 4 to 9 ps that the plan leaves
between the extractions. The routed lane therefore gets a post-route hold
repair to a 12 ps margin at FF (275 buffers), with a 5 ps setup margin.

``hbp_lane-run14`` (excerpt ``hbp_lane-signoff-14.txt``) read
``route-lane-9``, laid out with both changes, and ends **SIGNOFF PASS** with
28 checks in 61 minutes at seven jobs::

    PASS  ir           2 of 2 items passed, 3160 s
    SIGNOFF PASS hbp_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``hbp_lane-run13`` (route-lane-8)
     - ``hbp_lane-run14`` (route-lane-9)
   * - Static drop, VDD and VSS
     - 1.32% and 1.29%
     - 0.60% and 0.58%
   * - Setup at SS
     - +68.6 ps
     - +77.9 ps
   * - Hold at FF
     - +0.7 ps
     - +15.9 ps
   * - Power
     - 56.3 mW
     - 55.9 mW
   * - Cell area
     - 10,631 um2
     - 10,700 um2

Coverage (97.6% of lines, 95.9% of branches) and the mutants (29 of 30,
control 17 of 20, survivors 2, 99, 104 and 109) are those of the run before,
since the RTL and the bench did not change.

On route-lane-12
----------------

``hbp_lane-run17`` ran in the fourth ``make signoff``
(``runs/make-signoff.rst``) on ``route-lane-12``, the lane with one- and
two-beat returned bundles in both return macros and three holding entries
(RTL of ``5ac93fc``, bench with case C5 of ``+test=returns``), with the
locked limits compared. It passed 28 checks in 35 minutes at seven jobs
(excerpt ``hbp_lane-signoff-17.txt``)::

    PASS  mutants      2 of 2 items passed, 2078 s
    SIGNOFF PASS hbp_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``hbp_lane-run16`` (route-lane-10)
     - ``hbp_lane-run17`` (route-lane-12)
   * - Setup at SS, hold at FF
     - +73.2 ps, +17.5 ps
     - +75.9 ps, +14.0 ps
   * - Static drop, VDD and VSS
     - 0.60% and 0.54%
     - 0.60% and 0.54%
   * - Power
     - 56.1 mW
     - 56.1 mW
   * - Cells at synthesis, cell area
     - 40,012, 10,557 um2
     - 41,030, 10,689 um2
   * - Coverage, lines and branches
     - 97.7% and 96.0%
     - 97.8% and 96.1%
   * - Mutants, all and control
     - 28 of 30 (2, 17), 17 of 20 (99, 104, 109)
     - 28 of 30 (1, 3), 18 of 20 (99, 105)
   * - Bench time
     - 43 s
     - 54 s

Survivor 1 inverts ``hold_load_second[2]``, which loads the third entry
with the second of two writes parked in one cycle; the mutant loses that
write where exactly one of the first two entries is free (and, where both
are free, loads the third entry with a needless copy). The bench of this
run never reads a beat so lost. The return
path model parks two writes in 6,470 cycles of 400 random return orders
(``python3 model/return_sim.py search --seeds 400 --first-seed 100001``),
376 of them with an entry still held, so the state is reachable. Case C6
of ``+test=returns`` (commit ``25871cf``, after this run) builds it at the
slice's pins: a short run of one- and two-beat bundles, a three-beat bundle
that starts on the macro of the read before it, and a 240-byte and a
32-byte bundle returned back to back while the egress restarts. A sign-off
run of the lane's mutants alone on that bench (``hbp_lane-mutants2``,
``signoff run --only mutants``, 6 minutes at six jobs) catches mutant 1:
29 of 30 (survivor 3), control 18 of 20 (99, 105). No whole run has run
that bench. Survivor 3 inverts a bit of
the slot search's length compare, and control 105 holds the packer's
``close_now`` high inside ``new_must``; neither was analysed further. The
bench now takes 54 s, over the 40 s that the sign-off advises for gate-level
simulation and mutants, since case C5 adds 112 trials.

On the bench with cases C6 and C7
---------------------------------

``hbp_lane-run18`` ran in the fifth ``make signoff`` (``runs/make-signoff.rst``),
of commit ``0ef90a3``, on the same layout, ``route-lane-12``, which that
``make signoff`` kept since its inputs had not changed. The bench now has
case C6 (two writes parked in one cycle with an entry held) and case C7 (on
every lane, beats read from the first holding entry) of ``+test=returns``.
It passed 28 checks in 26 minutes at seven jobs, with the locked limits
compared (excerpt ``hbp_lane-signoff-18.txt``)::

    PASS  mutants      2 of 2 items passed, 1557 s
    SIGNOFF PASS hbp_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +75.9 ps at SS and hold +14.0 ps at FF, drop 0.60% on VDD and 0.54%
on VSS, 56.1 mW and coverage of 97.8% of lines and 96.1% of branches are
those of ``hbp_lane-run17``. Mutants: 29 of 30 (survivor 3), control 18 of
20 (survivors 99 and 105); mutant 1 of ``hbp_lane-run17`` is caught now, as
in ``hbp_lane-mutants2``. The bench's runs took 46 s.

Survivor 3 inverts a bit of the forced close's search for the fullest open
bundle. The interface states that with 64 slots and 64 queues a forced
close cannot happen (*Fornacite-HBP interfaces*, Bundles), and the lines of
that search are among those that the bench never reaches
(``hbp_slots.sv`` 319 to 322), so no test at the pins can reach the
mutant; the sign-off's proof did not decide it. Control survivors 99
(``p1_check_slot`` held at 0) and 105 (``close_now`` held at 1 inside
``new_must``) still need cases.
