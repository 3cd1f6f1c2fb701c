Fornacite-HBP plan
==================

Fornacite-HBP is the HBM bundle packer slice of a deep-buffer router traffic
manager, built in ASAP7 for 850 MHz. The chip carries sixteen slices, each
between the queue manager on its west side and four HBM3E pseudo-channel
controllers on its east side. Four identical lanes pack 16-byte packet
segments of 64 queues into 256-byte bundles. A scheduler writes full bundles
to the pseudo-channels and reads bundles back on request, and the lanes
unpack returned bundles into segments again. The top holds a 4x4 crossbar,
256 bits each way, and the AXI4-Lite registers.

This document is the block's specification as you receive it for chip
integration. It gives the levels, clocks, memories and pipelines, the ports
between the partitions, and the floorplan with the arithmetic behind its
sizes and margins. What you see at the slice's pins and registers is
specified in the document *Fornacite-HBP interfaces*, and the integration
rules are collected in *Fornacite-HBP integration notes*.

Levels
------

The slice is built in three levels. The lane is hardened once and placed
four times, the scheduler is hardened once, and the top places both and adds
its own logic.

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Contents
     - Cell estimate
     - Cell limit
     - SRAM macros
     - Signal layers
     - Utilization
   * - ``hbp_lane``
     - ``u_lane0`` to ``u_lane3``
     - ingress and packer, queue table, slot manager, staging, drain,
       return buffer, unpacker
     - 35,000, first 20,000
     - 40,000
     - 8
     - M2 to M6
     - 54%, first 52%
   * - ``hbp_sched``
     - ``u_sched``
     - free address cache, write queues, read lists, bank timers, pick
     - 18,000
     - 36,000
     - 2
     - M2 to M6
     - 54%
   * - ``hbp_slice``
     - top
     - crossbar ``hbp_xbar``, registers ``hbp_regs``, reset synchronizers,
       configuration retiming, spares
     - 16,000 of its own
     - 32,000
     - none
     - M2 to M7
     - set by routing

The first estimate was 114,000 cells in all. Synthesis gives 171,010 cells
before placement, with 34 SRAM macros (see *Outlines*). Utilization is
standard-cell area, taps included, plus macro area over core area, as
OpenROAD reports it. The cell limit is a ceiling against synthesis settings,
not a size target. Each synthesis records its count against the estimate,
and the outlines below follow the measured area. SLVT cells are held to 32%
of the cells at every level.

The lane takes ``BUNDLE_SLOTS`` (32 to 64) as its default value, with no
override at the top. It stays at 64, because the reference model's lane
simulation fails the 64-queue round-robin case with any fewer slots, and the
per-queue state, which sets most of the lane's size, does not depend on it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Function mode ``func``
     - Shift mode ``shift``
     - Registers
   * - ``clk``
     - ``clk``
     - 1,176 ps (850 MHz)
     - 5,000 ps
     - everything except the AXI4-Lite slave
   * - ``axi_clk``
     - ``axi_clk``
     - 2,352 ps, rising edges aligned with ``clk``
     - 5,000 ps
     - the AXI4-Lite slave in ``hbp_regs`` and its reset synchronizer

The chip's clock generator divides ``axi_clk`` from ``clk`` and delivers it
on its own pin, so the AXI4-Lite ports get their clock at the boundary. The
constraints declare it with ``create_clock`` at twice the period and with the
same first edge, and the two clocks are timed as synchronous. Only the top
sees ``axi_clk``. Register values reach the partitions through ``clk``
registers in the top.

.. list-table:: Timing conditions
   :header-rows: 1

   * - Item
     - Value
   * - Setup uncertainty
     - 35 ps, both modes
   * - Hold uncertainty
     - 8 ps, both modes
   * - On-chip variation
     - 5% on cell and net delay (derates 0.95 and 1.05)
   * - SRAM derate
     - 10% on the macros' delays and checks, since each has one typical view
   * - Corners
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), setup and
       hold at each, power and static drop at TT

Every figure that rests on the SRAMs' typical view is an estimate.

Resets and modes
----------------

``rst_n`` resets the ``clk`` domain and ``axi_rst_n`` resets the ``axi_clk``
domain. Both are asynchronous at the pins and active low. Each passes a
two-flop synchronizer (``reset_sync``) in the top, placed beside
``hbp_regs``. The synchronized ``clk`` reset then enters each partition, the
crossbar and the register block, and each registers it once and fans it out
from that flop. Every flop uses a synchronous reset, because no ASAP7 scan
flop has an asynchronous one. Datapath flops that need no reset have none,
and SRAM contents are never cleared.

Each reset alone does the following, as *Fornacite-HBP interfaces* states in
its section *Clocks and resets*.

* ``rst_n`` alone clears all ``clk`` state: open bundles, residues, bundles
  waiting for their write, queued reads, return buffers, the free address
  cache, credits, register values and counters. Traffic in flight is lost.
  The AXI4-Lite slave stays up and holds its three ready outputs low while
  the ``clk`` domain is in reset. A transaction accepted before the reset
  took hold still gets its response.
* ``axi_rst_n`` alone clears only the AXI4-Lite protocol state. A
  transaction in progress ends without a response. Register values,
  counters and traffic are unaffected.

The slice-side logic of the queue manager and of the four controllers
belongs to the ``clk`` reset domain and must be reset with ``rst_n``, so
that no burst, return, credit or completion survives on one side only. While
any logic behind a port is in reset, its ready and valid outputs are low.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Resets
     - Period
   * - ``func``
     - 0
     - 0
     - through the synchronizers
     - 1,176 ps and 2,352 ps
   * - ``shift``
     - 1
     - 1
     - held inactive by ``test_mode``
     - 5,000 ps on both clocks

Memories
--------

Every SRAM is reached through a wrapper. Read data is valid in the cycle
after the read. The single-port macros do a read or a write in a cycle. A
read and a write of one address in the same cycle on the residue file return
the old data.

.. list-table::
   :header-rows: 1

   * - Role
     - Macro
     - Size (um)
     - Per lane
     - Total
     - Wrapper
     - Organization
     - Power (mW)
   * - residue
     - ``fakeregfile_64x64`` (1R1W)
     - 8.36 x 28.0
     - 2
     - 8
     - ``sram_residue``
     - 64 queues, one 64-bit half each
     - 1.2
   * - staging
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - 4
     - 16
     - ``sram_staging``
     - 64 slots of 16 rows over 4 banks
     - 3.0
   * - return buffer
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 2
     - 8
     - ``sram_return``
     - 16 bundles of 8 beats, consecutive beats apart
     - 3.5
   * - free address cache
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     -
     - 1
     - ``sram_sched``
     - 16 lists of 16, one per pseudo-channel and bank group
     - 1.0
   * - read lists
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     -
     - 1
     - ``sram_sched``
     - 4 lists of 64, one per lane
     - 1.0

The sizes come from the macros' LEF files in the ASAP7 platform, and the
powers are the assumptions of the static drop analysis. ``fakeram7_64x256``
and ``fakeregfile_64x64`` use the project's own simulation models.

Pipelines
---------

All cycles below are ``clk`` cycles. A register loaded at the end of cycle
*n* drives its output in cycle *n* + 1.

Ingress and packer
~~~~~~~~~~~~~~~~~~

A lane takes one segment per cycle. The stages are these.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - West input
     - The pins are sampled into the input register.
   * - Skid
     - An accepted segment is stored in one of five entries under its own
       clock gate. ``w_inN_ready`` is registered, and it is raised only with
       room for every segment that can still arrive.
   * - Issue
     - The oldest unissued entry, or a close request, is chosen and the queue
       table (flops) is read, with the commit in flight forwarded.
   * - Table
     - The open and close decision is made, with the state of the operation
       just before taken from forwarding registers when it was on the same
       queue. The bank and row are chosen, the segment is rotated by 0 to 3
       bytes, and the residue read is issued.
   * - Merge
     - The segment is rotated by 0, 4, 8 or 12 bytes, and each byte lane
       takes the residue or the segment. The new residue is written back and
       also kept in a bypass register.
   * - Row
     - A full row goes to its staging bank, or to that bank's write buffer.

The rotate amount comes from flops, so only the final byte select waits for
the residue SRAM. A segment of the same queue in the next cycle takes the
residue from the bypass register, since its read was issued before the write
of the one ahead. When a slot, a write buffer entry or a header entry is
missing, the table stage squashes the operation, the skid rewinds to it and
it is issued again.

Close rule
~~~~~~~~~~

The lane closes bundles as *Fornacite-HBP interfaces* states in its section
*Bundles*. A bundle closes after the segment that takes it above 224 bytes or
to 12 packet ends. A segment holds at most 16 bytes, so every segment fits the
open bundle of its queue, and a segment needs a new slot only when its queue
has no open bundle, or one that a flush or an idle expiry has marked. A
bundle also closes early after a segment that leaves it with at least 168
bytes or nine packet ends, while the lane has fewer than six slots that are
free or closed and waiting for their write, or at least six open, unmarked
bundles that hold 168 bytes or nine ends, and no bundle of the lane has
closed in the last 11 cycles. The table stage decides these closes at append
time, for the bundle that has just taken the segment. Idle, flush and forced
closes come on top.

With 64 queues in round robin, a queue's next segment comes 64 cycles after
the one that closed its bundle, and it needs a slot only then. A closed slot
returns about 24 cycles after its close (rows and header written, notice read
and sent, the scheduler's grant 7 or more cycles after the notice, the drain's
10 cycles), plus 8 cycles for every drain of the lane ahead of it. So no
segment waits for a slot while at most four drains wait ahead of its queue's
close, which holds unless closes bunch. A close of a bundle that the next
segment does not fit would need a new slot in the same cycle and free none
until the drain, and with packets that end in short segments most bundles
would end that way; the close above 224 bytes leaves no such close.

Closes above 224 bytes or at 12 ends take 12 segments or more each, so they
come no faster than one in 12 cycles on average, and they bunch only when
queues fill in phase, as they do from an empty start. Such a group would
close within one round and need a new slot for each of its queues in the
next, while the drains free one slot in 8 cycles. With fewer than 59 queues
in round robin at least six slots stay spare, so spare slots alone never
show the burst coming, and a lane then took 0.88 segments per cycle over 40
queues and 0.70 over 56. The count of open bundles at 168 bytes or nine ends
shows it rounds ahead, since a group in phase reaches either mark together.
The early close takes queues out of such a group one at a time while it
passes from the mark to its full size. The early close's 12 cycles count
from the lane's last close of any kind, so an early close never adds to a
burst. A stream of full 16-byte segments reaches 168 bytes only with its
11th segment (176 bytes), so its bundles keep 11 segments or more. With an
early close at 160 bytes, the slice bench's case of a stopped egress, in
which each lane reads from one pseudo-channel with bank times between its
reads, slows a lane to 837 segments per 1,000 cycles.

Once the closes are spread, about a quarter of the queues of a round-robin
stream stand past the mark at any time, so with more than about 24 queues
the count keeps the early close acting and bundles fill less than the full
240 bytes. In the reference model the fill over any number of queues stays
at or above the fill of the same mix over 64 queues, where spare slots alone
keep the early close acting, so the HBM command rate stays within what 64
queues need. Stopped queues whose open bundles stand past the mark, with
``IDLE_TIMEOUT`` at 0, keep the count up in the same way and lower the fill of
the other queues, not their rate.

The count is taken in three registered steps from the queue table's open
and marked flags, lengths and end counts (a flag per queue, counts of eight
queues, their sum), so the early close acts on the count as it stood three
cycles before, which can include bundles closed in those cycles.

The bank of a row depends on its slot's class, and queues next to each other
in round robin whose bundles each advance one row per turn keep the distance
between their banks. Where that distance is zero they write one bank for as
long as it lasts, and a drain reads that bank every other cycle. Each
segment therefore steers the class of the next new slot to the bank that its
own queue writes next, so that the queue after it in round robin, if it opens
a bundle, writes one bank later (see *Staging and notices*).

The rule and the staging come from the reference model. The mixes below are
64 queues in round robin from an empty start, measured from cycle 3,000 over
30,000 cycles on four seeds, with the scheduler's grant 7 to 14 cycles after
a notice. They give the worst 1,000-cycle window and the mean payload per
bundle.

.. list-table::
   :header-rows: 1

   * - Share of segments that end a packet
     - Last segment, other segments (bytes)
     - Worst window
     - Bytes per bundle
   * - 0%
     - 16
     - 1,000
     - 194
   * - 0%
     - 1 to 16
     - 1,000
     - 186
   * - 5%, 10%, 20%, 30%
     - 1 to 16, 16
     - 996 to 998
     - 213 to 231
   * - 50%
     - 16, 16
     - 1,000
     - 199
   * - 50%
     - 1 to 16, 1 to 16
     - 1,000
     - 157
   * - 75%
     - 16, 1 to 16
     - 994
     - 199
   * - 100%
     - 16
     - 996
     - 191
   * - 100%
     - 1 to 16
     - 998
     - 102

Every mix of ``model/lane_sim.py --mixes`` keeps 994 or more at this grant
delay and 990 or more with 7 to 28 cycles. In random order over 64 queues the
model's lane takes 969 to 989 segments per 1,000 cycles, because a queue can
come back before its last slot has drained. Round robin over any number of
queues from 2 to 64, from an empty start, keeps 993 or more over 10,000
cycles from cycle 3,000, with full 16-byte segments of long packets
(``rr_queues_N``) and with one-segment packets of 1 to 16 bytes
(``rr_ends_N``). Before the count joined the close rule, the RTL took at
least 9,456 segments in any 10,000 cycles over 35 mixes of random order, and
766 in its worst 1,000 cycles; that measurement has not been repeated since.
An early close of the fullest bundle, with
ties going to the lowest queue, gives 460 with 64 queues in round robin,
because during a stall every bundle is equally full and the lowest queue is
the next one in the round robin, so each early close stalls the lane again.

Staging and notices
~~~~~~~~~~~~~~~~~~~

Row *r* of slot *s* lives in bank (*r* + *s*) mod 4 at address 4\ *s* +
*r*/4, so a beat reads two different banks. A new bundle takes the lowest
free slot of a preferred class (*s* mod 4), or of the classes after it. Each
segment in the table stage sets the preferred class to the bank that its
queue writes at its next turn: one after its new slot's class when it opens
a bundle, and otherwise one after the bank of the row that holds its bundle's
last bytes. A queue that opens a bundle then writes one bank after the queue
before it in round robin, and queues that fill in phase write different
banks. Each bank
serves one access a cycle, in this order of priority: a drain read, the
header read for a notice, a ready header, the oldest row in the write buffer,
the new row. A row holds a place in its bank's write buffer from the table
stage until it is written, two cycles or more later, and each bank has five
places.

A closing bundle's header waits in a queue of four until every row ahead of
it in every bank is written. The slot manager then reads the header row back
for its queue and sequence, and sends the notice in the next cycle if it
holds one of its four notice credits. A notice therefore leaves only after
the header and all payload rows are in the staging SRAMs.

Drain and write
~~~~~~~~~~~~~~~

A drain never waits. It has priority over packer writes on the staging
banks.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - *g*
     - The scheduler's grant is at the lane's input, with ``cmd_valid``
       leaving the scheduler in the same cycle
   * - *g* + 1
     - grant register
   * - *g* + 2 to *g* + 9
     - reads of rows 2\ *k* and 2\ *k* + 1 from two banks each cycle
   * - *g* + 3 to *g* + 10
     - bank data through the bank mux into the mux register, next to the
       banks
   * - *g* + 4 to *g* + 11
     - mux register to the edge register at the lane's east side
   * - *g* + 5 to *g* + 12
     - beat at the lane's east pins from the edge register
   * - *g* + 6 to *g* + 13
     - column register in the top
   * - *g* + 7 to *g* + 14
     - beat at the east pin from the port register, ``wlast`` in *g* + 14

The command reaches the east pin in *g* + 2, so each burst starts 5 cycles
after its command. The slot returns to the free list after its last read, in
*g* + 10. The write completion may leave no earlier than *g* + 15. A read
command of the same pseudo-channel is granted at least 18 cycles after a
write grant there, so that the read reaches the pin 6 cycles after ``wlast``.

Scheduler pick
~~~~~~~~~~~~~~

Lanes send a notice for each closed bundle into a four-entry queue per lane.
For each notice the scheduler picks a pseudo-channel and bank group, pops a
free address from the cache and appends the write to that pseudo-channel's
write queue. Read requests wait in one list of 64 per lane, so a lane's
reads are issued in request order and a lane without return credit holds
back only its own list.

The pick has 8 candidates: the head read of each lane and the head write of
each pseudo-channel. A candidate is eligible when its bank timer, tRRD, tFAW,
the write-to-read turnaround, a command credit, the lane's drain or return
credit and the port's data slot all allow it. Eligibility is computed one
cycle ahead into flops, so the loop is eligibility flops, an 8-way pick and
the state update. Those flops do not yet know the previous grant, so every
candidate that shares a pseudo-channel, bank group or lane with it is masked
for one cycle, and every timer counts at least two cycles. At most one
command is granted in a cycle, and its ``cmd_valid`` and drain or read grant
leave the scheduler in the same cycle.

A candidate that another grant on its pseudo-channel has passed while it had
its return buffer or completion entry is urgent, and one urgent candidate at
a time owns the pseudo-channel, which then grants nothing else. Urgent reads
claim in turn over the lanes, by a turn pointer per pseudo-channel that moves
past a lane when its read, claimed in turn, is granted. A read in turn whose
bank is still closed gives way once to an urgent read of an open bank,
because an owner on a closed bank holds the pseudo-channel idle for up to a
bank time. An urgent write claims first when the pseudo-channel's last
grant was a read. The claim reads that alternation from the preference's
next value, before the flop and its reset, because the flop itself takes the
owner's grant a cycle after the claim. A1 rewires only the flop's D pin and
leaves that value, so its claims still alternate after each grant. A claim is taken from
registered state in the cycle after the owner's release, so the pick's grant
does not reach it, and the pseudo-channel is closed to every candidate in
that cycle. After a grant tRRD closes it anyway, but an owner released
without a grant, when the completion entries run out, would otherwise leave
it open to a candidate that is not the new owner.

A write of a lane with an urgent write elsewhere waits, so that the lane's
drain goes to its urgent writes. The lane's write owners take the drain in
turn over the pseudo-channels, by a turn pointer per lane that moves past
the pseudo-channel of each drain grant. It is loaded from the registered
drain grant, outside the pick loop, since the drain stays busy for 8 cycles
after a grant. Without the turn, the owners of the pseudo-channels after the
pointer of the pick's rotation can take every drain, and one owner, with its
pseudo-channel, waits for good.

Per-pseudo-channel write queue counts are kept in flops. Since the command
latency is the same for all commands, the HBM rules that *Fornacite-HBP
interfaces* gives at the pins also hold between grants.

Crossbar
~~~~~~~~

Every east port is registered at the die edge, and one more register sits on
the lane side of the column. A drain beat at a lane's output in cycle *t*
reaches the column register in *t* + 1 and the port pin in *t* + 2. A
command from the scheduler in cycle *g* is at the pin in *g* + 2, and a
``cmd_credit`` pulse at the pin reaches the scheduler two cycles later.

A return beat goes to the lane in its tag. A lane takes one bundle at a
time, so two ports returning to one lane are served in turn. ``e_pcN_rready``
is registered and takes two cycles to stop a port, so each return port has
a second entry beside its port register. The crossbar counts each lane's
return buffer credits (16 after reset, one taken at a bundle's first beat,
one given back with each ``return_release``). In A0 a bundle that arrives for
a lane without credit is dropped.

Return path
~~~~~~~~~~~

Return beats are written to the lane's two 64x256 macros. The buffer index
is the lane's read count modulo 16, assigned at the read grant and carried
in the tag. The unpacker takes buffers strictly in that order, so a lane's
bundles leave in request order even when pseudo-channels return them out of
order. The first beat of the head bundle bypasses the SRAM into the
unpacker. The first segment of a bundle is row 1, so it needs the header's
length but no rotation.

As the first beat of a bundle arrives, the lane notes from its header the
bundle's last beat, and writes only the beats up to it. A bundle of one or
two beats is written to both macros: beat k lies in macro m at row m XOR k
of its buffer's four rows, so each of its beats can be read from either
macro. The beats of a longer bundle alternate between the macros, from a
first macro chosen by the neighbours that have already arrived. If the
buffer before has arrived, the first beat goes to the macro after the one
that the table names for that buffer's last beat. Otherwise, if the buffer
after has arrived, the bundle starts so that its last beat lies in the macro
before the one that the table names for that buffer's first beat. Where
neither counts, the bundle starts in the macro after the last beat that the
table holds for the buffer before. A buffer counts as arrived from its first
beat until its release. The buffer before counts only while the release has
not reached the arriving bundle's buffer, since once released it can take
the bundle of its next use, and the buffer after counts only while the
release does not stand at it, since until then it holds the bundle of its
previous use. The tables note a first macro for every bundle by the same
rule, also for a bundle of one or two beats, whose reads do not follow it.
The arrival marks and both tables, of first macros and of last beats, are
zero after reset.

The unpacker reads each beat of a one- or two-beat bundle from the macro
that its last read did not take, so such reads always alternate with the
read before. Only the first beat of a longer bundle can take the macro of
the read before it. Between two longer bundles this happens only where the
later one arrived first and the earlier one then followed its own buffer
before, and two such boundaries never stand next to each other: a repeat
between buffers b and b + 1 needs b to arrive after both of its neighbours,
and a repeat between b - 1 and b needs b to arrive before b - 1.

A read of the unpacker takes its macro ahead of a return write. A write that
finds its macro taken waits in a holding buffer of three entries, each with
the beat, its macro and its address, and is written in the first cycle in
which the macro is free, the oldest entry for that macro first. A beat of a
one- or two-beat bundle makes one write for each macro, and two entries can
load in one cycle, the write for macro 0 in the lower free entry. In each
cycle, each macro serves as follows.

.. list-table::
   :header-rows: 1

   * - Read of the macro
     - Entries waiting for the macro
     - The macro
     - A write arriving for the macro
   * - yes
     - any
     - reads
     - waits in an entry
   * - no
     - one or more
     - writes the oldest entry
     - waits in an entry
   * - no
     - none
     - writes the arriving beat, if any
     - is written

A read waits a cycle only when the writes of the arriving beat would find
no entry, counting the entries that drain in the same cycle. A search of
the entries over every sequence of arrivals and every order of returns,
with the reads limited by the window and by the rows that each segment
frees, finds no such wait while the unpacker reads one- and two-beat
bundles, whose reads are the ones that can run at one a cycle with no beat
to spare (``model/holding_entries.py``). Where a longer bundle starts on the
macro of the read before it, the search does find a wait. Followed with the
window's timing, one such wait delays a beat that the segment cutter could
need in the next cycle: after a short bundle and two three-beat bundles
that each start on the macro of the read before them, read while a two-beat
bundle arrives. Whether the lane can reach that state, and so lose an egress cycle
with a segment available, is open (*Fornacite-HBP design review*, item
N10). A read of a beat
that still waits in an entry takes the beat from the entry in the next
cycle, since that entry can neither drain nor load while its macro is read.
A buffer is released only once none of its beats waits in an entry, so a
later bundle in the same buffer never meets an old write. Reset empties the
entries.

The unpacker reads the beats that it needs, in buffer order, into a window of
three beats, one read a cycle. It issues a read only when the beat will find
room as it lands, counting the beat that the segment cutter frees in the same
cycle, so no read is wasted. The cutter works on the first two beats of the
window and frees one or, where a bundle ends in the low half of the next
beat, both, and the third takes a read issued while the cutter still needs
them. A bundle held in the buffer follows the one before it with no cycle
lost, also when every segment takes a whole beat, as *Fornacite-HBP
interfaces* states in its section *Egress segments*, as long as no read
waits; where every segment takes a whole beat the window has no beat to
spare.

The read return must give the first segment at the west pin at most 9 cycles
after the first beat at the east pin, without contention. The stages, for the
head bundle with egress not stopped, are these.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
     - Register loaded at the end of the cycle
   * - 0
     - first beat at the east pin
     - return entry beside the port register
   * - 1
     - lane select from the tag, credit check
     - lane-side column register
   * - 2
     - wire into the lane, beat at the lane's input
     - lane east input register
   * - 3
     - first-beat bypass, header decode
     - beat window and bundle position
   * - 4
     - segment cut, rotate in 4-byte steps
     - segment register
   * - 5
     - rotate in byte steps
     - aligned register
   * - 6
     - output or skid select
     - west output register
   * - 7
     - first segment valid at the west pin
     -

The crossbar takes the beat from the east pin to the lane's input in two
cycles, and the lane takes five more from its input to ``out_valid``. The
path takes 7 of the 9 cycles, counted from the cycle in which the first beat
is at the east pin. The two left are kept for a repeater register on the wire from the
column into a lane, or across the lane, should either miss one cycle at SS.

Registers
~~~~~~~~~

``hbp_regs`` is an AXI4-Lite slave with a 12-bit address. Its protocol flops
are on ``axi_clk``, and all register storage, counters and status bits are on
``clk``. A write is accepted in one ``axi_clk`` cycle and applied in the
next, which spans two ``clk`` cycles. A ``clk`` flop and an edge detect
shorten it to a pulse of exactly one ``clk`` cycle, so a write-one-to-clear
acts for one ``clk`` cycle and an event in that cycle wins. A read fetches
the selected ``clk`` register into the ``axi_clk`` read data register.
Events from the partitions are registered once and then counted or set.
Configuration outputs are retimed on ``clk`` before they fan out, and each
partition registers them again at its input.

Partition interfaces
--------------------

Every partition output is driven straight from a flop, and every partition
input is registered before use. Clock and scan ports aside, the one
exception is the lane's ``out_ready``, which the lane's output stage uses
directly to load its output and skid registers, as a valid/ready output
stage must. Between partitions there is no ready. Flows use valid pulses and
credits. Buses for four lanes or ports are flat, with element *n* at bits
[*W*\ *n* +: *W*].

Lane ports
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - ``rst_n`` is the top's synchronized reset, registered once on entry
   * - ``scan_en``
     - in
     - 1
     - test enable of the clock gates and scan enable of the chains
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - four chains, stitched after placement, ``scan_out`` tied low in RTL
   * - ``in_*``
     - in, ``in_ready`` out
     - 142
     - the top pins ``w_inN_*``, ``in_ready`` registered
   * - ``out_*``
     - out, ``out_ready`` in
     - 142
     - the top pins ``w_outN_*``, registered
   * - ``cfg_enable``, ``cfg_flush``, ``cfg_idle_cycles``
     - in
     - 1, 1, 16
     - lane enable, one-cycle flush pulse, idle timeout (0 is off)
   * - ``event_in_segment``, ``event_out_segment``, ``event_forced_close``
     - out
     - 1 each
     - one pulse per event
   * - ``notice_valid``, ``notice_slot``, ``notice_queue``, ``notice_seq``
     - out
     - 1, 6, 6, 8
     - one pulse per closed bundle whose rows are all written
   * - ``notice_credit``
     - in
     - 1
     - one notice entry freed in the scheduler, four credits after reset
   * - ``drain_grant_valid``, ``drain_grant_slot``, ``drain_grant_pc``
     - in
     - 1, 6, 2
     - drain this slot to this pseudo-channel
   * - ``drain_valid``, ``drain_data``, ``drain_last``, ``drain_pc``
     - out
     - 1, 256, 1, 2
     - 8 consecutive beats, the first exactly 5 cycles after the grant is at
       the input, beat *k* = {row 2\ *k* + 1, row 2\ *k*}
   * - ``read_grant_valid``, ``read_grant_queue``
     - in
     - 1, 6
     - a read for this lane was issued into buffer (grant count mod 16)
   * - ``return_valid``, ``return_data``, ``return_last``, ``return_buffer``
     - in
     - 1, 256, 1, 4
     - return beats with the buffer index from the tag
   * - ``return_release``
     - out
     - 1
     - a return buffer was unpacked and is free again

A bundle whose first beat is at the lane's return input in cycle *c*, and
which is the head buffer with egress not stopped, gives its first segment on
``out_valid`` in cycle *c* + 5.

Scheduler ports
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     -
     - 1, 1, 1, 4, 4
     - as for the lane
   * - ``rd_valid``, ``rd_ready``, ``rd_addr``, ``rd_queue``
     - in, out, in, in
     - 4, 4, 92, 24
     - the top pins ``w_rdN_*``, ``rd_ready`` registered
   * - ``free_valid``, ``free_ready``, ``free_addr``
     - in, out, in
     - 1, 1, 23
     - the top pins ``w_free_*``
   * - ``wdone_valid``, ``wdone_ready``, ``wdone_addr``, ``wdone_lane``,
       ``wdone_queue``, ``wdone_seq``
     - out, in, out, out, out, out
     - 1, 1, 23, 2, 6, 8
     - the top pins ``w_wdone_*``
   * - ``notice_valid``, ``notice_slot``, ``notice_queue``, ``notice_seq``
     - in
     - 4, 24, 24, 32
     - from the lanes
   * - ``notice_credit``
     - out
     - 4
     - pulses to the lanes, one four-entry notice queue per lane
   * - ``drain_grant_valid``, ``drain_grant_slot``, ``drain_grant_pc``
     - out
     - 4, 24, 8
     - to the lanes
   * - ``read_grant_valid``, ``read_grant_queue``
     - out
     - 4, 24
     - to the lanes
   * - ``return_release``
     - in
     - 4
     - return credit back, 16 per lane after reset
   * - ``cmd_valid``, ``cmd_write``, ``cmd_addr``, ``cmd_tag``
     - out
     - 4, 4, 84, 24
     - one command per pseudo-channel, to the crossbar's port registers
   * - ``cmd_credit``
     - in
     - 4
     - from the crossbar, four credits per pseudo-channel after reset
   * - ``cfg_enable``
     - in
     - 1
     - ``sched_enable``
   * - ``event_write_done``, ``event_read_command``, ``event_free_empty``
     - out
     - 1 each
     - one pulse per event

Top units
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Contents
   * - ``hbp_xbar``
     - east port registers at the die edge, a second entry beside each
       return port register, one register on the lane side of the column,
       command and credit registers, return credit counters, and the kept
       no-credit detect per lane
   * - ``hbp_regs``
     - AXI4-Lite slave on ``axi_clk`` reset by the synchronized
       ``axi_rst_n``, register storage on ``clk`` reset by the synchronized
       ``rst_n``, the one-cycle write pulse, the kept clear pulse of the four
       reserved status bits, and the configuration retiming
   * - ``reset_sync``
     - two flops per clock, and with ``test_mode`` high the output is held
       inactive

.. list-table:: Timing between the units
   :header-rows: 1

   * - Event
     - Follows
   * - Grant in cycle *g* (``cmd_valid`` with ``drain_grant_valid`` or
       ``read_grant_valid``)
     - command at the east pin in *g* + 2, write beats there in *g* + 7 to
       *g* + 14, completion no earlier than *g* + 15
   * - ``rvalid`` sampled at the east pin in cycle 0
     - ``return_valid`` at the lane's input in cycle 2
   * - Drain beat at the lane's output in cycle *t*
     - ``wvalid`` at the east pin in *t* + 2
   * - ``cmd_credit`` at the east pin
     - at the scheduler 2 cycles later

Floorplan
---------

The slice is a rectangle about 1.4 times as tall as wide. The four lanes are
stacked along the west edge with the scheduler in the middle row, and the
crossbar column runs down the east side.

::

                  north: s_axi_, clocks, resets, scan (over the column)
     +--------------------------------------+------------+
     | u_lane0           258.8 x 97.2       |            |  e_pc0_
     +--------------------------------------+            |
     | u_lane1                              |  hbp_xbar  |  e_pc1_
     +-------------------+------------------+  column    |
     | u_sched           | hbp_regs, resets,|  70.0 wide |
     | 158.0 x 46.7      | config retiming  |            |  e_pc2_
     +-------------------+------------------+            |
     | u_lane2                              |            |
     +--------------------------------------+            |  e_pc3_
     | u_lane3                              |            |
     +--------------------------------------+------------+
   west: w_inN_ and w_outN_ beside lane N, w_rdN_, w_free_, w_wdone_ beside u_sched

     die 334.2 x 467.9 um, channels 5.4 um, west, north and south margins 5.4 um

All partitions are placed R0. Lane and scheduler pins face west, towards
the queue manager, and east, towards the column, so all the top's wiring
runs in the column, the channels and on M7 over the partitions.

Outlines
~~~~~~~~

Each outline follows from its utilization target. Until synthesis gives the
real figures, the standard-cell area rests on the cell estimates, with
0.15 um\ :sup:`2` a cell on average and one cell in four a flop. The scan
swap adds 0.073 um\ :sup:`2` to each flop (SDFHx1 for DFFHQNx1), spares take
2.5% of the cell area, and taps stand every 25 um along each row and at both
ends of each row and macro. The flow's outline script repeats this
arithmetic on the synthesized netlist, so the outlines move with the measured
area. The lane's outline was locked at 52%. The return buffer's holding
entries and the slot steering then added 2.7% to its cell area, so its flow
runs at 54%, which keeps the lane and the slice inside their locked areas.

The lane's height is fixed by its tallest column, the two return buffers
stacked to 93.6 um. With a row of 0.27 um and room for a row and a halo
above and below, the core is 356 rows, or 96.12 um.

.. list-table:: Lane outline
   :header-rows: 1

   * - Item
     - Arithmetic
     - Area (um\ :sup:`2`)
   * - Standard cells
     - 20,000 x 0.15
     - 3,000
   * - Scan growth
     - 5,000 flops x 0.073
     - 365
   * - Spares
     - 2.5% of 3,365
     - 84
   * - Taps
     - 356 rows and 8 macros
     - 233
   * - Macros
     - 4 x 16.72 x 84.0 + 2 x 8.36 x 28.0 + 2 x 33.25 x 46.8
     - 9,198
   * - Core at 52%
     - 12,880 / 0.52, rounded to whole sites
     - 24,774
   * - Core width
     - 24,774 / 96.12
     - 257.7 um
   * - Die
     - core plus 0.54 um on each side
     - 258.8 x 97.2 um

The scheduler takes its height from the middle row (below) and its width
from its utilization target.

.. list-table:: Scheduler outline
   :header-rows: 1

   * - Item
     - Arithmetic
     - Area (um\ :sup:`2`)
   * - Standard cells
     - 18,000 x 0.15
     - 2,700
   * - Scan growth
     - 4,500 flops x 0.073
     - 328
   * - Spares
     - 2.5% of 3,028
     - 76
   * - Taps
     - 169 rows and 2 macros
     - 59
   * - Macros
     - 2 x 8.36 x 42.0
     - 702
   * - Core at 54%
     - 3,865 / 0.54
     - 7,158
   * - Core
     - 169 rows, 45.63 um high
     - 156.9 x 45.6 um
   * - Die
     - core plus 0.54 um on each side
     - 158.0 x 46.7 um

The die's width is the west margin, a lane and the column, and its height is
1.4 times that. The height left after four lanes, four channels and the north
and south margins is the middle row.

.. list-table:: Die
   :header-rows: 1

   * - Item
     - Arithmetic
     - Size (um)
   * - Width
     - 5.4 + 258.8 + 70.0
     - 334.2
   * - Height
     - 1.4 x 334.2
     - 467.9
   * - Middle row
     - 467.9 - 4 x 97.2 - 4 x 5.4 - 2 x 5.4
     - 46.7
   * - Register region
     - 258.8 - 158.0, beside the scheduler
     - 100.9 x 46.7

Channels are 5.4 um, within the 12 um that the requirements allow. No signal
crosses between partitions outside the column, so the channels carry only the
top's rails, spare clusters and the partitions' spacing. If the measured
areas make the middle row taller than the scheduler's pins need, the
channels widen first, up to 12 um. The west margin holds the top's port
buffers for the west pins.

.. list-table:: Estimated and measured sizes
   :header-rows: 1

   * - Figure
     - Estimate
     - Measured
   * - Lane cells
     - 20,000, corrected to about 35,000
     - 34,700 at synthesis
   * - Lane core
     - 257.7 x 96.12 um (356 rows)
     - 309.20 x 109.08 um (404 rows) at 52.0%, from the flow's outline
   * - Lane die
     - 258.8 x 97.2 um
     - 310.28 x 110.16 um
   * - Scheduler cells
     - 18,000
     - 11,412 at synthesis
   * - Scheduler core
     - 156.9 x 45.6 um (169 rows)
     - 97.09 x 55.08 um (204 rows) at 54.0%, from the flow's outline
   * - Scheduler die
     - 158.0 x 46.7 um
     - 98.17 x 56.16 um
   * - Top cells of its own
     - 16,000
     - 20,798 at synthesis
   * - Slice die
     - 334.2 x 467.9 um
     - 400.03 x 559.44 um (aspect 1.40), from the slice's plan script

The cell counts come from the synthesis of every level at full size. The lane
is 74% over its first estimate. Its queue table holds 7,800 registers, 5,632
of them in the packet-end lists, and every register costs an inverter because
the kit's scan flop has only an inverted output. ``BUNDLE_SLOTS`` cannot
reduce it (see *Levels*), so the planned lane size is corrected to about
35,000 cells, under its limit of 40,000.

The flow's outline script sets the built sizes from the synthesized netlists,
so the drawing and the outline tables above show the first estimate only.
The scheduler stands 204 rows (55.08 um) high, its list macros' 42.0 um plus
the halos and a spare row. The slice's plan script stacks the four lanes and
the scheduler with channels of 10.8 um and the 70.0 um column, which comes to
400.03 x 559.44 um. The strip between the west edge and the partitions is
8.64 um wide, so that about 6 um of rows beside every partition hold the hold
buffers of its west outputs (``runs/hbp_slice-route.rst``), and the north
margin of 15.12 um keeps the aspect at 1.40. The outlines do not depend on the SRAMs' timing, but every
slack figure from placement rests on their typical view and is an estimate.
The outline is fixed at RTL freeze.

Lane floorplan
~~~~~~~~~~~~~~

Inside a lane, data flows west to east for writes and east to west for
returns. Every macro has its pins on one edge (M4), which faces the logic
that uses it. The macros stand in columns, centred on the core's height.

.. list-table::
   :header-rows: 1

   * - Column, west to east
     - Width (um)
     - Orientation
     - Contents
   * - West strip
     - 20 and 5/11 of the slack
     - 
     - input register, skid, queue table, packer
   * - Residue files, stacked
     - 8.36
     - R0, pins west
     - two 64x64 halves
   * - Gap
     - 4
     -
     - backs of two columns
   * - Staging bank 0
     - 16.72
     - MY, pins east
     -
   * - Channel
     - 10 and 1/11 of the slack
     -
     - write buffers and bank mux of banks 0 and 1
   * - Staging bank 1
     - 16.72
     - R0, pins west
     -
   * - Gap
     - 4
     -
     -
   * - Staging bank 2
     - 16.72
     - MY, pins east
     -
   * - Channel
     - 10 and 1/11 of the slack
     -
     - write buffers and bank mux of banks 2 and 3
   * - Staging bank 3
     - 16.72
     - R0, pins west
     -
   * - Gap
     - 4
     -
     -
   * - Return buffers, stacked
     - 33.25
     - MY, pins east
     - even and odd beats
   * - East strip
     - 20 and 4/11 of the slack
     -
     - drain registers, return input register, unpacker

The macro columns and fixed gaps need 180.5 um, which leaves 77.2 um of slack
in a 257.7 um core. At the estimate, the west strip is 55.1 um, each staging
channel 17.0 um and the east strip 48.1 um. The staging banks stand in
mirrored pairs around a shared channel, so the data pins of all four banks
lie in two channels about 55 um apart. The bank mux and its register sit
between them, which keeps the staging read, one of the lane's critical
paths, short.

Scheduler floorplan
~~~~~~~~~~~~~~~~~~~

The two 256x32 macros stand side by side about a third of the way in from the
west edge, pins facing east (MY) towards the list heads and the pick. The
west strip holds the input registers of ``w_rdN_``, ``w_free_`` and
``w_wdone_``. The pick, its timers and the grant registers sit east of the
macros, close to the east pins that the grants leave by. One 42.0 um macro
fits the 45.63 um core with 1.8 um to spare above and below.

Crossbar column
~~~~~~~~~~~~~~~

The column is sized by its vertical tracks. Lanes 0 and 1 and ports 0 and 1
lie above the die's middle, and lanes 2 and 3 and ports 2 and 3 below it, so in
the worst case every lane's drain and return data cross the middle of the
column. That is 1,024 bits of write data and 1,024 bits of read data, about
400 control bits beside them (grants, notices, commands, credits,
configuration, events, resets and scan), about 2,450 wires in all.

The top's cells in the column are sparse, about 2,400 um\ :sup:`2` of
cells in 32,800 um\ :sup:`2`, so most of M3 stays free for routing.

.. list-table::
   :header-rows: 1

   * - Layer
     - Pitch (um)
     - Tracks per um
     - Share for through wires
     - Usable tracks per um
   * - M3
     - 0.036
     - 27.8
     - 80%, the rest for pin access
     - 22.2
   * - M5
     - 0.048
     - 20.8
     - 90%, the rest for straps
     - 18.8
   * - M7
     - 0.064
     - 15.6
     - 90%, the rest for straps
     - 14.1
   * - Total
     -
     -
     -
     - 55.0

At a fill of 70%, 2,450 wires need 2,450 / (0.70 x 55.0) = 63.6 um. The
column is 70.0 um, which fills it to 64% at its middle. M7 over the eastern
part of the lanes is free to the top as well. Congestion is judged at global
routing before the width is changed, as *How to Close Timing at 7nm: 5
Lessons Every Physical Design Team Should Know*, Lesson 4, advises.

Pins
~~~~

Pins stand on every other track of one layer, a horizontal layer on the west
and east edges and a vertical one on the north edge. The pitches come from the
ASAP7 technology LEF.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Span (um)
     - Layer, pitch
     - Slots
     - Use
   * - Slice west, beside each lane
     - 284
     - 97.2
     - M4, 0.048
     - 1,012
     - 28%
   * - Slice west, beside the scheduler
     - 190
     - 46.7
     - M4, 0.048
     - 486
     - 39%
   * - Slice east, each port
     - 553
     - 114.3
     - M4, 0.048
     - 1,190
     - 46%
   * - Slice north, over the column
     - 162
     - 70.0
     - M5, 0.048
     - 729
     - 22%
   * - Lane west
     - 284
     - 96.1
     - M4, 0.048
     - 1,001
     - 28%
   * - Lane east
     - 593
     - 96.1
     - M4, 0.048
     - 1,001
     - 59%
   * - Scheduler west
     - 190
     - 45.6
     - M4, 0.048
     - 475
     - 40%
   * - Scheduler east
     - 291
     - 45.6
     - M4, 0.048
     - 475
     - 61%

The slice has 1,326 west pins, 2,212 east pins and 162 north pins. The east
edge is split into four spans, ``e_pc0_`` in the north to ``e_pc3_`` in the
south. On the lane, the segment outputs fill the lower half of the west edge
and the segment inputs the upper half. The lane's east edge carries the
clock, reset, scan and configuration pins in its middle, where the column's
clock spine passes. The scheduler's east pins are the tightest. At two
tracks each they need 28 um of edge, so the middle row must stay above about
32 um.

Timing budgets
--------------

Port budgets count from the mean clock arrival at the port registers.
Drivers are BUFx2_ASAP7_75t_R and loads are 4 fF. Earliest arrivals are taken
as 0, so each level repairs hold at its own pins.

.. list-table:: Top ports
   :header-rows: 1

   * - Ports
     - Clock
     - External delay (ps)
     - Left inside the slice (ps)
   * - ``w_*``
     - ``clk``
     - 470
     - 706, less 35 of uncertainty
   * - ``e_*``
     - ``clk``
     - 590
     - 586, less 35 of uncertainty
   * - ``s_axi_*``
     - ``axi_clk``
     - 1,060
     - 1,292, less 35 of uncertainty
   * - ``scan_in``, ``scan_out``
     - ``clk``, and ``axi_clk`` for chain 24
     - 470 in ``func``, 2,000 in ``shift``
     -
   * - ``rst_n``, ``axi_rst_n``
     - none
     - at most 1,176 to the synchronizer's first stage, no hold check
     -

The east and AXI4-Lite ports end at registers in the top, so no partition
port carries their budgets. Each west pin meets a buffer of the top beside
it, which drives the lane or scheduler pin a few microns inside the die.

Every port between partitions and the top is registered on both sides. The
period is then shared three ways. Each side keeps 412 ps (35%) from its
register to the pin, or from the pin to its register, and the top's wire
between them gets the remaining 352 ps. The constraints give each partition
port an external delay of 1,176 - 412 = 764 ps. The longest such wire, from
the scheduler's east edge to the far corner of lane 0 or lane 3, is about
330 um in this floorplan. The constraints allow for 500 um, which costs about
200 ps at SS when repeated on M6 and M7. Each side's check also subtracts the
35 ps uncertainty, so flat timing has that much in hand.

.. list-table:: Partition ports
   :header-rows: 1

   * - Ports
     - Other end
     - External delay (ps)
     - Left inside the partition (ps)
   * - Lane ``in_*``, ``out_*``, scheduler ``rd_*``, ``free_*``, ``wdone_*``
     - the slice's west pins
     - 500, the top's 470 plus 30 for its port buffer and wire
     - 676, less 35 of uncertainty
   * - Every other port, ``rst_n`` included
     - the other partitions, the column and the register block
     - 764
     - 412, less 35 of uncertainty
   * - ``scan_in``, ``scan_out`` in ``func``
     - the slice's north pins, down the column
     - 764
     - 412
   * - ``scan_in``, ``scan_out`` in ``shift``
     - the slice's north pins, down the column
     - 2,500, the top's 2,000 plus 500 for its wire
     - 2,500 of the 5,000 ps period

The top's own paths are longer. From a lane-side column register through the
port mux to the farthest port register is about 420 um, in a full cycle.

Clock trees
-----------

Both clocks enter on the north edge over the column, and ``clk`` runs down
the column as a spine. Each partition builds its own tree from its ``clk``
pin in the middle of its east edge. Its timing view carries the insertion
delay to its port registers, and the top balances its own leaves against
those delays, so that both ends of each partition port see the same mean
arrival. The ``axi_clk`` tree feeds only the AXI4-Lite slave and its
synchronizer, and it is balanced to the ``clk`` leaves of ``hbp_regs``,
because paths cross between the two clocks there in both directions.

In the routed slice (``route-slice-9``) the top's registers end 515 to
577 ps after ``clk`` at SS (mean 565 ps) and 330 to 365 ps after it at FF
(mean 358 ps), and the registers on port paths stand within 10.8 ps of the
mean at every corner (``make clocks-hbp_slice``). The lanes' registers lie
about 340 ps behind their pin at SS and the scheduler's about 170 ps. The
partitions and the top agree within about 20 ps at SS, but at FF the
partitions' registers run 60 to 90 ps ahead of the top's, because more of
the top's insertion delay is wire, which changes less between corners than
the cells; hold repair at FF pays for the difference on the partitions'
outputs. ``axi_clk`` reaches its registers through a chain of 31 buffers
beside its pin, which brings them to 569 ps at SS and 324 ps at FF, within
35 ps of the ``clk`` registers at both corners.

After detailed routing each level repairs timing once more on its extracted
wires: the lane keeps 12 ps of hold at FF, the slice 5 ps of setup and hold.
Inside the slice, with the top's tree driving the lane's clock pin, hold on
the lane's scan hops reads about 5 ps worse than in the lane alone, and
sign-off's extraction reads about 4 ps worse than the router's, so the lane
needs the larger margin.

Power grid and static drop
--------------------------

Partitions have M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch, and
their supply pins on M6, each pin a stripe across the partition's width. The
SRAMs' M4 supply pins are reached from the M5 straps that cross them. The
lane's M5 straps stand at 2.7 um, since a residue register file, 8.36 um
wide, is otherwise crossed by one strap of each supply where its column
falls, and its drop alone reached 1.3%. The top
adds M7, M8 and M9 straps over the whole die and joins the partitions from
M7. The top is fed at assumed bump positions on M9, not along whole straps.

The drop analysis ties every pin shape of a partition to one terminal, which
takes the partition's whole current, and joins each shape to it at the
shape's centre. A lane's 79 mA therefore enters the top along the vertical
line through the middle of its pin stripes, which the four lanes share, and
the scheduler's current along a line of its own. The power grid script finds
both lines from the partitions' supply pins and builds the top's grid around
them: a band of M7 straps on each line, and a bump column on the lanes' line.

.. list-table::
   :header-rows: 1

   * - Layer
     - Top straps
   * - M7
     - 0.544 um straps in pairs, one of each rail, every 10.8 um, with
       the pairs 5.4 um either side of the lanes' centre line. A band on
       each partition's centre line holds 0.544 um straps of the two rails
       in turn, 0.616 um apart (12 on the lanes' line, 8 on the
       scheduler's). Vias join the partitions' M6 pins wherever M7 crosses
       them.
   * - M8
     - 2.0 um, the rails in turn 1.0 um apart, so 6 um for each rail
   * - M9
     - three 2.0 um straps on each bump column, VSS on the column and VDD
       4.1 um either side

Bump columns stand 50 um apart, one of them on the lanes' centre line. Up
each column, VDD bumps stand at 25 um and VSS bumps at 50 um plus multiples
of 50 um, so that both rails feed every column. Each bump is taken as a 10 um pad that feeds its own rail's straps
under it at three heights, 4 um apart. M8 and M9 carry no signals, so their
straps are as wide as the rules allow (2.0 um), at the 1.0 um that the rule
deck asks between long wide straps. The grid generator drops an M9 strap that
stands 4 um or less from another, which leaves room for three straps under a
pad. The top routes signals on M7 across the partitions in only a few places,
none near a partition's centre line.

The static drop is at most 2% per rail, and the levels' drops add, so the
limit is shared out between them. The drop analysis runs at TT (0.70 V), where
1% is 7 mV.

.. list-table::
   :header-rows: 1

   * - Level
     - Fed at
     - Load
     - Limit
   * - ``hbp_lane``
     - its M6 supply pins
     - its own cells and 8 macros, 21.4 mW of macros
     - 1.0%
   * - ``hbp_sched``
     - its M6 supply pins
     - its own cells and 2 macros, 2.0 mW of macros
     - 1.0%
   * - ``hbp_slice``
     - bump positions on M9
     - its own cells plus each partition's full power at its M6 pins
     - 1.0%
   * - Any path from bump to cell
     -
     -
     - 2.0%

The top's run loads every partition with that partition's full power from
its own sign-off run, and fails if a value is missing. ``make ir-top`` solves
the top's M6 to M9 grid in the same way as the sign-off, with the kit's
resistances and each partition's current on a terminal tied to the centre of
every pin shape, and splits the worst drop by layer. The target check adds
each partition's own drop to the top's along each path. The slice's macros
alone draw 4 x 21.4 + 2.0 = 87.6 mW.

Scan
----

Every flop is a mux-D scan flop. Synthesis maps every flop to a plain
DFFHQN, the flow swaps each for its scan twin (SDFH) after the floorplan,
and stitches the chains by location after the first global placement. Chains
never mix clocks, and none ends on a synchronizer's first stage or on a flop
that drives a port. SDFHx1 has only an inverted output, so the data is
inverted at every stage of a chain.

.. list-table::
   :header-rows: 1

   * - Chains (``scan_in`` and ``scan_out`` bits)
     - Level
     - Clock
   * - 0 to 3
     - ``u_lane0``
     - ``clk``
   * - 4 to 7
     - ``u_lane1``
     - ``clk``
   * - 8 to 11
     - ``u_lane2``
     - ``clk``
   * - 12 to 15
     - ``u_lane3``
     - ``clk``
   * - 16 to 19
     - ``u_sched``
     - ``clk``
   * - 20 to 23
     - top
     - ``clk``
   * - 24
     - top
     - ``axi_clk``

Within a level, the flops of each clock are cut into bands of equal count by
height, one chain a band. The lanes share one layout, so all four carry the
same chains.

Clock gating
------------

Clock gates use the ``clock_gate`` wrapper around ICGx1, with ``scan_en`` on
its test enable, so every gate is open in shift. Only the RTL instantiates
gates, and synthesis adds none. They stand on wide registers that load
rarely: the skid entries, the staging write buffer and header entries, the
queue table's per-queue state and end lists, the return buffer's holding
entries, and the unpacker's window, segment, aligned, output and skid
registers. Spare flops and the scheduler's preference flops are never gated.

In shift mode the layout flow's timer sees no clock edge through a gate
whose test enable is held high, so it leaves the gated registers untimed
there. Sign-off times them.

Spare cells
-----------

Spares take at least 2% of the standard-cell area at every level, flops
included, and every cell lies within 25 um of a spare flop and of each spare
gate type. A cluster holds one scan flop on the nearest ``clk`` leaf,
stitched into a chain, and one each of TIELO, INV, NAND2, NOR2, AOI22,
OAI22, AO22 and XOR2, with their inputs tied low through M2 or above. The kit
has no mux cell, so AO22 stands for one. A cluster is 4.54 um wide and
1.22 um\ :sup:`2` in area.

Clusters stand on a square grid of at most 22 um. A point inside a grid
square is at most 22 / 1.414 = 15.6 um from the nearest cluster centre, and a
cluster's members lie within 2.3 um of its centre, so no cell is farther than
17.8 um from any spare type. The 7 um left to the 25 um limit covers grid
points that move off a macro to the nearest free row. Further clusters follow
the free edges of macros. The placing script tightens the grid below 22 um
until the spares reach 2.5% of the cell area.

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters at the estimate
     - Grid
     - Set by
   * - ``hbp_lane``
     - 69
     - about 19 um
     - area share
   * - ``hbp_sched``
     - 62
     - about 11 um
     - area share
   * - ``hbp_slice``
     - about 100
     - 22 um
     - coverage of 48,400 um\ :sup:`2` outside the partitions

A script measures every placed cell's distance to the nearest spare flop and
to each gate type on every level.

Provisions for the A1 stepping
------------------------------

A1 uses only spare cells placed in A0. No cell is added, moved or resized,
and every layer through M1 stays as in A0, so the changes are made in metal,
the kind of ECO that *Physical Aware Timing ECO for Faster Timing
Convergence: 16nm FinFET*, Section III, describes. A0 carries these
provisions.

.. list-table::
   :header-rows: 1

   * - Provision
     - In A0
     - Used in A1
   * - Preference flop of each pseudo-channel
     - Read by the pick and loaded outside the loop, with the opposite of the
       kind just granted on its pseudo-channel. While the preference is read
       and a waiting read is held back only by the write-to-read
       turnaround, writes of that pseudo-channel are blocked.
     - Only its D input is rewired to a compare of the write queue count
       against three, taken from spare gates beside the count flops and gated
       in by a spare AO22 within 10 um. The pick loop gains no gate, and the
       rule follows the count with one cycle of lag.
   * - Write queue count flops
     - beside the preference flop, and the preference D path keeps at least
       250 ps of setup slack at SS
     - inputs of the compare
   * - Clock leaves
     - Spare flops and the four preference flops sit on ungated ``clk``
       leaves and are excluded from clock-gate insertion.
     - one-cycle ``clk`` events reach them
   * - Status clear pulse
     - The write-one-to-clear is shortened to one ``clk`` cycle, and that
       pulse is kept for the four reserved bits of ``STATUS``. It is also
       high while ``rst_n`` holds the registers in reset.
     - clears the sticky bits, with a set winning, and resets them
   * - No-credit detect
     - kept as a net in the crossbar, one per lane
     - sets the sticky bits
   * - Spare flops near ``hbp_regs``
     - on ``clk``, stitched into chains
     - the four sticky bits
   * - ``STATUS`` read select and low read data
     - kept as nets in ``hbp_regs``: the select is high while ``STATUS`` is
       the read address, and bits 3:0 of the read data pass through a kept
       net on their way to the AXI4-Lite read data register
     - gates the sticky bits into bits 3:0 of the read data, between the
       kept net and the register
   * - Scheduler's kept nets
     - The count flops' inverted outputs (``count_low``) and the preference
       flops' D inputs (``prefer_write_load``, which carries the reset) are
       kept under the RTL's names.
     - the compare's inputs and the preference's A0 term, which the A1
       sign-off's frozen check lists by name
   * - Kept nets in the layout
     - The slice's floorplan hook marks each kept net and its driver
       dont_touch, since the floorplan step removes logic whose output
       nothing reads.
     - the nets that the ECO taps are where the RTL names them
   * - Spare inputs
     - tied to the cluster's tie cell through M2 or above, as
       ``make spare-ties-LEVEL`` checks on the routed layouts
     - untying them changes nothing through M1

The A0 sign-off reports the preference D path's slack, and the A1 sign-off
shows the pick loop unchanged.

Protocol models
---------------

Two Murphi models check the protocols, and ``make model`` runs both. Each
model also carries broken variants, and ``make model`` expects each of them
to fail with its own error, so a model that stops finding faults fails the
run.

.. list-table::
   :header-rows: 1

   * - Run
     - Size
     - States
     - Time
     - Result
   * - Message model, one address on each port
     - 2 lanes, 2 ports, 2 slots and 2 return buffers per lane, 2 beats
     - 4.0 M
     - 144 s
     - no error, liveness holds
   * - Message model, both addresses on port 0
     - as above
     - 2.7 M
     - 88 s
     - no error, liveness holds
   * - Pick model, safety
     - 2 lanes, 2 pseudo-channels, 2 bank groups of one bank, scaled timers,
       first urgent candidate claims
     - 5.5 M
     - about 6 minutes on three threads
     - no error
   * - Pick model, three lanes
     - 3 lanes on one pseudo-channel, 2 bank groups, turn claim, wait bound
     - 4.4 M
     - about 2.5 minutes on three threads
     - no error, the longest wait 40 cycles against a bound of 65
   * - Pick model, safety with the turn claim (``make pick-slow``)
     - as the safety run, turn claim, claim's closed cycle and kind
     - 20.0 M
     - 34 minutes on three threads of a loaded machine
     - no error

Message model
~~~~~~~~~~~~~

``model/messages.m`` models the messages between the lanes, the scheduler,
the crossbar, the controllers and the queue manager. It checks that no
message arrives in a state that does not expect it, that every slot is owned
once, that each bundle's data belongs to the command and read it answers,
that a lane's egress keeps request order, that every credit is conserved, and
that the slice can always return to rest. The return ports are modelled
cycle by cycle, and the rest only in order. It leaves out HBM timing and the
pick (any eligible candidate may be granted), the packer's close rules,
staging, flush, idle close, resets and the completion limit, and it runs at
1 notice credit, 2 command credits and 2 addresses. Three addresses did not
finish in 300 s.

Six broken variants each fail as expected. Each is also set up at the pins
by a named case of the bench: C1 and C3 in ``+test=returns``, C2 and C4 to
C6 in ``+test=protocol``, and the seven pick faults below as cases P1 to P7
of ``+test=pick``, at the model's size of two lanes per pseudo-channel. Each
run prints a line per case with its figures. Cases P8 and P9 of the same
run came later, against mutants that the sign-off's draw left alive. In P8
a read that reaches its head after a write on a pseudo-channel must go
before the next write there while another lane drains elsewhere. In P9 a
read that was waiting when another lane's read was granted must go before
that lane's next read on the same pseudo-channel, which is the fair pick
that the wait bound assumes. P9 judges the reads that *Fornacite-HBP
interfaces* makes eligible in its pick rules: a wait that began before the
previous read and 15 cycles or more before the next one, a bank free for 24
cycles and fewer than 12 return buffers in use. Case P10 came later still,
on each pseudo-channel after a reset. Slow reads of lane 0 hold every
command credit while lanes 1 and 2 ask for reads of one bank and lane 3 for
a read of another. The next credit goes to lane 1, whose read closes lane
2's bank, so lane 3's read must go before lane 2's, whichever of the two is
in turn. With ``+pick_lanes=4`` the run takes cases P1, P6 and P7 with two
lanes and then again with four.

* C1, no skid entry at a return port: two ports start returns to one lane
  together, and a beat is lost.
* C2, ``rready`` through one more register stage: the same case loses a beat
  even with one skid entry.
* C3, unpacking in arrival order: a later read returns first from a faster
  port, and egress leaves request order.
* C4, the scheduler counts a release before the crossbar: a read granted
  into the freed buffer returns while the crossbar has no credit, and the
  bundle is dropped.
* C5, the queue manager gives an address back when it requests the read: a
  new write to that address overtakes the read, and the lane sends the wrong
  bundle.
* C6, a second write on a port before the first burst has left it: write data
  meets the wrong command.

The model fixed these decisions.

* ``rready`` of a return port is registered from the port register's own
  state, high only if the register is empty or forwarded in this cycle, so
  one skid entry suffices (C1, C2).
* A lane takes one return bundle at a time, and buffers are unpacked strictly
  in buffer order (C3).
* The crossbar counts a release no later than the scheduler (C4). In the RTL
  the release reaches both within two cycles, well before a read granted on it
  can return.
* The queue manager may give an address back only after the last segment of
  its read has left ``w_outN_`` (C5). *Fornacite-HBP interfaces* states this
  in its section *Free addresses*.
* A write waits for the previous burst of its port to leave (C6).
* A read grant reserves its return buffer before any beat can arrive, a notice
  credit returns when the scheduler gives the notice an address, and a
  command credit returns when the controller frees the slot.

Pick model
~~~~~~~~~~

``model/pick.m`` models the scheduler's pick one cycle per step: the
eligibility flops, the grant mask, the read and write alternation, the
preference flops, the timers, credits and the completion queue, and the
urgency guard. It checks tRRD, tFAW, the bank time, the write-to-read
turnaround, the port's data slot, the lane's drain, every credit, the
completion queue and the alternation at each grant, and it bounds every wait.
The timers are scaled, keeping their order and the two-cycle minimum.

.. list-table::
   :header-rows: 1

   * - Rule
     - Design
     - Model
   * - tRRD
     - 4
     - 2
   * - tFAW
     - 5 commands in 32
     - 3 commands in 5
   * - Same bank
     - 24
     - 5
   * - Write-to-read, between grants
     - 18
     - 4
   * - Port write data slot, lane drain
     - 8
     - 3
   * - Command credits
     - 4
     - 2, back 3 cycles after the grant
   * - Return credits, completion queue
     - 16, 8
     - 1, 1

It leaves out four lanes on one pseudo-channel, a lane whose egress stops,
the free address cache, notices and write queue assignment, the rule that
holds back a write whose lane has an urgent write on another pseudo-channel
and the lane's drain turn that goes with it, and the A1 preference. Its wait
bound holds at the model's scale only.

The claim among urgent candidates is a switch. The safety run, with two lanes
on each of two pseudo-channels, lets the first urgent candidate claim at
once: the rules it checks hold whatever candidate owns a pseudo-channel, and
the turn claim of the RTL takes the run to 20.0 M states and 34 minutes on
three threads, so that run is in ``make pick-slow``, where it passes. The
three-lane run has one pseudo-channel, the turn claim and the wait watch,
without the rule monitors, tFAW and credit stalls, which the safety run
checks. Its tRRD is 3 cycles, which keeps the pseudo-channel closed while a
claim is taken, as the design's 4 cycles do. It checks the bound of
*Fornacite-HBP interfaces*, section *Read wait bound*, at the model's scale,
(4 x 3 + 1) bank times of 5 cycles, and the longest wait it finds is 40
cycles. With the first urgent candidate claiming, it fails as expected:
lanes 0 and 1 take turns and lane 2 is never granted, which is case P1 of
``+test=pick +pick_lanes=4``. Four lanes on one pseudo-channel had not
finished after 10 minutes at 17 M states. A longer liveness run and the two
runs of the urgency guard take longer than ``make model`` allows and run
with ``make pick-slow``, with the first urgent candidate claiming.

The model found these faults.

* Without the grant mask, a new head is granted from eligibility computed
  for the old one, which breaks tRRD.
* Without a mask on a full completion queue, writes of two pseudo-channels
  are granted in consecutive cycles and the queue overflows.
* A preference that toggles at every grant gives a pseudo-channel two writes
  in a row while a read waits.
* One rotation over all 8 candidates starves a read of a second lane.
* Masking the previous grant's lane for both kinds starves a read.
* Writes that keep reloading a bank starve a read of that bank, because the
  alternation is fair between kinds, not between requests. A request passed
  by enough grants on its pseudo-channel therefore becomes urgent.
* When every contender is urgent, blocking only those that are not urgent
  does not help. One urgent candidate owns its pseudo-channel until it is
  granted, and no other candidate of that pseudo-channel is eligible
  meanwhile.
* With three lanes on one pseudo-channel, letting the first urgent candidate
  own it starves the third lane, because the two others become urgent again
  before each release. Urgent reads therefore claim in turn.

So the grant mask covers the previous grant's pseudo-channel, and its lane
only for the same kind. A full completion queue masks every write. The pick
has two levels: a lane pointer per pseudo-channel orders the reads, the
alternation picks the kind, and a pointer rotates over the pseudo-channels.
The preference flop is loaded from the registered grant in every cycle.

When a pseudo-channel's last grant was a read, an urgent write claims it
before urgent reads, because a unit test showed a stream of reads from
several lanes holding a write back for 4,000 cycles. The model has this rule
with the turn claim only. Two switches set the claim as the RTL takes it:
``CLAIM_CLOSE`` closes a pseudo-channel to every candidate in the cycle of
its claim, and ``CLAIM_NEXT`` takes the write's claim from the preference's
next value, not from the preference flop. With both set, the owner check
covers every cycle of an ownership, and a claim in the cycle after a read
grant must go to an urgent write. Both checks need the turn claim and the
rule monitors, so they pass in the safety run with the turn claim, and the
runs ``no_claim_close`` and ``claim_lag`` of ``make model`` clear each switch
and fail within seconds.

RTL freeze
----------

The RTL is frozen at commit ``fbfc805``. Its last changes, each with the
report that asked for it, are in ``runs/rtl-changes.rst``: the reset
synchronizer holds the reset inactive in scan test instead of bypassing its
stages, and the lane's idle tick restarts when the timeout is cleared or
shortened. From here an RTL change needs a reason from a report, a review or
a failing test. The review's V2, the starvation of a third lane's urgent
reads on one pseudo-channel, was such a reason, and so were items T1 to
T3 of the turn claim's review. Both changes in ``runs/rtl-changes.rst``
widen the scheduler. The outline is fixed at 400.03 x 559.44 um for the
slice and 310.28 x 110.16 um for the lane. The scheduler's was
96.93 x 56.16 um, 98.17 x 56.16 um with the turn claim, and is
98.33 x 56.16 um with the drain turn. Coverage of every level runs on every
landing.
