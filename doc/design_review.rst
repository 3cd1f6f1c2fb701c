Design review
=============

The plan of the slice was reviewed before design work, and again later, by
working concrete cases through it. Each finding below is kept with its
failing case, its severity, the fix, and the runs that check it with their
status. The bench runs named below are the slice bench's twelve runs on the
RTL, which all pass (ingress and egress 1,000 segments per 1,000 cycles
in ``+test=workload``, return latency exactly 7 cycles, as the plan's stages
give). In every run the controller
models check command credits, tRRD, tFAW and the bank time at the east pins.
*Planned* means that the check is specified but not built, and *not run*
that it is built but has not run.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Checked by, status
   * - R1
     - Eligibility is registered, so a pseudo-channel with two eligible
       writes and one command credit gets both granted in consecutive
       cycles. Credit, tRRD, tFAW, the lane's drain and the port's data
       slot all fail the same way.
     - high
     - For one cycle after a grant, every candidate that shares its
       pseudo-channel, bank group or lane is masked, and every timer counts
       at least two cycles.
     - Pick model: the safety run passes and fails without the mask.
       ``+test=one_channel``, writes of all lanes on one pseudo-channel with
       slow credits: passes.
   * - R2
     - With 64 queues in round robin, closing the oldest bundle when slots
       run low closes each bundle after one segment, and the lane drops to
       one segment in 8 cycles.
     - high
     - A forced close happens only when a segment waits for a slot, no slot
       is free and none is closed; it closes the fullest bundle.
       ``BUNDLE_SLOTS`` stays at or above the value at which this case runs
       at full rate.
     - Reference model: 1,000 segments per 1,000 cycles from cycle 3,000
       with queues in phase. ``+test=workload``: passes, 1,000 on every
       lane, but after a staggered fill, so only the model starts in phase.
   * - R3
     - Two bundles of one queue return from different pseudo-channels out
       of order, and the lane sends the later one first. ``w_outN_`` has no
       sequence, so the packet is corrupted.
     - high
     - Reads of a lane are issued in request order, the return buffer is the
       lane's read count modulo 16 and travels in the tag, and the unpacker
       takes buffers strictly in order.
     - Message model: passes, and fails when unpacking in arrival order.
       ``+test=returns``: passes, 27 of 56 bundles returned ahead of an
       earlier request.
   * - R4
     - Two ports start returns to one lane in the same cycle. The loser's
       registered ``rready`` falls two cycles later, so a second beat meets
       a full port register and is lost.
     - high
     - A skid entry beside each return port register, and a skid at the
       lane input for ``w_inN_ready``.
     - Message model: passes, and fails without the skid entry.
       ``+test=returns``: passes, 12 cycles with first beats of two returns
       to one lane and ingress stalls with valid held. ``+test=random
       +seed=1`` saw no such cycle and does not check this.
   * - R5
     - With ``w_out0_ready`` held low, lane 0's reads at the heads of shared
       lists block the reads of lanes 1 to 3.
     - medium
     - One read list and one request port (``w_rdN_``) for each lane.
     - ``+test=egress_block``: passes, lanes 1 to 3 keep 991 to 995
       segments per 1,000 cycles.
   * - R6
     - ``rst_n`` alone in mid-return leaves the controller sending the rest
       of a bundle, which the slice takes as a new bundle; command credits
       restart while old commands are queued.
     - high
     - The slice-side logic of the controllers and the queue manager resets
       with ``rst_n``; the integration notes require it.
     - ``+test=reset_clk``, ``rst_n`` in mid-return and mid-burst with the
       controller models reset too, and a reset in which every controller
       still pulses ``cmd_credit`` at edges 0 to 3, after which each port
       must take exactly four commands with the credits held: passes. ``+test=reset_axi`` checks
       ``axi_rst_n`` alone: passes.
   * - R7
     - The A1 compare "write count at least three" built from spare gates up
       to 25 um away does not fit in the pick loop.
     - high
     - The preference is a flop loaded outside the loop; A1 rewires only its
       D input, with one cycle of lag, and that path keeps 250 ps of slack in
       A0.
     - Shown at synthesis only: 602 ps in A0. After routing, the preference
       flops' D inputs keep 688 to 692 ps at SS in A0 and 624 to 635 ps after
       the A1 ECO, whose compare gates stand within 6.3 um of the flops
       (``make leaf-check-hbp_sched`` and ``make eco-hbp_sched``). The A1
       sign-off's timing checks: not run.
   * - R8
     - Sixteen queues fill in phase after a flush, so rows come in runs to
       one bank, and during a drain the packer falls to 15/19 of a segment
       per cycle.
     - high
     - Row r of slot s goes to bank (r + s) mod 4, with a write buffer per
       bank sized by this case.
     - Reference model. ``+test=workload``, 16 queues per lane in phase
       after a flush: passes, 1,000 on every lane.
   * - R9
     - A spare grid of 35 um leaves cells 26.5 um from the far members of a
       cluster; ASAP7 has no mux cell.
     - medium
     - A grid of 22 um or less with clusters along macro edges, AO22 as the
       mux, and a script that measures every placed cell's distance to each
       spare type.
     - Floorplan check script on the placed lane, a step of every CI run.
       Scheduler and top: not run.
   * - R10
     - A cell limit of twice the estimate lets a lane grow to three times its
       plan.
     - medium
     - No change to the limit. Each synthesis records the count against the
       estimate, and the utilization targets hold the area.
     - *Synthesis of every level at full size*: recorded, lane 34,700
       against 20,000.
   * - R11
     - A one-cycle ``clk`` event falls between ``axi_clk`` edges, or a
       two-cycle write-one-to-clear erases a set in its first cycle.
     - medium
     - Status bits and counters set by ``clk`` events are ``clk`` flops, and
       a set wins over a clear in the same cycle.
     - ``+test=status_clear``, a set at each cycle around a clear: passes.
       ``+test=registers``: passes. For the A1 sticky bits,
       ``+test=no_credit`` sets a drop in each cycle around a clear: passes
       on A1, and fails on a copy of the A1 RTL in which the clear wins.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Checked by, status
   * - S1
     - With 64 slots for 64 queues in round robin, every bundle fills in
       phase. When they close together, 64 drains take 512 cycles and the
       lane falls far below one segment per cycle.
     - high
     - A bundle closes as soon as it holds more than 224 bytes, and a bundle
       that has just taken a segment closes early while few slots are free
       or closed, so that queues fill out of phase (V5).
     - Reference model, with the close rule of *Fornacite-HBP plan*,
       section *Close rule*. ``+test=workload``: passes, but after a staggered fill.
   * - S2
     - A pseudo-channel with one waiting read and a stream of writes never
       grants the read, because each write restarts the write-to-read
       turnaround and only the write is eligible when the port frees.
     - high
     - The preference flop is loaded with the opposite of the granted kind,
       and a pseudo-channel's writes are blocked while its preference is
       read and a waiting read is held back only by the turnaround.
     - Pick model: passes. ``+test=one_channel``, one read at a time among
       writes of all lanes: passes, longest wait 24 cycles.
   * - S3
     - A bundle's header waits in a staging write buffer while its drain is
       already granted, so the drain reads the previous bundle's header.
     - high
     - A bundle's notice leaves only after its header and all its payload
       rows are in the staging SRAMs.
     - ``+test=slot_reuse``, single-segment packets and flushes: passes.
   * - S4
     - Spare flops and preference flops placed on a gated leaf or on
       ``axi_clk`` miss one-cycle events once A1 uses them.
     - medium
     - Spare flops of the top and the four preference flops sit on ungated
       ``clk`` leaves and are excluded from clock-gate insertion; the A0
       database is checked before release.
     - ``make leaf-check-LEVEL`` on the routed A0 layouts: the 48, 170
       and 287 spare flops of the scheduler, the lane and the top, the four
       preference flops and the twelve write-count flops hang on ungated
       ``clk`` leaves, and the preference flops' D inputs keep 688 ps of
       setup slack at SS (250 ps needed). ``make test-leaf-check`` fails on
       the lane's gated ingress registers. The same check finds every one of
       them in a scan chain, and ``make test-leaf-scan`` fails on a
       scheduler spare flop taken out of its chain.
   * - S5
     - A write-one-to-clear from the ``axi_clk`` side lasts two ``clk``
       cycles and erases an event that arrived in the first.
     - medium
     - The clear is shortened to one ``clk`` cycle by a ``clk`` flop and an
       edge detect, and that pulse serves the reserved bits too.
     - ``+test=status_clear``: passes.
   * - S6
     - The top's IR-drop run has no power for the lanes and the scheduler,
       so it checks the top's grid with a fraction of the real current.
     - medium
     - The top's run loads each partition's supply pins with that
       partition's full power from its own sign-off, and fails if a value
       is missing.
     - Top-level static drop with each partition's power, in the sign-off
       and in ``make ir-top``, which loads the partitions as the sign-off
       does (``runs/hbp_slice-ir.rst``).

Review of the turn claim
------------------------

The turn claim of review item V2 changed the architecture, so it was
reviewed on its own from the specification, the interface and the change,
by working cases at the scheduler's pins and through the pick model's
three-lane run (3,510,990 states, passes). T1 to T3 are fixed
(``runs/rtl-changes.rst``), and T4 and T5 in the interface's read wait bound. The turn pointer, the
skip flag, the resets, a lane whose buffers are full and the A1 provision
were worked through and found sound.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Checked by, status
   * - T1
     - Lane 0's write owns pc0, lane 0 has no free pc0 address, so its
       other writes go to pc2 and pc3, and lanes 1 and 3 read pc1 at full
       rate. Each time lane 0's drain frees, the channel pointer stands
       where a pc2 or pc3 write of lane 0, made urgent when the other one
       passed it, comes ahead of pc0 and takes the drain. In 20,000 cycles
       pc0 gets no command and a pc0 read waits 19,399 cycles against its
       bound of 85. The RTL before the turn claim does the same.
     - high
     - A lane's write owners take its drain in turn over the
       pseudo-channels, by a turn per lane loaded from the registered drain
       grant, outside the pick loop. *Fornacite-HBP interfaces* states the
       read wait bound with the drain turn and without the condition that
       excluded this case.
     - A scratch bench at the scheduler's pins, outside the repository:
       the read waits 7 cycles (not commanded after 19,399 before), and
       pc0 gets its write. Fixed. To add: a pick case with a lane writing
       to three pseudo-channels and no free address of the one it owns,
       with the bench's read wait check against the new bound.
   * - T2
     - After a write owner loses its completion entry and is released
       without a grant, the next claim's cycle has no owner in the
       registered eligibility, and tRRD does not cover it, so another,
       non-urgent candidate is granted while the new owner holds the
       pseudo-channel (4 times in 20,000 cycles with ``w_wdone_ready`` high
       3% of the time). New with the turn claim.
     - medium
     - The pseudo-channel is closed to every candidate in the cycle of a
       claim, from registered state.
     - A second scratch bench: 0 grants to another candidate (4 before),
       with ``w_wdone_ready`` high 3% of the time. The pick model's owner
       check now covers every cycle of an ownership in the safety run with
       the turn claim. Fixed. To add: a bench assertion that a grant on an
       owned pseudo-channel goes to its owner, with ``w_wdone_ready`` low
       in bursts.
   * - T3
     - The claim reads the preference flop, which takes the owner's grant
       one cycle later, so 434 of 1,304 claims go to a read while an urgent
       write waits after a read grant, and writes get a third of the
       commands where the interface's rule gives half.
     - low
     - The claim's kind is taken from the preference flop's D net, which A1
       leaves alone, and the flop of its own for the write's claim is
       removed. Writes now get every other claim, which lowers the read
       rate of ``+test=protocol``'s case C5 from 6,309 to 5,325 segments.
     - The second scratch bench: 0 of 1,750 claims against the rule (434
       of 1,304 before), writes 875 of 1,750 commands. The pick model
       checks the rule at each claim. Fixed. To add: a check of the order
       of commands on one pseudo-channel with urgent reads and an urgent
       write.
   * - T4
     - The read wait bound's constant of 4 cycles is given as the pipeline
       from the request pin to the command pin. At the pins it is 9 (7 to
       the scheduler's command output and 2 in the crossbar).
     - low
     - The bound is restated with the 9-cycle pipeline and the drain
       turn's wait (*Fornacite-HBP interfaces*, *Read wait bound*).
     - The bench's read wait check in every run: passes, longest 168 of
       1,224 cycles with four lanes on one pseudo-channel. The shortest wait
       is 9 cycles from a request and 2 from the lane's previous read
       command, and the pipeline under contention is not derived.
   * - T5
     - A bound condition says that with ``w_wdone_ready`` high a write never
       waits for a completion entry. With four lanes writing their own
       pseudo-channels, room runs out in 6,653 of 20,000 cycles, since an
       entry stays counted for 16 cycles and eight entries serve 0.5 writes
       a cycle.
     - low
     - The bound's conditions now include at most eight write commands in
       any 16 cycles. No ninth entry was added.
     - The bench's read wait check leaves out reads whose wait breaks that
       condition, and counts them.

Found by verification
---------------------

The sharpened bench found these faults in the RTL after the first full
pass. Cases C1 to C6 and P1 to P7, the protocol models' broken variants and
the pick model's faults, are each set up at the pins by a named case of
``+test=returns``, ``+test=protocol`` and ``+test=pick``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Checked by, status
   * - V1
     - After ``IDLE_TIMEOUT`` changes, the lane's idle tick first finishes a
       period of the old value, 32,768 cycles after a value of 0, so bundles
       close late or not at all.
     - high
     - The tick counter is held at 0 while the timeout is 0 and restarts when
       it stands above the new period (``runs/rtl-changes.rst``).
     - ``+test=registers`` and the idle bound check of every run: fail on the
       old RTL, pass.
   * - V2
     - With reads of three or more lanes on one pseudo-channel, the claim
       among urgent reads goes to the lowest lane, and lane 3 waits 818 to
       3,028 cycles.
     - high
     - Urgent reads claim in turn over the lanes, and a read whose bank is
       closed gives way once to an urgent read of an open bank. A plain
       rotation had cut the read rate of ``+test=protocol``'s case C5 by a
       fifth, because its owners often waited a bank time for the bank just
       read; the turn claim raises it instead, from 5,729 to 6,309 segments
       (``runs/rtl-changes.rst``). *Fornacite-HBP interfaces* states the wait
       bound.
     - Pick model, three lanes on one pseudo-channel: the wait bound holds,
       and fails with the lowest-lane claim. ``+test=pick +pick_lanes=4``,
       one of the bench's twelve runs, which takes cases P1, P6 and P7 with
       two lanes and then with four: passes, and the read wait check finds
       no read over the bound (longest wait 132 cycles with four lanes,
       against 468). The check fails on the RTL before the change.
   * - V3
     - The idle bound counts from the lane's packing of a segment, not from
       the pin: a segment that waits in the ingress skid entries while its
       bundle closes for idleness lands in a new bundle.
     - low
     - None: *Fornacite-HBP interfaces* states the bound from packing, with
       a segment packed within the five entries of its input.
     - Idle bound check of every run: passes.
   * - V4
     - The egress leaves ``w_outN_`` idle with ready high and a whole bundle
       present for 9 or more cycles, 14 to 19 such cycles per lane in the
       workload's read window. With short packets and every requested
       bundle already in the return buffers, it also idles 1 to 8 cycles per
       16 bundles at bundle boundaries, so the lane does not send one segment
       in every cycle with ready high, as *Fornacite-HBP interfaces*
       (Egress segments) states.
     - low
     - The unpacker steps through the beats in buffer order from a table of
       each bundle's last beat, holds four beats, and issues a read only into
       room that is sure to be free when it lands. A bundle's first beat goes
       to the macro after the last beat of the bundle before, and beats past
       the last row are not written (``runs/rtl-changes.rst``).
     - The bench's egress idle check in every run: fails on the old RTL,
       passes. ``+test=workload``, egress figure: 1,000 (992 before).
   * - V5
     - 64 queues in round robin from an empty start, one segment in five
       ending its packet in 1 to 16 bytes and the others 16 bytes, the
       controllers returning each credit 1 to 3 cycles after its command: the
       slowest lane takes 982 segments per 1,000 cycles from cycle 3,000, and
       947 in its worst 1,000-cycle window. A bundle that the next segment did
       not fit closed and opened the next in one step, which needs a free slot
       at once, and once queues fell into phase the early close, one in 12
       cycles, could not keep ahead. Over the 28 mixes of end share, last and
       other segment sizes the slowest lane was at 978 and the worst window at
       929.
     - high
     - A bundle closes after the segment that takes it above 224 bytes, so
       every segment fits its queue's bundle. An early close takes 168 bytes
       or nine ends and comes at least 12 cycles after the lane's last close
       of any kind (*Fornacite-HBP plan*, *Close rule*).
     - Reference model: case ``rr64_short_ends`` fails with the rule before
       (worst window 958 to 982 on four seeds) and passes with this rule,
       and every mix keeps 990 or more at grant delays of 7 to 28 cycles.
       RTL runs of the 28 mixes on four lanes and five seeds: slowest lane
       999.5, worst window 992, one squash for a missing slot in all runs.
       ``+test=workload``: 1,000 on every lane. A bench run of this
       workload over 30,000 cycles against 990: planned.
   * - V6
     - In the same workload, and with full 16-byte segments when half or
       three quarters of them end a packet, queues next to each other in
       round robin write one staging bank for several turns, because each
       new bundle took the slot class after the last one taken. A drain reads
       that bank every other cycle, its four-place write buffer fills, and
       segments are squashed: up to 2,196 squashes in a mix and windows down
       to 942.
     - high
     - Each segment steers the next new slot's class to the bank that its
       queue writes at its next turn, so that the queue after it starts one
       bank later, and each bank's write buffer has five places
       (*Fornacite-HBP plan*, *Staging and notices*).
     - Reference model: the mixes fail with the rotated classes and four
       places (worst window 970 at 10% short ends) and pass with the
       steering. RTL runs of the 28 mixes: at most 67 such squashes in a
       mix over four lanes and five seeds.

   * - V7
     - Lane 1 reads held one-segment bundles back to back while the first
       beat of another return is written to the macro that holds the next
       bundle's beat. The write takes the macro and the read waits a cycle.
       Every segment uses a whole beat, so the window has no beat to spare,
       and ``w_out1_valid`` is low for a cycle with ready high and the
       bundle available, in up to 6 cycles per lane and run with short
       bundles.
     - low
     - Reads take their macro ahead of return writes. A displaced write
       waits in a holding buffer of two entries in the return buffer and is
       written when its macro is free. A read of a waiting beat takes it
       from the entry, a read waits only when both entries wait for its
       macro, and a buffer is released only once none of its beats waits.
       The beat window holds three beats instead of four.
     - The egress idle case of the bench. The egress idle check in the
       bench's twelve runs: passes, no idle cycle.

V5, V6 and V7 change the architecture. The changed close rule and the slot
steering were worked through every case of the reference model's lane
simulation and its mixes before the RTL changed, and the model's tests hold
both the failures before and the figures after.

Review of the changed lane
--------------------------

V5 to V7 were then reviewed from the requirements, the plan and the
interface alone, without the RTL, by working cases through them. Each
finding below is open unless its status says otherwise. C1 was measured on
the RTL with a scratch copy of the bench's round-robin ingress case; the
other figures come from the review's own arithmetic and a small model of the
plan's rules.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Checked by, status
   * - C1
     - Round robin over fewer than 59 queues. At least six slots stay spare,
       so the early close never acts, the queues fill in phase and close in
       one burst, and each needs a new slot at its next turn while drains
       free one every 8 cycles. With 16-byte segments a lane takes 0.98
       segments per cycle over 32 queues, 0.88 over 40, 0.78 over 48, 0.71
       over 56 and 0.83 over 60, and the burst returns every round.
     - high
     - The early close also acts while at least six open bundles hold 168
       bytes or more, which a group of queues in phase reaches a round
       before it closes.
     - Fixed. The reference model's round robin over 2 to 64 queues keeps
       996 or more segments per 1,000 cycles and fails at 40, 48 and 56
       queues without the count. ``+test=ingress_round_robin`` measures
       every lane over 32 to 64 queues against 9,900 in 10,000 cycles.
   * - C2
     - Both directions at one segment per cycle on every lane need about
       0.66 bundle commands per cycle at the 194-byte fill of 64 queues in
       round robin, against 0.5 that tFAW allows over four pseudo-channels,
       and A0's alternation of reads and writes allows fewer when reads
       wait. Ingress then falls with the read load.
     - high
     - State a command budget in the plan and the combined rates in the
       interface.
     - Open. The README says that each direction is measured alone.
   * - C3
     - From an empty start, after a flush or after a pause longer than
       ``IDLE_TIMEOUT``, 64 queues in phase close together once before the
       early close has spread them. The review's model gives a worst
       1,000-cycle window of 769 in the first 3,000 cycles, which the bench
       does not measure.
     - medium
     - Measure from the first cycle, and spread the first bundles, or state
       the start-up loss in the interface.
     - Open.
   * - C4
     - The plan's figures for the close rule hold for grants 7 to 28 cycles
       after the notice, while the interface promises one segment per cycle
       without a condition.
     - medium
     - State the conditions with the figure in the interface.
     - Open.
   * - C5
     - The requirements set the lane's utilization at 52%. With V5 to V7 the
       lane's cells no longer fit its locked outline at 52%.
     - medium
     - The lane runs at 54% inside its locked outline (*Fornacite-HBP
       plan*, *Outlines*). Keeping 52% would need a larger lane and slice
       than their locked areas.
     - Deviation from the requirements, listed in the README.
   * - C6
     - The early close's conditions (spare slots, the 11 cycles after any
       close) cannot be seen at the pins, so a testbench cannot tell a legal
       early close at 176 bytes from an illegal one.
     - low
     - State that the close point is free between 168 bytes or nine ends and
       the full close, and check those bounds at the pins.
     - Open. The bench's scoreboard judges early closes with its own count of
       slots.
   * - C7
     - With 64 open bundles and none closed, an idle close or ``FLUSH`` marks
       a queue's bundle, and that queue's next segment reaches the table
       stage before the close. The segment needs a second slot for its
       queue, none is free or closed, and a forced close follows, although
       the interface says that ``STATUS.forced_close`` stays 0.
     - low
     - Count a marked bundle as closed in the forced-close test, or close
       the marked bundle first.
     - Open, not reproduced in a run.
   * - C8
     - Reads on one macro in four consecutive cycles (buffers that returned
       ahead of the one before) while writes arrive for that macro: both
       holding entries wait for it, the read waits, and with one-beat
       bundles the window has no beat to spare, so an egress cycle can be
       lost. The wait rule also holds the read back when the arriving beat
       is for the other macro.
     - low
     - A longer bundle's first macro follows the neighbour buffer that has
       already arrived, the one before it first. One- and two-beat bundles
       sit in both macros and are read from the macro that the last read
       did not take (N7). A read waits only where the arriving writes would
       find none of the three entries.
     - Fixed for the reads of one- and two-beat bundles, which an
       exhaustive search of the entries shows never wait. Cases C4 and C5 of
       ``+test=returns``. Open: N10.
   * - C9
     - The table of each buffer's first macro and last beat has no stated
       value after reset, and a buffer that returns before buffer 0 reads
       buffer 0's entry.
     - low
     - State the reset value in the plan.
     - Fixed in the plan, which now also states the arrival marks.

Review of the close rule and the return macros
----------------------------------------------

The changes for C1 and C8 were reviewed from the requirements and the plan
alone, by working cases through them, with a small lane model and an
exhaustive search of the holding entries. N7 comes from the return path
model, ``model/return_sim.py``, which follows the RTL cycle by cycle.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Checked by, status
   * - N1
     - A count of bundles at 168 bytes alone misses groups of short
       packets, whose bundles close at 12 ends near 102 bytes. Round robin
       over 48 queues of one-segment packets from an empty start takes 0.76
       segments per cycle, as before the change.
     - high
     - Count the bundles that hold 168 bytes or nine ends.
     - Fixed. The model's round robin of one-segment packets over 2 to 64
       queues keeps 993 or more.
   * - N2
     - Once the closes are spread, about a quarter of a round-robin stream's
       bundles stand past the mark, so the count keeps the early close acting
       over more than about 24 queues and bundles fill less (211 bytes over
       32 queues of 16-byte segments against 240).
     - high
     - None. A trigger on the count against the free slots, tried in the
       model, left one-segment packets over 48 queues at 0.91. The fill over
       any number of queues stays at or above the same mix's fill over 64
       queues, so the HBM command rate stays within what 64 queues need.
     - Accepted, stated in the plan.
   * - N3
     - With ``IDLE_TIMEOUT`` at 0, stopped queues whose bundles stand past
       the mark keep the count up, and the other queues' bundles close
       early (240 to 192 bytes with five streaming queues).
     - medium
     - Leave bundles marked by a flush or an idle expiry out of the count.
       Stopped queues without a timeout lower the fill, not the rate.
     - Marked bundles left out; the rest accepted and stated in the plan.
   * - N4
     - The plan said the 12-cycle spacing keeps all closes below one in 10
       cycles. Only early closes are spaced; full closes of a group in
       phase come 9 in 12 cycles.
     - low
     - Say that the spacing keeps early closes from adding to a burst.
     - Fixed in the plan.
   * - N5
     - "A segment that brings it to 168 bytes" reads as the crossing segment
       only, which gives 0.80 over 56 queues instead of 1.00.
     - low
     - Say a segment after which the bundle holds 168 bytes or more.
     - Fixed in the plan.
   * - N6
     - The count is three cycles old and can include bundles closed in
       those cycles.
     - low
     - None needed; the spacing of 12 cycles stands.
     - Stated in the plan.
   * - N7
     - Reads can still wait. Where repeats of one macro along the read
       order fall on the same macro again and again, that macro serves more
       than one access per cycle while long bundles arrive back to back.
       Two-beat bundles that arrived with neither neighbour and one-beat
       bundles that arrived after both read macro 1 in two cycles of three,
       both entries fill, and the egress loses a cycle with a segment
       available. The model's search over 9,088 random return orders found
       7 such seeds, against 84 with the rules before the change. Where the
       repeats take the two macros in turn, an exhaustive search of the
       entries over every arrival pattern finds no wait.
     - medium
     - Write each beat of a one- or two-beat bundle to both macros, at
       rows that the two copies do not share, and read it from the macro
       that the last read did not take, so that such reads always
       alternate; a third holding entry takes the second write.
     - Fixed in the RTL, the plan and the model:
       ``python3 model/return_sim.py alternating`` no longer waits, and
       case C5 of ``+test=returns`` (the case at the slice's pins over four
       pseudo-channel assignments, gaps and egress restarts, 112 trials)
       failed 48 trials on the RTL before the change and none after it.
   * - N8
     - The buffer before could already hold its next use, released and
       returned ahead of the arriving bundle, and the rule aligned to it.
     - low
     - The buffer before counts only while the release has not reached the
       arriving bundle's buffer.
     - Fixed in the RTL and the plan.
   * - N9
     - The plan did not say which macro a bundle starts in when neither
       neighbour counts, nor how the arrival marks reset.
     - low
     - State both.
     - Fixed in the plan.

Review of the two-macro layout
------------------------------

The change for N7 was reviewed from the requirements and the plan alone, with
the return path model, which follows the RTL cycle by cycle, and with a
search of the holding entries, ``model/holding_entries.py``. The search
abstracts the lane: any sequence of returns and writes, reads in buffer
order at most three beats ahead of the segment cutter, beats freed no faster
than the rows of each segment allow, and at most 16 buffers in use, and it
covers every reachable state.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Checked by, status
   * - N10
     - The first beat of a longer bundle can still take the macro of the
       read before it, since its layout is fixed when it arrives. After
       runs of longer bundles that each start that way, while long bundles
       arrive back to back and one- and two-beat bundles arrive in both
       macros, the search finds a state in which a read waits. Followed
       with the window's timing (``--egress``), a wait on the last beat of
       the second of two three-beat bundles, each starting on the macro of
       the read before it, after a short bundle and while a two-beat bundle
       arrives, delays a beat that the segment cutter could need in the
       next cycle. The search abstracts the lane more loosely than
       it works (the kinds of arriving and read bundles are chosen apart,
       and segments are cut as fast as the rows allow), so whether the lane
       can reach that state is not shown; with only one- and two-beat
       bundles read, no wait delays any beat.
     - medium
     - None yet. Placing the longer bundles by the reads would need the
       lengths of bundles not yet arrived, which a read request does not
       carry; a bubble at such a start (N12) costs the cycle it would save.
       While the window reads one beat a cycle and a full bundle arrives,
       the two macros serve two accesses a cycle, all they have, so a read
       order that takes one macro more often than the other moves writes
       into the entries for as long as both rates last. Each of these
       changes still leaves a path with ``--egress``: a fourth entry (after
       repeated runs of a two-beat bundle and a three-beat bundle that
       starts on the macro of the read before it, which read that macro in
       three reads of five; 8,759,559 states), a window of four beats
       (``--window 4``, the same path; 6,653,938 states), a short bundle's
       read taken from the macro that parks the fewest writes in its cycle
       (``--short-reads balance``; 3,621,326 states), and three-beat
       bundles written to both macros (``--dual-most 3``, where three
       cycles of two writes each meet reads at one a cycle; 773,037
       states).
     - Open. ``python3 model/holding_entries.py --egress`` prints the
       path. The return path model found no held read followed by an idle
       egress in
       17,984 random return orders of 12,000 cycles (seeds 100,001 to
       117,984), nor in 2,000 orders built around runs of a short bundle and
       two three- or four-beat bundles, one returning after both its
       neighbours, with random holds on each return (``python3
       model/return_sim.py triples --seeds 2000``); it found no held read
       at all there.
   * - N11
     - With two entries, the second write of a one- or two-beat bundle
       fills them, and reads wait: the return path model found a held read
       followed by an idle egress in 130 of the same 17,984 random return
       orders.
     - high
     - Three entries.
     - Fixed in the RTL; none of the same orders holds a read back with
       three.
   * - N12
     - A rule that never reads one macro in two consecutive cycles keeps
       three entries from ever filling, whatever arrives, but loses a read
       cycle at each repeat, and where the window has no beat to spare the
       egress loses it.
     - medium
     - Not taken.
     - The model's rule ``bubble`` with three entries idled the egress
       after a held read in 384 of 2,000 random return orders (seeds
       100,001 to 102,000), in which the specified rules hold no read.
   * - N13
     - A one- or two-beat bundle leaves copies in both macros, and one can
       still wait in an entry after the other has been read.
     - low
     - The release waits for every entry of the buffer, as before.
     - Stated in the plan; checked by the model's beat tags.

