Fornacite-HBP interfaces
========================

The slice packs 16-byte packet segments from the queue manager into 256-byte
bundles, writes full bundles to four HBM pseudo-channel controllers, reads
bundles back on request and unpacks them into segments again. This document
describes what you see at the slice's pins and registers. It is written so
that a testbench can be built from it alone. All cycle counts are in ``clk``
cycles (1,176 ps) unless they say otherwise.

Conventions
-----------

Every handshake port is a valid/ready pair. A transfer happens on a rising
edge of ``clk`` at which both are high. A source that raises valid keeps it
and its payload steady until the transfer. The slice never makes a valid
depend combinationally on a ready, and the reverse is also true, so a
neighbour may do either.

All buses are little-endian. Byte ``k`` of a 128-bit segment is
``data[8*k+7:8*k]``. Multi-field words in this document list fields from
bit 0 upwards.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Function
   * - ``clk``
     - Core clock, 850 MHz. Every port except ``s_axi_*`` is sampled on its
       rising edge.
   * - ``axi_clk``
     - AXI4-Lite clock, ``clk`` divided by two with rising edges aligned to
       ``clk``. Only the ``s_axi_*`` ports use it.
   * - ``rst_n``
     - Asynchronous, active low. Resets the ``clk`` domain.
   * - ``axi_rst_n``
     - Asynchronous, active low. Resets the ``axi_clk`` domain.
   * - ``test_mode``
     - Low in functional operation. High in scan test, where it holds every
       internal reset inactive.
   * - ``scan_en``, ``scan_in[24:0]``, ``scan_out[24:0]``
     - Mux-D scan. ``scan_en`` must be low in functional operation.

Each reset pin passes a two-flop synchronizer, and the ``clk`` reset then
passes one more register on its way into each partition. Counting the first
``clk`` edge that samples ``rst_n`` low as edge 0, every valid and ready
output on ``clk`` is low from edge 4, and ``s_axi_awready``, ``s_axi_wready``
and ``s_axi_arready`` are low from edge 5. Counting the first edge that
samples it high as edge 0, every ready output on ``clk`` is high by edge 6.
Counting the first ``axi_clk`` edge that samples ``axi_rst_n`` low as edge 0,
every ``s_axi_`` valid and ready output is low from edge 3.
Keep each reset low for at least eight cycles of its own clock.

``rst_n`` alone clears everything on ``clk``: open bundles, residues,
bundles waiting for their write, queued reads, return buffers, the free
address cache, credits, every register value and every counter. Traffic in
flight is lost. The queue manager's slice-side logic and each controller's
slice-side logic must be reset by the same ``rst_n``, so that no burst,
return, credit or completion survives on one side only. The AXI4-Lite slave
stays up, but holds ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready``
low while the ``clk`` domain is in reset. A transaction that was accepted
before the reset took hold still gets its response; a write in it may be
lost and a read in it may return the reset value.

``axi_rst_n`` alone clears only the AXI4-Lite protocol state. A transaction
in progress ends without a response, so the AXI4-Lite master must be reset
with the same pin. A write whose address and data were taken, but whose
response the reset cuts, may take effect or not. Register values, counters
and traffic are unaffected.

While any part of the logic behind a port is in reset, the port accepts
nothing: every ready output is low and every valid output is low. The first
transfer after a reset can be offered in the first cycle after the pin rises.
It is taken once the ready rises, which is at most six cycles later.

Ingress segments (``w_inN_``, N = 0 to 3)
------------------------------------------

Lane N takes segments from the queue manager.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``w_inN_valid``
     - in
     - 1
     - A segment is offered
   * - ``w_inN_ready``
     - out
     - 1
     - The lane takes it
   * - ``w_inN_data``
     - in
     - 128
     - Segment bytes, byte 0 first
   * - ``w_inN_bytes``
     - in
     - 4
     - Number of valid bytes, 1 to 15, and 0 for 16. Valid bytes are bytes 0
       to bytes-1
   * - ``w_inN_sop``
     - in
     - 1
     - First segment of a packet
   * - ``w_inN_eop``
     - in
     - 1
     - Last segment of a packet
   * - ``w_inN_queue``
     - in
     - 6
     - Queue, 0 to 63

Segments of one queue must form whole packets: the first segment of a queue
after reset, and the first after an ``eop``, has ``sop`` set, and no other
has. A segment of any length may carry ``eop`` or not. Bytes beyond the
count are ignored.

A lane accepts one segment per cycle in sustained operation, at least 9,900
in any 10,000 cycles, when its queues take turns in round robin, whatever
their number, except while ``CONTROL.lane_enable[N]`` is low. With queues in
random order a lane takes at least 0.93 segments per cycle over any 10,000
cycles, because a queue that needs a new slot can find every slot held by an
open bundle or by a closed one that waits for its drain. Segments of one
queue may arrive in consecutive cycles.

Bundles
-------

The lane appends each segment's bytes to the open bundle of its queue, with
no gaps, so segment boundaries inside a packet are not kept. A bundle holds
up to 240 payload bytes. A segment never straddles two bundles. Each queue
has at most one open bundle.

An open bundle closes, and gets the queue's next sequence number, when:

* it holds more than 224 bytes after a segment, so that every segment fits
  the open bundle of its queue;
* its header's end list holds 12 packet ends;
* its queue has had no segment for ``IDLE_TIMEOUT`` cycles (0 turns this
  off); the idle timer ticks in quarters of the timeout and is visited by a
  scan of the queues, so the close comes between ``IDLE_TIMEOUT`` and
  1.25 x ``IDLE_TIMEOUT`` + 64 cycles after the lane packs the queue's last
  segment, and a segment that the lane takes while it is stalled is packed
  within the five entries of its input;
* software writes ``FLUSH`` for its lane;
* it has just taken a segment and now holds at least 168 bytes or nine
  packet ends, while the lane has fewer than six slots that are free or
  closed and waiting for their write, or had, three cycles before, at least
  six open bundles that hold 168 bytes or nine packet ends, not counting
  bundles that a flush or an idle expiry has marked, and no bundle of the
  lane has closed in the 11 cycles before (early close), which keeps queues
  that fill in phase from all closing at once;
* a segment waits for a slot while none is free and none is closed (forced
  close of the fullest open bundle, counted in ``STATUS.forced_close``);
  with 64 slots and 64 queues this cannot happen, since every open bundle
  belongs to a different queue, so ``STATUS.forced_close`` stays 0.

The sequence number of a queue starts at 0 after reset and counts closed
bundles modulo 256.

A bundle is written to HBM as 8 beats of 256 bits. Beat ``k`` carries row
``2k`` in bits 127:0 and row ``2k+1`` in bits 255:128. Row 0 is the header
and rows 1 to 15 carry payload bytes 0 to 239 in order. Payload bytes beyond
the bundle's length are undefined.

.. list-table:: Header, row 0
   :header-rows: 1

   * - Bits
     - Field
   * - 5:0
     - Queue
   * - 13:6
     - Sequence number
   * - 21:14
     - Payload length in bytes, 1 to 240
   * - 22
     - ``sop`` of the bundle's first byte
   * - 26:23
     - Number of packet ends, 0 to 12
   * - 27+8k+7 : 27+8k
     - End offset k (k = 0 to 11): payload index of a packet's last byte, in
       increasing order
   * - 127:123
     - Zero

Entries beyond the number of ends are zero.

Free addresses (``w_free_``)
----------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``w_free_valid``, ``w_free_ready``
     - in, out
     - 1
     - Handshake
   * - ``w_free_addr``
     - in
     - 23
     - A bundle address that the slice may write

A bundle address is, from bit 0: column (2), row (15), bank (2), bank group
(2) and pseudo-channel (2). The scheduler caches up to 16 addresses for each
pair of pseudo-channel and bank group, and uses each given address for
exactly one write. The queue manager must keep the cache supplied; a closed
bundle waits while the lists hold nothing that it can use. The choice of
pseudo-channel and bank group for a bundle, and the order in which cached
addresses are used, are free. ``w_free_ready`` may stay low while the list of
the offered address is full, and otherwise for at most two cycles. The queue
manager may give an address back on ``w_free_`` only after the last segment
of every read of it has left ``w_outN_``; otherwise a new write can overtake
the read.

Write completion (``w_wdone_``)
-------------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``w_wdone_valid``, ``w_wdone_ready``
     - out, in
     - 1
     - Handshake
   * - ``w_wdone_addr``
     - out
     - 23
     - Address the bundle was written to
   * - ``w_wdone_lane``
     - out
     - 2
     - Lane that packed it
   * - ``w_wdone_queue``
     - out
     - 6
     - Its queue
   * - ``w_wdone_seq``
     - out
     - 8
     - Its sequence number

A completion leaves after the bundle's last write beat has left its east
port, at least one cycle later. Completions of one queue can leave out of
sequence order, because their bundles go to different pseudo-channels. While
``w_wdone_ready`` is low, completions wait in the scheduler. Each write
command holds one of eight completion entries until its completion transfers
on ``w_wdone_``, so no write is commanded while eight are held.

Read requests (``w_rdN_``, N = 0 to 3)
---------------------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``w_rdN_valid``, ``w_rdN_ready``
     - in, out
     - 1
     - Handshake
   * - ``w_rdN_addr``
     - in
     - 23
     - Address of a bundle to read
   * - ``w_rdN_queue``
     - in
     - 6
     - Queue given to the segments of that bundle

Lane N returns the bundles requested on ``w_rdN_``, as segments on
``w_outN_``, in request order. Up to 64 requests wait for each lane.
A request must name an address whose completion the queue manager has
already received, and the read then returns the bundle written there. Reads
of different lanes are independent: a lane whose egress is stopped holds
back only its own reads.

Egress segments (``w_outN_``, N = 0 to 3)
------------------------------------------

``w_outN_`` has the signals of ``w_inN_`` with the directions reversed.
The lane unpacks each returned bundle from payload byte 0. Each segment
holds 16 bytes, except one that ends at a packet end or at the bundle's end,
which holds the rest. ``eop`` is set on a segment that ends a packet. The
first segment of a bundle carries the header's ``sop``, and a segment that
follows an ``eop`` has ``sop`` set. ``w_outN_queue`` is the queue of the
read request. Bytes beyond the count are undefined.

Without contention, the first segment of a bundle is valid at the west pin
at most 9 cycles after the edge that samples the bundle's first beat at the
east pin; the design takes 7. Without contention means that every segment of
the lane's earlier read requests has been taken by the edge that samples the
first beat, and that no other port returns a bundle to the lane from that
edge until the first segment is valid.

The lane sends one segment per cycle while ``w_outN_ready`` is high and a
segment is available. A segment is available at an edge of ``clk`` when both
of these hold:

* its bundle is the oldest of the lane's read requests since ``rst_n`` last
  rose whose segments have not all been taken;
* the edge comes 9 or more cycles after the edge at which the eighth beat of
  that bundle was taken at the port of its pseudo-channel M (``e_pcM_rvalid``,
  ``e_pcM_rready`` and ``e_pcM_rlast`` high), and 9 or more cycles after that
  edge of every bundle requested before it on ``w_rdN_``.

At every edge at which ``w_outN_ready`` is high and a segment is available,
``w_outN_valid`` is high as well, so a segment is taken. All segments of a
bundle become available together, so an available bundle leaves in
consecutive cycles of ready, and the next bundle follows without a gap once
it is available too. A bundle that is still arriving may start to leave
earlier, as its beats come in, and the lane may then wait between its
segments.

Pseudo-channel ports (``e_pcN_``, N = 0 to 3)
---------------------------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``e_pcN_cmd_valid``
     - out
     - 1
     - A command, one cycle per command
   * - ``e_pcN_cmd_write``
     - out
     - 1
     - 1 for a write, 0 for a read
   * - ``e_pcN_cmd_addr``
     - out
     - 21
     - Bundle address below the pseudo-channel
   * - ``e_pcN_cmd_tag``
     - out
     - 6
     - Read: lane in bits 5:4, return buffer in bits 3:0. Write: lane in
       bits 5:4, zero below
   * - ``e_pcN_cmd_credit``
     - in
     - 1
     - One command slot freed, one cycle per slot
   * - ``e_pcN_wvalid``
     - out
     - 1
     - Write data beat
   * - ``e_pcN_wdata``
     - out
     - 256
     - Beat data
   * - ``e_pcN_wlast``
     - out
     - 1
     - Eighth beat of a bundle
   * - ``e_pcN_rvalid``, ``e_pcN_rready``
     - in, out
     - 1
     - Read data handshake
   * - ``e_pcN_rdata``
     - in
     - 256
     - Beat data
   * - ``e_pcN_rlast``
     - in
     - 1
     - Eighth beat of a bundle
   * - ``e_pcN_rtag``
     - in
     - 6
     - The tag of the read command

The controller holds four command slots for each port. The slice starts
with four credits after reset, spends one for each command, and gets one
back with each ``cmd_credit`` pulse. A ``cmd_credit`` pulse sampled while
``rst_n`` is low is dropped, so the count after reset is four whatever the
controller sent during it. The controller executes the commands
of one port in order.

The write data of a write command is a burst of 8 beats in consecutive
cycles, with ``wlast`` on the eighth. Bursts follow their commands in order,
each starting between 1 and 16 cycles after its command. ``wvalid`` has no
ready: the controller takes every beat.

The controller returns the 8 beats of each read in command order, with the
read's tag, and does not interleave two reads of one port. It holds
``rvalid`` and the beat until ``rready`` is high. ``rvalid`` may be low
between the beats of one read. Outside reset, ``rready`` is low only while
another port returns to the same lane, and for at most two cycles after that
port's last beat.

The slice keeps these times between commands of one pseudo-channel, counted
from ``cmd_valid`` at the pins, and the controller model checks them:

.. list-table::
   :header-rows: 1

   * - Rule
     - Cycles
   * - Any two commands (tRRD)
     - at least 4 apart
   * - Any five commands (tFAW)
     - the first and fifth at least 32 apart
   * - Two commands to one bank (pseudo-channel, bank group and bank)
     - at least 24 apart
   * - A read after a write's last data beat (``wlast``) (write-to-read)
     - at least 6 apart
   * - Write bursts of one port
     - never overlap

Read and write arbitration
--------------------------

Each cycle the scheduler grants at most one command over all ports. Its
candidates are the oldest read of each lane and the oldest write of each
pseudo-channel. A read waits for its lane to have a free return buffer
(16 per lane). A write waits for its lane's drain of the previous bundle to
end and for its port's write data channel. When a pseudo-channel has both a
read and a write eligible, A0 grants them alternately. Every command also
waits for a command credit of its port and for the HBM timing rules above.

A candidate becomes urgent once another command has been granted on its
pseudo-channel while it waited with its return buffer or completion entry,
or, for a write, once another write of its lane has been granted. An urgent
candidate claims its pseudo-channel, and from the cycle of its claim until it
is granted no other candidate there is granted. Urgent reads of one
pseudo-channel claim in turn over the lanes. A read whose turn it is but
whose bank is still closed gives way once to an urgent read of the same
pseudo-channel whose bank is open. An urgent write claims before the reads
when the pseudo-channel's last grant was a read, and after them when it was a
write. The writes of one lane that own their pseudo-channels take the lane's
drain in turn over the pseudo-channels, starting with the first one after
the pseudo-channel of the lane's last write.

Reads of one pseudo-channel that are not urgent are granted in turn over the
lanes, from the lane after the one whose read was granted there last. After a
read of lane N, the next read that the pseudo-channel grants is of lane N
again only if no read of another lane is eligible, or if lane N's read is
urgent and claims the pseudo-channel. Under the conditions of the read wait
bound below, a read of another lane is eligible for a read command that
reaches the pins 15 cycles or more after the start of its wait, if its bank
has had no command for 24 cycles and fewer than 12 of its lane's read
commands have bundles that have not wholly left ``w_outN_``. The 15 cycles
are the pipeline of 9 cycles from the request pin to the command pin, and up
to 6 more in which the read lists, which share one memory, first store and
fetch the request of each of the three other lanes.

Order between requests:

* Segments of one queue in consecutive cycles are packed in arrival order.
* Two ports returning to one lane in the same cycle are taken in turn; the
  lane still emits bundles in its request order.
* A read issued after the completion of a write to the same address
  returns the written bundle. A read issued before that completion may
  return either.
* A register write during traffic takes effect on ``clk`` within eight
  cycles of the edge at which ``s_axi_bvalid`` rises. Segments taken before
  it are packed as before it.

Read wait bound
~~~~~~~~~~~~~~~

The wait of a read is counted at the pins, from the later of two edges, the
one at which its request transfers on ``w_rdN_`` and the one at which lane
N's previous read command is at the east pins, to the edge at which its own
read command is at the east pins (``cmd_valid`` high, ``cmd_write`` low, lane
N in ``cmd_tag[5:4]``). Let M be the number of lanes with a read request for
the same pseudo-channel (address bits 22:21) that is transferred but not yet
commanded at some edge of the wait. For M of 2 or more the wait is at most
144 + 270 x M cycles, and for M = 1 it is at most 171 cycles.

.. list-table::
   :header-rows: 1

   * - Lanes reading the pseudo-channel (M)
     - Longest read wait, cycles
   * - 1
     - 171
   * - 2
     - 684
   * - 3
     - 954
   * - 4
     - 1,224

The bound holds while all of the following are true during the wait:

* ``CONTROL.sched_enable`` is set and no reset is applied.
* The controller of the read's port pulses ``cmd_credit`` for each command
  within 8 cycles of that command at the pins, so that credits never hold a
  command back.
* ``w_wdone_ready`` is high and no write waits for a completion entry,
  which holds while at most eight write commands fall in any 16 cycles
  (design review item T5).
* Fewer than 12 of lane N's read commands have bundles that have not yet
  wholly left ``w_outN_``, so that the lane always has a free return buffer.

The figures come from the pick rules as follows. A candidate that owns a
pseudo-channel is granted within 27 cycles of the grant before it there, the
bank time of 24 cycles plus up to three grants of other pseudo-channels,
which also covers tRRD, tFAW, the write-to-read turnaround, the port's data
slot and a drain of its lane. A write owner may in addition wait for the
lane's drain while up to three writes of its lane that own other
pseudo-channels come first in the lane's turn, each within 27 cycles of the
one before, so a write owner is granted within 4 x 27 = 108 cycles.

The read's first wait, until any command is granted on its pseudo-channel,
ends within 27 cycles, or within 27 + 108 = 135 cycles when a write claims
the pseudo-channel meanwhile. From then on the read is urgent, and every
grant on its pseudo-channel goes to an owner. Before the read claims, at most
M - 1 other reads claim in turn, at most M reads claim out of turn (one
before each claim in turn, the read's own included), and at most one write
claims before each read claim, which is 2 M - 1 reads at 27 cycles and 2 M
writes at 108 cycles before the read's own command at 27 cycles. With the 9
cycles of the pipeline from the request pin to the command pin, 7 to the
scheduler's command output and 2 in the crossbar, which are also the shortest
wait, that gives 9 + 135 + 27 x (2 M - 1) + 108 x 2 M + 27 = 144 + 270 x M.
With M = 1 no other read is waiting, so the first grant is a write's, after
which the read claims at once, and the wait is at most 9 + 135 + 27 = 171
cycles. The bound is stated for A0. The pick model checks the claim rules at
its own scale with three lanes on one pseudo-channel, which has no lane with
writes to several pseudo-channels.

Registers (``s_axi_``)
----------------------

The AXI4-Lite slave has a 12-bit byte address and 32-bit data, and takes
``s_axi_awaddr``, ``awvalid``, ``awready``, ``wdata``, ``wstrb``,
``wvalid``, ``wready``, ``bresp``, ``bvalid``, ``bready``, ``araddr``,
``arvalid``, ``arready``, ``rdata``, ``rresp``, ``rvalid`` and ``rready``
with the prefix ``s_axi_``. It handles one transaction at a time. Byte
strobes apply to writable fields. Accesses to an address not listed below
get ``SLVERR`` and read zero. A write to a read-only register gets ``OKAY``
and changes nothing. Bits that no field names read as zero. All register
state is on ``clk`` and reset by ``rst_n``. Every writable field lies in
bits 15:0, so the slave ignores ``s_axi_wdata[31:16]``, ``s_axi_wstrb[3:2]``
and the two low bits of each address: an access reaches the register of its
word.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x48425001
     - Identification
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x0000001F
     - 3:0 ``lane_enable``, 4 ``sched_enable``
   * - 0x008
     - ``FLUSH``
     - WO
     - 0
     - 3:0 close every open bundle of the lane; reads zero
   * - 0x00C
     - ``IDLE_TIMEOUT``
     - RW
     - 0x00000400
     - 15:0 cycles without a segment before a queue's bundle closes
   * - 0x010
     - ``STATUS``
     - W1C
     - 0
     - 3:0 reserved (zero in A0), 7:4 ``forced_close`` per lane,
       8 ``free_empty``: set in every cycle in which a closed bundle waits
       because the free address cache holds nothing it can use
   * - 0x020 + 4N
     - ``IN_SEGMENTS``\ N
     - RO
     - 0
     - Segments taken on ``w_inN_``, modulo 2^32
   * - 0x030 + 4N
     - ``OUT_SEGMENTS``\ N
     - RO
     - 0
     - Segments sent on ``w_outN_``
   * - 0x040
     - ``WRITES``
     - RO
     - 0
     - Completions sent on ``w_wdone_``
   * - 0x044
     - ``READS``
     - RO
     - 0
     - Read commands sent on the east ports

A ``STATUS`` bit is set by a one-cycle event on ``clk``. Writing one clears
it for exactly one ``clk`` cycle, and an event in that cycle wins, so no
event is lost however it falls against the ``axi_clk`` edges.
``lane_enable[N]`` low stops ``w_inN_`` taking segments and changes nothing
else. ``sched_enable`` low stops new grants; bursts already granted finish.

A read returns its register as it stands after the first ``clk`` edge that
follows the read address handshake. A counter includes each of its events
from a fixed ``clk`` edge on: ``IN_SEGMENTS``\ N from the third edge after
the segment's transfer, ``OUT_SEGMENTS``\ N and ``WRITES`` from the second
edge after the transfer, and ``READS`` from the edge at which the command's
``cmd_valid`` rises at its pin.

A1 stepping
-----------

A1 changes two things and nothing else at the pins. Reads of a
pseudo-channel win over its writes unless its write queue holds three or
more bundles. The count is sampled one cycle before the grant, so the rule
follows the queue with one cycle of lag. ``STATUS[3:0]`` becomes a sticky bit
per lane, set when a read return arrives for a lane with no return buffer
credit (the return is dropped, as in A0), and cleared by writing one.

Read and write order in A1
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bundles in the pseudo-channel's write queue, one cycle before
     - Read and write both eligible on the pseudo-channel
   * - 0 to 2
     - The read is granted first.
   * - 3 or more
     - The kinds alternate as in A0: the kind that was not granted last on
       the pseudo-channel goes first. Only a grant made while three or more
       bundles waited counts, so until there is one the read goes first.

Every other rule of the arbitration stays as in A0. While a waiting read is
held back only by the write-to-read turnaround, the writes of its
pseudo-channel are held if the read is preferred, and when an urgent write
and urgent reads claim a free pseudo-channel, the write claims first if it
is preferred. A grant on the pseudo-channel in the cycle before decides both
as in A0, whatever the count, and otherwise the preference of the table
above does. A claim mostly follows the grant of the owner before it by one
cycle, so urgent writes and urgent reads still claim in turn in A1.

``STATUS`` in A1
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Name
     - Access
     - Reset
     - Meaning
   * - 3:0
     - ``no_credit``
     - W1C
     - 0
     - Bit N: a read return arrived for lane N while the lane had no free
       return buffer, and the crossbar dropped it
   * - 7:4
     - ``forced_close``
     - W1C
     - 0
     - As in A0
   * - 8
     - ``free_empty``
     - W1C
     - 0
     - As in A0

A dropped return sets its lane's bit on the ``clk`` edge after the return's
first beat is taken at the port (``e_pcN_rvalid`` and ``e_pcN_rready`` high).
A write of one to the bit clears it on the ``clk`` edge after the write's
address and data handshake. A drop whose first beat is taken on the
handshake's edge falls in the clear's cycle, and the bit stays set. A drop
is one event however many of its beats arrive, and returns that the lane
accepts never set the bit.
