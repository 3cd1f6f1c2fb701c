Scheduler route
===============

The scheduler partition ``hbp_sched`` was taken from its detailed placement
to GDS twice and signed off twice as a whole. You rebuild it with
``make final-hbp_sched``, its views with ``make views-hbp_sched`` and its
picture with ``make figure-final-hbp_sched``. The report lines quoted here
are in ``runs/excerpts/``.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Setup, SS
     - Hold, FF
     - Hold buffers (global route)
     - Overflow
     - Router violations
   * - Stock clock tree and repair (flow)
     - 0 ps (worst +12.5 ps)
     - not reported
     - 245
     - 0
     - 0
   * - The lane's hooks (flow)
     - +90.2 ps
     - +14.3 ps
     - 448
     - 0
     - 0
   * - The same layout, first whole sign-off
     - +101.0 ps
     - +13.3 ps
     -
     -
     - 0
   * - The same layout, second whole sign-off
     - +101.0 ps
     - +13.3 ps
     -
     -
     - 0

**Stock tree.** The first route used the stock clock tree and repair. It
neither read the constraints again after the tree, so that the port budgets
counted from ideal clocks, nor hung the SRAMs on the register tree. It was
not signed off.

**The lane's hooks.** The scheduler's settings now take the lane's clock
tree hooks, the clock wire values of M5, the repair margins (setup 10 ps,
hold 20 ps on the global routes) and the final report with the parasitics
read into each corner. Detailed routing took 9 s, and the whole route from
the clock tree to GDS under two minutes. The routed layout is in
``doc/figures/hbp_sched_routed.png``; its stage figures are the excerpt
``hbp_sched-route-summary.txt``.

Sign-off
--------

The whole run (excerpt ``hbp_sched-signoff-1.txt``, run ``hbp_sched-run1``)
passed every layout, deck and timing check: setup +101.0 ps at SS, hold
+13.3 ps, DRC, LVS, routing, the grid and the drop (0.23% on each rail,
measured from the partition's M6 pins), clocks, electrical and the
constraints. It failed on coverage, mutants and gate-level simulation, all
three on the bench's ``+test=random`` run, whose new check of early closes
was being written while the run read the bench, and on the record, which
had no row for the scheduler. These four are run again with the finished
bench.

The routed layout was rebuilt once more by the flow with the same inputs,
because a shared plan script had changed; its DEF, netlist, parasitics and
views were byte for byte the same as those that the sign-off run read.

The second whole run (excerpt ``hbp_sched-signoff-2.txt``, run
``hbp_sched-run2``, with ``--record``) read the same layout and the finished
bench of twelve runs. It ends SIGNOFF OPEN: 26 checks pass, bench, coverage
(100% of lines and branches) and gate-level simulation among them, and the
only miss is the mutants check over all modules, 21 of 30 caught against
85%, which ``signoff/pending`` lists with its survivors: a memory word that
the SRAM model's write leaves as before, the value a timer or count holds
after reset, which list a free address comes from, the capacity of the read
list, and details of the urgency rule. The control mutants pass, 17 of 20.
Its figures are in ``runs/signoff.csv``.


Mutants
-------

The survivors of the second run were read one by one, and five of them got
bench cases written from the specification. A mutants run alone then caught
26 of 30 over all modules (86.7%) and 17 of 20 control mutants, and the
slice's draw stayed at 27 of 30.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Outcome
   * - 1
     - pc2's head write of lane 3 counts as a drain grant in every cycle
     - caught by case P3 on pc2 while every lane writes there
       (``+test=pick``)
   * - 13
     - a bank timer of pc1 is not reset
     - caught by reads of one pseudo-channel just before a reset, whose
       command timing afterwards must equal that after an idle reset, for
       every bank (``+test=reset_clk``)
   * - 21
     - lane 2's read stage count is not reset
     - caught by a reset in the middle of back to back read requests on every
       lane (``+test=reset_clk``)
   * - 22
     - free list 2 looks empty in the cycle it is popped
     - caught by each free list alone holding the addresses for a bundle on
       every lane, which must never set ``STATUS.free_empty``
       (``+test=status_clear``)
   * - 27
     - a tFAW window slot of pc3 is not reset
     - caught by the same reset case as mutant 13, for every tFAW slot
   * - 11
     - the free address memory's write enable is stuck at 1
     - survives, equivalent at the pins: the extra writes go to the word being
       popped, which the memory model returns as before, and that word is
       stored again before any later pop reads it
   * - 26
     - lane 2's read list compare sees bit 0 of its count as 1
     - survives: ready drops for one cycle at 62 requests and rises again at
       63; the specification gives the list's capacity (64), not the cycle in
       which ready must rise below it
   * - 14
     - pc3's head write is marked as passed by the drains of lanes 2 and 3
     - caught by case P8 (``+test=pick``): lanes 0 and 2 write to one bank
       each of pc2 and pc3 while lane 0 reads from pc3, and a read that
       reached its head after a write must go before the next write there;
       the mutant grants two writes on pc3 around a waiting read
   * - 29
     - a write is no longer held back while its lane has an urgent write on
       another pseudo-channel
     - survives: the rotation still grants the urgent write within a few drain
       periods, inside the bench's wait bound of 242 cycles; holding a
       lane's write for its urgent write elsewhere is a rule of the RTL, and
       the specification bounds no wait for a drain shared across
       pseudo-channels

Each new case was seen to fail on a copy of the RTL with its fault made by
hand and on the sign-off's own mutant. Case P8 fails on mutant 14 both ways
(``pc3 granted writes at edges 8365 and 8389 while a read waited at the
head of its lane from edge 8364``) and passes on the RTL. Its alternation
check leaves out a write whose lane drained to another pseudo-channel since
the write before it on this one, since that write may have waited for the
drain; all writes of the earlier P3 cases go to one pseudo-channel, so the
rule does not touch them. Every guard that reports a case as not made, the
15 earlier ones and P8's, was seen to fail once on stimulus that does not
make its case, in a scratch copy of the bench (P8's with lane 2 off). P8 and the slice's mutant draw have not yet run in a whole
sign-off run of the scheduler.

The third whole run (excerpt ``hbp_sched-signoff-3.txt``, run
``hbp_sched-run3``, with ``--record``) read the layout rebuilt from a clean
build folder, whose files equal the first build's, and the bench with these
cases. It ends **SIGNOFF PASS** with 27 checks: setup +101.0 ps at SS, hold
+13.3 ps at FF, a drop of 0.23%, 26 of 30 mutants over all modules and 17 of
20 control mutants. Its figures in ``runs/signoff.csv`` are unchanged.

Fourth run, on the later bench cases
------------------------------------

The fourth whole run (excerpt ``hbp_sched-signoff-4.txt``, run
``hbp_sched-run4``, commit ``a12ea1f``) read the same layout with the bench
that has cases P8 and P9 and the slice's held-slot and sequence-carry
cases. It ends **SIGNOFF PASS** with 28 checks, the record check among them
(17 of 17 figures within 2% of ``runs/signoff.csv``): setup +101.0 ps at SS,
hold +13.3 ps at FF, 27 of 30 mutants over all modules (90%, mutant 14 now
caught) and 17 of 20 control mutants. The control survivors 93 (lane 2's
drain grant held at 1 in the command stage), 99 (pc0's write grant held at
0 in the timers) and 110 (a bit of a read owner held at 1) have not been
read against the specification yet.

Fifth run, on the turn claim
----------------------------

The fifth whole run (excerpt ``hbp_sched-signoff-5.txt``, run
``hbp_sched-run5``, commit ``f4ba72e``, with ``--record``) read route-sched-5,
the layout of the turn claim with the drain turn, the claim's closed cycle
and the claim's kind (review items V2 and T1 to T3). It ends **SIGNOFF FAIL**
on its mutants alone. The other 27 checks pass: setup +107.7 ps at SS, hold
+17.1 ps at FF, 9.84 mW, coverage 100% of lines and branches, and the record
of its figures. The bench then had no read wait check and no cache bound
case.

::

    FAIL  mutants      1 of 2 items passed, 2320 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The draw over all modules is new with the RTL. Its survivors and what
separates each from the RTL at the pins:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Mutant
     - Change
     - Rule and case
   * - 5
     - A bit of a free list's incoming count inverted in the two-free test
     - The cache holds at most 16 addresses for each pair of pseudo-channel
       and bank group. The cache bound case of ``+test=status_clear`` fills
       each list alone after a reset and fails on the sign-off's own mutated
       netlist (a 17th address taken for pc0 bank group 2); passes on the RTL.
   * - 11
     - The free-address cache's write enable held at 1
     - None: the extra writes land on the word being popped, which is
       written again before any later pop reads it, so the pins see no
       change.
   * - 17
     - A read owner kept one cycle after its grant
     - None: the next claim comes a cycle later, inside the four cycles that
       tRRD keeps the pseudo-channel closed, and the interface does not fix
       the claim's cycle.
   * - 20
     - One lane's give-way reads another pseudo-channel's bank state: lane
       2's bank test, for a read of pc0 or pc2, takes the bank of pc1 or pc3
     - A read whose turn it is but whose bank is still closed gives way once
       to an urgent read whose bank is open, and one whose bank is open does
       not give way (*Fornacite-HBP interfaces*, "Read and write
       arbitration"). Case P10 of ``+test=pick`` (below) fails on the
       sign-off's own mutated netlist and passes on the RTL.
   * - 26
     - A bit of lane 2's read count held at 1 in the read list's ready
     - None: ready drops for a cycle at 62 requests and all 64 are still
       taken; the interface gives the capacity, not a rate.

Control survivors 93 (lane 2's drain slot register loaded every cycle, which
the drain takes only with the grant's valid) and 98 (pc1's port timer not
loaded on a write, where something else spaces the writes in the densest
stream the interface allows) show no change at the pins either. A mutants
run alone on the frozen RTL with the cache bound case and the read wait
check (``hbp_sched-mutants6``, commit ``01b008d``) passes::

    PASS  mutants      2 of 2 items passed, 350 s
    all 86.667 % (at least 85), 26 of 30 caught
    control 90 % (at least 70), 18 of 20 caught (3 others proved equivalent)

Mutant 5 is caught, and 11, 17, 20, 26, 93 and 98 survive as above. The
scheduler's whole run has not been made again with this bench.

Case P10
--------

Mutant 20 needed the turn and the bank state set up at the pins. Case P10 of
``+test=pick`` builds them on each pseudo-channel after a reset, where no
read has given way yet. Four reads of lane 0 with a return latency of 120
cycles take the port's four command credits. Lanes 1 and 2 then ask for
reads of one bank and lane 3 for a read of another, and all three wait at
their heads for the next credit. The interface gives it to lane 1, the
lane after lane 0 in the turn of reads that are not urgent, and lane 1's read
closes lane 2's bank while lanes 2 and 3 wait, so both become urgent.
Whether the turn is lane 2's or lane 3's, lane 3's read must go next. The
case reports itself as not made when lane 1 does not go first, when lane 2
or 3 asked for its read less than 15 cycles before lane 1's command, or when
lane 3's bank had a command in the 24 cycles before it. These three guards
have not been seen to fail.

On the RTL every pseudo-channel gives lanes 1, 3 and 2, 24 cycles apart,
which is the spacing of the returned credits. On the sign-off's mutated
netlist with mutant 20 on, pc0 fails::

    BENCH FAIL: pc0 granted lane 2's read of bank 0 at edge 18881, before lane 3's of bank 1; lane 2's bank had lane 1's read at edge 18857, so lane 2 gives way to lane 3 whose bank is open

The case adds about 1,100 cycles to the pick run. With it, the bench and
coverage of the scheduler pass (100% of lines and branches), and a mutants
run alone on commit ``e5bdefe`` passes::

    PASS  mutants      2 of 2 items passed, 1098 s
    all 27 of 30 caught; control 18 of 20 caught (3 others proved equivalent)

Mutant 20 is caught by ``test=pick,pick_lanes=4``, and 11, 17, 26, 93 and
98 survive as above.

Cache bound case and mutant 5
-----------------------------

Since each part of the bench draws from its own random stream (commit
``c4460d3``), the whole run of the scheduler at ``a3f739a`` lists mutant 5
among its survivors again. The cache bound case had caught it only through
the random gaps of its fills.

Mutant 5 inverts bit 0 of list 2's incoming count (pc0, bank group 2) in the
two-free test of the free-address cache. Ready is registered, so while it is
high the list must have room for two more addresses, and the RTL tests
``count + coming < 15``. Where that test decides, ready is high, nothing was
accepted in the cycle before and at most one address is pending, so
``coming`` is 0 or 1 and the mutant tests ``count < 14`` whatever is
pending. With 14 addresses stored and the 15th pending it keeps ready high
for two more edges, and the list takes a 17th. Two offer timings lead there:

* Pair: the 14th and 15th addresses are taken on consecutive edges, ready
  falls for one cycle and rises again while the 15th is still pending, and
  the 16th and 17th are offered back to back.
* Single: the list stands at 14 stored with nothing on its way, and the 15th
  is taken alone. The mutant drops ready for a cycle, since it sees two free
  words as one, and raises it again with the 15th pending.

Steady offers make neither. Ready falls for one cycle after every two
transfers, so a list takes its addresses in pairs and the 15th always opens
a pair. The old fills (offers at 60% and 40%, four rounds) moved the pairs
only by chance. On scratch copies of the RTL with the same inversion on each
list in turn, the old case caught 14 of the 16 lists and missed lists 2
and 11.

The queue manager model now takes a pause setting: no free offer for a given
number of cycles after a given address since the reset. The case fills each
list alone once with steady offers, then after a pause of one, two or three
cycles at each of the 12th to 16th addresses, 16 fills per list in all, in
place of the random rounds. For each list it counts the fills that met each
timing at the pins, and reports the case as not made unless every list met
both. A cycle model of one list's ready logic, with every single-bit
inversion and stuck bit of the one-free and two-free tests, found no change
that the random rounds caught and this sweep missed. Scratch copies of the
RTL with three other changes to the ready logic (the one-free and two-free
tests swapped, the offer taken as known while ready is high, and bit 0 of
every incoming count stuck at 0 in the two-free test) fail both the old and
the new case. The status_clear run now ends at edge 22,409 instead of
16,887.

.. list-table::
   :header-rows: 1

   * - Run
     - Old case
     - New case
   * - Sign-off's mutated netlist, mutant 5 on
     - passes (survivor)
     - fails at edge 8,973, in the fill with a pause of one cycle after the
       13th address
   * - Sign-off's mutated netlist, no mutant on
     - passes
     - passes
   * - RTL
     - passes
     - passes; pair met 3 times and single twice on every list
   * - Scratch RTL, inversion on each list in turn
     - 14 of 16 caught
     - 16 of 16 caught
   * - Scratch bench with pauses only after the 14th, list 2 inverted
     - not run
     - fails at edge 6,953, with the single timing alone

The failure on mutant 5::

    [8973] BENCH FAIL: w_free_ took address 120215, the 17-th of pc0 bank group 2, although no segment has entered since the reset and the cache holds 16 for each pair

The new guard was seen to fail on scratch copies of the bench whose sweep
did not make the case. With pauses only after the 15th and 16th addresses::

    BENCH FAIL: cache bound: pc0 bank group 0 met 0 fills with its 14th and 15th addresses paired and 0 with its 15th alone, and needs one of each; the case was not made

and with pauses only after the 13th, ``met 3 fills ... and 0 with its 15th
alone``. With the new case the scheduler's bench passes (15 of 15 runs), its
coverage stays at 100% of lines (649) and branches (233), and the slice's
bench passes (16 of 16 runs).

A mutants run alone on commit ``2bcf155`` (``mutants-sched-5``, two jobs,
11 minutes) passes::

    PASS  mutants      2 of 2 items passed, 660 s
    all 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
    control 90 % (at least 70), 18 of 20 caught (3 others proved equivalent)

Mutant 5 is caught by ``test=status_clear``, and 11, 17, 26, 93 and 98
survive as above. The scheduler's whole run has not been made again with
this bench.
