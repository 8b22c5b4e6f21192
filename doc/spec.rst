==============================
Thomsonite-RBX specification
==============================

Thomsonite-RBX is the coupling RedBox of a substation redundancy gateway. It
joins an HSR ring to a PRP network, as IEC 62439-3 describes in its HSR-PRP
coupling clause, so that every frame that circulates on the ring reaches each
PRP LAN once and every frame from the PRP LANs enters the ring once in each
direction. The block has four Ethernet ports (ring A, ring B, LAN A and LAN B).
Each port is a 64-bit AXI4-Stream per direction to a MAC outside the block,
and all eight streams move one word per cycle at 156.25 MHz, which is 10 Gb/s
each. The block is built in IHP SG13G2 as one flat level, ``thomsonite_rbx``,
of about 121,000 cells and 22 SRAMs, with three ways in each duplicate-discard
table.

The ports, stream rules, frame formats, registers and TAP are specified in the
Thomsonite-RBX interface specification. This document explains how the block
works inside, how it is laid out, clocked, reset and tested, and derives its
main sizes and margins.

Traffic
=======

Ring to LAN and ring to ring
----------------------------

A frame from ring A is checked and written into the ring A buffer as it
arrives. Its HSR tag is complete in beat 2 (bytes 16 to 23), with or without
a VLAN tag, so the ingress forms the table key and set index from that beat
as it enters and the ring-side table lookup starts one cycle later.

The path field of the tag carries the NetId of the RedBox through which a
PRP frame entered the ring. A frame with this block's own NetId came from its
own PRP network and has been round the ring, so it is removed. It is neither
passed on nor delivered. Any other frame is passed on to ring B unchanged,
unless the table shows that a copy from ring A has already been forwarded
toward ring B. Passing on is normally cut-through. The frame goes through a
delay line to ring B's egress and leaves before its end has arrived, so a
frame whose FCS then fails is marked bad with ``tuser`` on its last beat.

When ring B's egress cannot take the frame, it waits in the ring A buffer
instead, and ring B reads it from there after its commit. A waiting frame is
therefore sent only if it is good. A waiting frame that fails its FCS or any
other receive check is freed and counted, and never passed on, because the
buffer path carries no ``tuser``. Only cut-through frames are passed on marked
bad.

At the end of a frame with a good FCS the ingress commits it to the table.
The ring-forward mark for ring A is set if the frame was passed on. Delivery
to the LANs is requested only if the frame was stored whole and at least one
LAN reader has room for it. The table grants delivery if the key has no
delivery mark yet. A granted frame is queued for the LAN readers that have
room, its delivery mark is set, and its key is cross-inserted into the
LAN-side table. LAN A and LAN B each read the frame from the ring A buffer,
replace the HSR tag by a redundancy control trailer (RCT) with their own LAN
identity, and send it with a new FCS.

The copy of the same frame that arrives later from ring B passes on round the
ring toward ring A in the same way, but finds the delivery mark and is not
delivered again.

LAN to ring
-----------

A frame from LAN A is stored whole, because its sequence number is in the
trailer at its end. At its end the LAN-side table is looked up. The first
stored copy that a ring reader has room for is committed to both tables. The LAN-side table gets its delivery
mark, and the ring-side table gets a cross-insert with both forward marks and
the delivery mark, so that the frame is never passed on or delivered if it
comes back from the ring. Both ring egress ports read the frame, remove the
RCT, insert an HSR tag whose path field holds the configured NetId and the
trailer's LAN identity, and send it with a new FCS. The copy of the same frame
from LAN B finds the delivery mark and is discarded.

Translation keeps the frame length, since a 6-byte tag replaces a 6-byte
trailer. A minimum frame is 8 beats on both sides, and a frame of 65 to 72
bytes is 9.

What each egress port sends
---------------------------

A ring egress port has three sources besides cut-through: the other ring's
buffer (frames that had to wait) and the two LAN buffers. A LAN egress port
has two: the two ring buffers. The choice is fixed. A cut-through frame goes
first, then a waiting pass-through frame with strict priority, then LAN A and
LAN B alternately (or, on a LAN port, ring A and ring B alternately). While a
pass-through frame waits in the other ring's buffer, cut-through from that
ring stays off, so that frames from one ring never overtake each other. The
next frame starts in the cycle after the last beat of the previous one
whenever a source is ready, so that a loaded port sends a beat in every cycle.

Frames that are not passed on
-----------------------------

Every frame that enters an ingress makes exactly one request sequence with
its table, in order: a NULL request, or a LOOKUP followed by a COMMIT. A
fragment that ends before beat 2 sends a NULL, whose answer reads "no entry,
do not commit", so the answers never slip against the frames. After any reset
and after MBIST each ingress discards beats up to the first ``tlast``, because
it may join a frame in the middle.

Receive streams are never held back. A frame that no reader has room for is
freed at its commit and counted. A reader whose MAC holds its first beats
skips frames once it pins too much of its buffer, so that the readers that
keep up lose none (see `Lag limit`_). A transmitting MAC may hold ``tx_tready`` low
only while the first beat of a frame is shown. A MAC that holds it longer than
the STALL register allows makes its port stalled, and the frames queued for
that port are then skipped and counted, so that one stalled MAC never blocks
the other ports. The interface specification gives every such case with its
outcome.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - Unit
     - Module (copies)
     - Work
   * - Ingress slice
     - ``rbx_ingress`` (4)
     - FCS check, tag or trailer parse, 128-bit buffer writes, table requests
       and commits, receive events
   * - Cut-through path
     - ``rbx_pass`` (2)
     - Delay line from one ring's ingress to the other ring's egress, long
       enough for the table's answer
   * - Buffer manager
     - ``rbx_buffer`` (4), ``rbx_read_xbar`` (1)
     - One buffer per port with its frame queues per reader, the room rule
       and lag limits, release in arrival order, and the read crossbar to the
       egress ports
   * - Duplicate-discard table
     - ``rbx_ddt`` (2)
     - Set index, client arbiter, way compare, compare set of keys in flight,
       replacement pointers, sweep and clear
   * - Egress re-framer
     - ``rbx_egress`` (4)
     - Source choice, tag and trailer swap, realignment, FCS, closing beat,
       stall rule, transmit events
   * - Registers
     - ``rbx_regs``
     - AXI4-Lite slave, configuration, 32 event counters
   * - Control
     - ``rbx_ctrl``
     - Reset sequencing, port opening and closing, table clear, MBIST entry
       and exit
   * - Memory BIST
     - ``rbx_mbist`` (1), ``rbx_bist_collar`` (one per SRAM group)
     - March C- on every SRAM at core rate
   * - TAP
     - ``rbx_tap``
     - IEEE 1149.1 controller, 4-bit IR, IDCODE, BYPASS, MBIST start and status
   * - Wrappers
     - ``rbx_sram_2p``, ``rbx_sram_1p``, ``rbx_clock_gate``, ``rbx_sync``,
       ``rbx_reset_sync``
     - The kit's SRAMs, clock gate and synchronizer flops

Each ingress writes its own buffer. The ring ingress slices also feed their
``rbx_pass`` and the ring-side table, and the LAN slices feed the LAN-side
table. The two tables exchange cross-inserts. Each egress reads from the read
crossbar, which presents one source channel per buffer that the egress reads,
and a ring egress also takes the cut-through stream. Every signal that runs
between units at opposite ends of the block is registered at the sender and
at the receiver. The table with its compare set is the hardest unit, and its
protocol is model-checked before its RTL is written (see `Table protocol
decisions`_).

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 16 40 10 34

   * - Use
     - Macro and size
     - Count
     - Organisation
   * - Port buffers
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``, 702.83 x 136.97 um
     - 16
     - Four per port in a 2x2 block, 256 words of 128 bits
   * - Table ways
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``, 784.48 x 118.78 um
     - 2 x ``TABLE_WAYS``, 6 as built
     - One per way and table, 256 sets of one 64-bit entry

``TABLE_WAYS`` is 3, the default of the RTL, which gives the planned 22
SRAMs. Trial synthesis gave 115,486 cells with two ways, 115,703 with three
and 116,783 with four. The count hardly depends on the ways, so it does not
choose between them. The ways set the ring that the block serves, about 20
hops at three ways against 6 at two (see `Capacity and the ring it
serves`_).

Buffers
-------

A buffer word holds two beats. Port A writes a word in every second cycle,
with priority, and reads in the cycles it does not write. Port B reads in
every cycle. Frames are packed without gaps, so a frame may start in the
second half of a word, and that word is shared with the previous frame. A
reader keeps the shared word after finishing the earlier frame, so it reads
every word once.

The read budget per minimum frame (8 beats, 8 cycles at line rate) is the
following.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Item
     - Words
     - LAN buffer
     - Ring buffer
   * - Written by port A (8 beats)
     - 4
     -
     -
   * - Read slots, port A (4) and port B (8)
     - 12
     -
     -
   * - Demand, two readers (4 words each)
     -
     - 8
     - 8
   * - Demand, waiting pass-through reader
     -
     -
     - 4
   * - Margin
     -
     - 4
     - 0

In general a frame of B beats takes B/2 cycles of port A for writing and
leaves 1.5 B read slots, while three readers need 1.5 B words. Three readers
at full rate therefore use every slot, and they can only do that because the
shared word is read once. Without that, a frame of 9 beats spans 5 words, and
three readers would need 15 words in 9 cycles against 13.5 slots. Each reader
keeps its words in a small FIFO in the read crossbar, so the order of the
slots does not matter. The FIFOs are sized for the slot order of their buffer
kind (three readers on a ring buffer, two on a LAN buffer), and a reader shows
the first beat of a frame to its egress only when its FIFO holds enough words
to cover the longest wait that the slot order can give it. From then on it
never leaves a gap inside the frame. While a MAC holds the first beat of a
frame, its egress may hold ``s_ready`` low inside that frame, and the channel
waits.

Readers read committed frames only, and this includes the waiting
pass-through reader. The macro has no handling for a read and a write of one
address in the same cycle, so when a port B read meets a port A write of the
same word, port B stays off the half being written.

Storage and release
-------------------

Frames are packed beat by beat. A buffer holds at most 512 beats and 32
frames, and a frame of at most 255 beats. A frame is stored only if every beat
finds space and a descriptor is free at its end, and the ingress can abort a
frame at any beat. The buffer reports a frame's status one cycle after its
last beat and keeps the frame's stored flag until its commit. An ingress holds
each frame in a slot until its commit request and then in a commit entry
until the commit (see Ring side and LAN side), so up to 16 frames of a ring
port (8 slots and 8 entries) and 18 of a LAN port (10 and 8) can wait between
their status and their commit. The buffer keeps a stored flag for each of
them, 16 in a ring buffer and 18 in a LAN buffer.

Each reader reads the frames queued for it in order and walks past the
others. Its read position is the next word that it will read, or, between
frames, the start of its next frame. Words that it has read ahead into its
crossbar FIFO (at most 6 from a ring buffer and 5 from a LAN buffer) count as
read.

Frames leave a buffer in arrival order, once every reader has issued the
frame's last read or skipped it, and no descriptor is waiting to be sent. A
reader therefore pins its buffer from the start of its oldest unfinished frame
(the part it has read included) to the write position, and every later frame
with it. A slow reader is kept from pinning too much by the lag limits (see
`Lag limit`_). Past them, the reader skips a queued frame that it has
not begun to read by moving past its descriptor, without a read, at most one
every two cycles. A frame that it has read ahead into the crossbar is dropped
there by its egress, or, if its first beat is shown and held, ended with a
closing beat once the MAC takes the beat. A frame that a stalled port drops is
handled the same way. A dropped frame is read out and discarded in the
crossbar, and freed like a sent one. Every skipped frame counts EV_TX_SKIP on
the reader's port.

Lag limit
---------

Two rules keep a reader that falls behind from costing the others frames: the
room rule before the commit, and the lag limits after it.

A reader has room for a frame if its backlog plus the frame is at most 240
beats (120 words), and it has skipped no frame unread since it last passed
every committed frame. The backlog runs from the reader's read position to the
end of the committed frames. It counts the beats that the reader has not read
yet, frames that were not queued for it included, and leaves out the part of
its current frame that it has read. A frame that starts in the upper half of a
word adds the beat before it. Room is judged when the frame's last beat
reaches the buffer, from the backlog as it stood one cycle after the port
took the last word, which is two cycles before the status. Frames awaiting
their commit are not counted, and neither are frames that commit later, even
before this frame. A frame refused to a
reader at its commit keeps no delivery mark for it, so its twin can still be
delivered.

A reader's pin is the write position, uncommitted beats included, less the
start of its oldest unfinished frame. The lag limits judge the frame that the
reader is reading, or, between frames, the next one it will start, by what it
will take while it is read, since the writer may meanwhile add as many beats as
the frame has, and one stored frame for every 8 of them. The frame is within
them while both hold:

* its pin plus the frame's beats is at most 480 beats, for the space,
* 8 beats for each stored frame from this one to the newest, this one
  included, plus the frame's beats is at most 232 beats, for the descriptors.

The first limit binds every reader. The second binds a slow reader, and a
reader that holds 25 or more of the buffer's 32 descriptors, from its oldest
unfinished frame to the newest stored frame, frames not queued for it included.
A reader is slow once its port's MAC has held shown first beats, of any source,
for 32 cycles in all since it last passed every committed frame. The egress
reports each held cycle, and the buffer counts them per reader. Past a limit
that binds it, the reader starts no frame. It skips the frames that it has not
begun to read, and its egress also drops or closes its earlier frames that it
has read ahead or shown, as described in `Storage and release`_, even when
those are within their own limits. The reader then has no room until it has
passed every committed frame. The flag that tells the egress is registered in
the buffer and again beside the egress, so the egress sees it two cycles late.

A reader whose MAC takes its first beats is not slow, so it sends every frame
it took with room past the second limit. A LAN reader often waits so while its
port sends the other ring's frame, and a ring reader while its port sends
pass-through frames. If the buffer meanwhile runs out of descriptors, a frame
that ends is not stored, so the buffer loses frames before their commit, which
keep no delivery mark. The first limit must bind every reader, because a reader
past it pins more than half the buffer, and only a prompt skip leaves the
writer room while the reader's begun frame of up to 191 beats is dropped.

The two rules meet these needs.

* Line rate. A reader whose egress keeps up with its source must never be
  refused or skipped. Its port shows a frame's first word at most 32 cycles
  after the frame's last word arrives (29 to 31 from a ring buffer, 31 or 32
  from a LAN buffer) and then sends a beat in every cycle, as fast as the
  writer writes. The port is therefore at most one frame and 32 beats behind the
  writer, and the read position is ahead of the port. At a status, the backlog
  plus the frame is at most 191 + 32 = 223 beats, within the room limit for any
  mix of frame sizes. Counted from the start of the reader's current frame
  instead, it would reach 382 beats with 191-beat frames, and every second
  frame would be refused. For the same reason the pin of a frame of L beats
  is at most 223 beats until its first beat is taken, the frame included, so
  at most (223 - L) / 8 stored frames follow it. Its limits then read at most
  223 + 191 = 414 and 223 + 8 = 231 beats, so such a reader never skips, even
  when its second limit binds.
* Shared ports. A LAN port sends the frames of both ring buffers, so a LAN
  reader often waits while its port sends the other ring's frame, of up to
  191 beats, and its pin grows with every beat written meanwhile. Take a
  170-beat ring B frame that commits with room at both LANs while both LAN
  ports send a 191-beat ring A frame, and seven 64-byte ring B frames behind
  it. When the ports reach it, it pins 226 beats and 8 descriptors, so the
  limits read 226 + 170 = 396 and 8 x 8 + 170 = 234. It is past the second
  limit, but neither LAN reader is slow or holds 25 descriptors, so both LANs
  send it.
* Release. A reader over a limit that binds it begins no frame, so it takes a frame's
  first beat only within the limits plus the delays: 2 cycles to see a limit
  and 4 from the egress's choice to the port. Dropping the frames read ahead
  takes at most 8 cycles more than their own beats, for the words ahead of
  them in the crossbar, and the release follows 2 cycles after the last read.
  The frame itself is sent or read out at least as fast as the writer writes,
  so a frame is released at most 480 + 16 = 496 beats after its start.
* Descriptors. Every stored frame has at least 8 beats. A slow reader starts
  a frame of L beats with at most (232 - L) / 8 stored frames held from it on,
  and at most (L + 18) / 8 frames end while it is read and released. At a
  frame end at most 250 / 8, that is 31 of the 32 descriptors, are held, so
  the frame that ends always finds one. A reader that is not slow may start a
  frame with more stored frames held, and then a frame end can find no
  descriptor, which costs the writer that frame. A frame is released only
  once every reader has passed it, so the descriptors in use are those that
  the reader furthest behind holds. With 25 of them in use, the second limit
  binds the readers that hold them, whose skips alone free a descriptor. A
  reader that keeps up inside a slow reader's backlog holds fewer, so it is
  not bound and keeps its frames.
* Space. At least 16 of the 512 beats are free in front of the writer, who
  checks every beat.

A reader whose port is slower than its source, because its MAC holds first
beats, is first refused frames, then becomes slow and reaches a lag limit,
where it skips the frames that were queued for it before. The other readers
of its buffer, and the other buffers' readers at the same port, keep theirs.
A reader whose port is offered more than its line rate for longer than its
buffers cover is refused frames, and skips once it passes the first limit, or
the second while it holds 25 descriptors. A frame skipped after its commit
keeps its delivery mark, which a table entry holds once for both LANs, so its
twin is discarded. The LAN whose reader skips it loses it, and the other LAN
receives it only if its own reader sends it. A reader becomes slow only after
32 held cycles, so one shorter hold never costs a frame. A 191-beat frame that
a slow reader shows with 223 beats pinned may be held for at most 8 more cycles
when minimum frames follow it, and for up to 66 when longer frames do.

Tables
------

Each table SRAM does one access per cycle, and all ways of a table are read
together. With every frame of the peak workload entered in both tables, each
table would serve, per minimum frame of 8 cycles, two lookups from its own
side, two commits and two cross-inserts from the other side. At the peak
workload each ring egress is full of pass-through frames, so LAN frames count
EV_RX_OVERFLOW and enter no table. The rates below are therefore the tables'
bound.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Access, per 8 cycles at peak
     - Count
     - SRAM cycles
   * - Lookups from the two own-side ports (all ways read)
     - 2
     - 2
   * - Commits (one way written)
     - 2
     - 2
   * - Cross-inserts from the other table (one way written)
     - 2
     - 2
   * - Left for the sweep
     -
     - 2

A replacement pointer of 2 bits per set, held in flops, picks the way for a
new entry, so an insert is a single write with no read.

The sweep reads one set in a free cycle, compares it two cycles later, and
clears the set's expired entries in another free cycle at least 3 cycles
after the read. It reads the next set at least 2 cycles after the clear. On an
idle table a set takes 3 cycles, or 5 with a clear. At the peak the 2 free
cycles of every 8 can fall together, and a set without a clear then takes 8
cycles and a set with one 16. A pass as the age tick counts it is 257 sets
(see below), so it takes about 770 cycles on an idle table, up to 1,290 with a
clear in every set, and at most 257 x 16 = 4,112 cycles (26.3 us) at the peak.
The table's unit testbench measured ticks of up to 2,320 cycles at the peak
with expired entries in every set. Above the peak, for example under a stream
of short tagged ring frames whose keys are in the table, lookups and writes
can take every SRAM cycle, and the sweep then waits. The sweep reads no set
until the table clear after a reset or after MBIST has run, since until then
the ways hold nothing that was written as an entry.

An entry holds the 4-bit number of the age tick in which it was written, and
a lookup takes it as live while the current tick is at most FORGET ticks
later, modulo 16. An expired entry that the sweep has not yet cleared would
therefore be live again 16 ticks after its write. To avoid that, a tick ends
only once its count has reached AGE_TICK and the sweep has finished 257 sets
since the tick began. The first of those sets may have been compared under
the previous tick, so the other 256 cover the whole table under this one. An
entry written in tick s is live up to the end of tick s + FORGET, expires when
tick s + FORGET + 1 begins, and is cleared within that tick, before tick
s + 16, for every FORGET from 1 to 14. A tick lasts exactly AGE_TICK cycles
when AGE_TICK is longer than a pass, as at the default 7,812,500 cycles
(50 ms), and a pass otherwise. When the sweep waits, the tick waits with it,
so entries then live longer than the forget time, but never return. The
count that has reached AGE_TICK is kept while the tick waits, so a raised
AGE_TICK does not lengthen that tick, and a lowered one ends a longer count
one cycle late through a registered compare.

SRAM timing
-----------

The SRAM read path binds. ``DOUT`` is timed from the SRAM clock alone, and the
table below takes it from the slow Liberty (1.08 V, 125 C) with 0.19 ns clock
slew and 10 fF on ``DOUT`` (the capture flop's pin and about 50 um of wire).
The capture flop is a scan flop (``sg13g2_sdfrbpq_1``) whose setup at these
slews is 0.31 ns. These figures rest on the SRAMs' abstract timing models and
are estimates until the first clock-tree run measures the paths.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Slow corner, ns
     - 2P 256x32
     - 1P 256x64
   * - Clock to ``DOUT``, worst edge
     - 5.345
     - 5.240
   * - With 5% late derate
     - 5.612
     - 5.502
   * - Setup uncertainty
     - 0.20
     - 0.20
   * - Capture flop setup
     - 0.31
     - 0.31
   * - Left of 6.4 for wire and clock skew
     - 0.28
     - 0.39

Every ``DOUT`` bit therefore goes straight into a flop within about 50 um of
its pin, clocked from the SRAM's own clock leaf, with no logic between.
Address and write data have more than 3 ns of slack and may come from across
the block. Hold into the SRAM is about 0.85 ns on address and 1.0 to 1.1 ns on
data and mask pins at the slow corner, on the functional and BIST pins alike.
One ``sg13g2_dlygate4sd3_1`` (0.58 to 0.7 ns at slow, 0.27 to 0.35 ns at
fast) covers most pins. About 5,200 delay cells follow, one for each driven
data, mask and address pin. That is 224 on each buffer SRAM (port B only
reads, so its data and mask pins are tied) and 272 on each table SRAM. They
take about 0.085 mm2 and are counted in the cell area. Each collar shares its BIST data nets ahead of the delay cells. The ``*_DLY`` pins
are tied to 1.

Pass-through
============

Latency
-------

The bound is 11 cycles from the cycle in which ring A's first word is accepted
to the cycle in which ring B shows it, with ring B idle. The design shows word
0 on ``ring_b_tx`` in cycle 10, or in cycle 11 when the table's answer comes
one cycle late.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Step
   * - 0
     - Word 0 accepted at ``ring_a_rx``
   * - 2
     - Word 2 accepted, key and LOOKUP loaded into the request register
   * - 3
     - Request at the ring-side table (registered), granted, address at the
       SRAMs
   * - 4
     - SRAM read, ``DOUT`` captured at the pins
   * - 5
     - Way compare and compare-set check, answer registered at the table
   * - 6
     - Answer registered at the cut-through path, which decides with word 0
       at delay stage 6
   * - 7
     - ``ct_req`` at ring B's egress, ``ct_gnt`` back
   * - 8
     - Word 0 loaded into the cut-through path's output register
   * - 9
     - Word 0 at the egress input
   * - 10
     - Word 0 shows at ``ring_b_tx``

Cycle 9 is not reached because no combinational path runs through two
units. The table's answer is registered on arrival at the cut-through path
(cycle 6). The path's decision reaches ring B's egress as a registered
``ct_req``, and the grant comes back in cycle 7. Sending the decision straight
into the egress's grant logic in cycle 6 would make a path from the cut-through
path's answer register through both units, which lie at opposite ends of the
block. Word 0 then leaves the path from its output register (cycle 8) and is
registered at the egress input (cycle 9) before the output register (cycle
10). One cycle of the bound remains for a late answer.

When both ring lookups arrive in the same cycle, ring A's takes the SRAM and
ring B's waits one cycle in a skid register, so its answer comes one cycle
late. The path then moves the head to its extra delay stage, and word 0 shows
in cycle 11. An answer later than that, or a refused grant, sends the frame to
wait in the buffer, where the other ring's egress reads it as reader 2. The
latency testbench run measures the figure.

Store-and-forward latency
~~~~~~~~~~~~~~~~~~~~~~~~~

A frame that goes through a buffer is read only after its commit, so its
latency is counted from the cycle in which the source port takes its last word
to the cycle in which the destination port shows its first word. On an idle
block (one frame inside, every MAC ready, the tables in their normal state)
the figures below are exact. They do not depend on the frame's length, its
VLAN tag or the bytes in its last beat.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Path
     - Cycles
   * - Ring A or ring B to LAN A and to LAN B
     - 29
   * - LAN A or LAN B to ring A
     - 31
   * - LAN A or LAN B to ring B
     - 31, or 32 for a frame that starts in the upper half of a buffer word
   * - Ring X to ring Y, waiting in the ring X buffer
     - 29
   * - LAN A and LAN B copies of a waiting ring frame
     - 30 and 31

Port B serves the two ring readers of a LAN buffer, ring A's first, so ring
B's reader gets each word one cycle after ring A's. A frame that starts in
the upper half of a word, whose first word therefore holds a single beat of
it, shows one cycle later at ring B. Frames are packed without gaps, so this
happens when the beats that the buffer has stored since the last reset or
MBIST add up to an odd number. A frame of n bytes takes n / 8 beats, rounded
up. Frames that fail their length, FCS, tag or trailer checks, ring frames
with the own NetId and frames that find no space are not stored.

A waiting ring frame has three readers in its buffer, and they start in turn:
the pass-through reader, then LAN A, then LAN B. This order is set by the
first frame from that ring that cuts through after a reset or MBIST. Before
such a frame all three take 30 cycles. The waiting figure holds when ring Y
has finished its earlier frame by the time the waiting frame's last word
arrives.

Under load the figures are not fixed. A frame waits while its destination
port sends earlier frames, while the MAC holds a first beat, and while the
source choice serves cut-through and waiting frames first. A reader that is
still reading an earlier frame at the commit can also start one cycle sooner
(28 cycles on a ring-to-LAN path). The latency testbench run sends single
frames of 8 to 191 beats, starting in both halves of a buffer word, on each
path of the table and fails if any figure differs.

Cut-through and waiting frames
------------------------------

Ring B's egress grants cut-through only when no buffered frame is being read,
no first beat is waiting at its MAC, no grant is pending and at most 3 beats
lie ahead of the port. While an earlier cut-through frame is still arriving,
only the beat in the port's output register may lie ahead, because beats
queued behind a held first beat stay queued until that frame ends. A granted
first beat therefore finds at most the beat being taken ahead of it. A frame
right behind a cut-through frame whose first beat was held is refused, and a
refused frame waits in the ring A buffer.

Cut-through from ring A stays off while any ring A frame routed to wait is
uncommitted, for 8 cycles after each such frame is queued, and while the
buffer's ``pt_busy`` is high. ``pt_busy`` rises 2 cycles after a commit that
queues a frame for the pass-through reader, and falls 4 cycles after ring B's
egress takes that frame's last beat or drops it. Ring frames are therefore
never reordered. Once one ring frame waits, back-to-back followers wait too
until the line goes idle, and they see store-and-forward latency meanwhile.

A waiting frame is read only after its commit, and a frame that fails a check
is not committed. It is freed and counted by its receive event, and it is
never passed on. A cut-through frame that fails a check is passed on with
``tuser`` on its last beat, because it has left before its end arrived. Three
kinds of frame are handled apart on the cut-through path:

* A gap inside a received ring frame ends its copy with a closing beat, and
  the frame sets no forward mark. Receive streams have no gaps inside a frame
  in normal use.
* A frame over 191 beats leaves as its first 191 beats and a closing beat.
* A short tagged frame of 3 beats or more that holds its whole tag is passed
  on whole and marked bad.

Egress
======

From ``ct_gnt`` to the first beat at the MAC takes 3 cycles, the output
register included. From a source's first beat taken in the read crossbar to
the MAC it takes 3 cycles on a ring port and 4 on a LAN port. Every control
input of the egress (``rst_req``, ``clear``, ``close_req`` and the settings)
is registered on arrival.

A buffered frame survives any hold of its first beat that is shorter than a
stall while its reader stays within the lag limits that bind it. Once the reader's flag
arrives, the held frame is ended with a closing beat when its first beat is
taken, and the port drops that reader's frames from the crossbar, one per
cycle, while leaving the other sources' frames alone. A cut-through frame
survives a hold of its first beat of up to 8 cycles, and one of at most 9
beats any hold shorter than a stall. The granted first beat shows in the
cycle after it reaches the egress, with the 8-beat hold queue empty, and the
queue takes the beats that arrive while the MAC holds it. A frame of 9 beats
or fewer then has all its other beats in the queue. A longer hold of a longer
frame ends it with a closing beat once its first beat is taken, and it counts
EV_TX_SKIP.

A port is stalled in the (STALL+1)th cycle that a first beat is held. From the
next cycle it skips one queued frame per cycle with ``s_drop``, and when the
MAC finally takes the held first beat one closing beat follows. While a held
first beat is already closed in this way and nothing else remains, the port
reports itself idle, so MBIST entry never waits for a MAC that does not take
its beat.

To start a buffered frame right behind a cut-through frame with no idle
cycle, the egress predicts the end of the cut-through frame from the LSDU size
in its HSR tag, and it chooses the buffered frame at the predicted second-last
beat. It can only do so while the hold queue is empty, that is, when the MAC
took the cut-through frame's first beat without a hold. A frame that turns out
longer than its tag says is cut at the predicted end with a closing beat, and
counts EV_TX_SKIP, only when a buffered frame was chosen in this way.
Otherwise it goes out whole, marked bad, and counts EV_TX_FRAME, and one idle
cycle may follow it. Without a valid tag, one idle cycle follows the
cut-through frame.

EV_TX_SKIP counts skipped frames and every frame that the egress ends with its
own closing beat. EV_TX_FRAME counts every other frame that the MAC takes,
cut-through frames marked bad included. Skips can come together from the
readers of three buffers, a drop and a closing beat, so the egress keeps a
7-bit count of skips still to report and reports one per cycle. Every skip is
of a stored frame, and each buffer stores at most one frame per 8 cycles, so
the count stays below the 96 frames that three buffers can hold.

The metadata of a stored frame gives its whole length with the FCS. For a LAN
frame it also gives the path of the tag to insert, the configured NetId and
the LAN bit of the frame's own RCT LAN identity (1 for 0xB). The LAN bit does
not depend on the LAN buffer that holds the frame, so a frame from LAN A whose
RCT names LAN B is sent with LAN bit 1.

After ``rst_req`` the egress sends its closing beat 2 cycles later, within the
8 cycles that the control unit leaves before the core reset. A first beat that
is shown but not taken stays shown until it is taken, and then gets a closing
beat, or until the core reset withdraws it.

Duplicate discard
=================

Keys and entries
----------------

A frame's key is its source MAC address and its sequence number (the HSR
tag's on the ring side, the RCT's on the LAN side). A copy that crosses sides
keeps both, so one key names a frame in both tables. The source MAC is frame
bytes 6 to 11 read big-endian, so byte 11 is MAC bits 7 to 0. The set index
is source MAC bits 7 to 0 XOR sequence bits 7 to 0. The entry holds source
MAC bits 47 to 8 and the sequence number, so index and entry together give
the whole key and no two keys can match one entry.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Entry field
     - Bits
     - Meaning
   * - Source MAC 47 to 8
     - 40
     - Key, with the set index
   * - Sequence number
     - 16
     - Key
   * - ``fwd[0]``, ``fwd[1]``
     - 2
     - Forwarded from the client of index 0 or 1 (ring A and ring B in the ring table)
   * - ``delivered``
     - 1
     - Delivered to the other side
   * - Age
     - 4
     - Age tick of the entry, against the forget time
   * - Valid
     - 1
     -

Ring side and LAN side
----------------------

The ring-side table is looked up at beat 2 of every tagged ring frame that
does not carry the own NetId. The answer says whether the frame may be passed
on (no forward mark for its own port). The commit at the frame's end sets the
forward mark if the frame was passed on, and asks for delivery under the room
rule below. The LAN-side table is looked up and committed at the end of a LAN
frame, both in the same request pair.

Each frame sends either a NULL or a LOOKUP followed by a COMMIT. A frame that
is bad, malformed, a duplicate or without room still sends its COMMIT, with
neither the forward nor the delivery bit, which only releases its key. The
next frame's LOOKUP may come before this frame's COMMIT, because the commit
waits for the buffer's status.

An ingress keeps each frame in a slot from its first beat to its commit
request, and then in a commit entry until the buffer takes the commit. A ring
port has 8 slots and a LAN port 10, and both have 8 commit entries. The table
answers within 16 cycles of a request, which an assertion in the ingress
checks. A ring lookup is shown in cycle 3 of its frame, so the commit loads by
cycle 22. A LAN lookup waits for the frame's verdict and is shown in cycle 12,
so its commit loads by cycle 31. A commit entry then holds the frame for up to
20 cycles.

Minimum frames 8 cycles apart would need only 4 ring slots, 5 LAN slots and 4
commit entries. A fragment, however, takes a slot and a commit entry like any
frame and may follow a frame with no gap. The stores are therefore sized for
a minimum frame followed by two one-beat fragments every 10 cycles. Up to 7
frames then start in the 23 cycles that a ring slot is held at the answer
bound, and 7 in the 20 cycles of a commit entry. A LAN slot at the bound would
need 11, so the 10 LAN slots cover that pattern only at the table's usual
latency of a few cycles. A frame that finds no slot is dropped and counts
EV_RX_FRAME and EV_RX_OVERFLOW.

The same figures bound when a frame commits and counts its receive events,
counted from the edge at which its port takes the last word. When no other
frame of its port awaits its commit meanwhile, a LAN frame's lookup shows 5
cycles after that edge and is answered by cycle 21, its commit request shows
in cycle 24 and is answered by cycle 40, and the commit and its events follow
in cycle 43. A ring frame's lookup has shown at beat 2, so its commit comes
by cycle 39, or 26 cycles after the end of a longer frame. The counters
include the events from the second edge after the commit.

Frames around it add to this, because one request register carries all
requests of a port in order, heads before commits. A request holds the
register until the table takes it, at most 14 cycles at the answer bound,
since the table answers a lookup 2 cycles and a commit or NULL 3 cycles after
taking it. When the next request waits for an answer or a commit entry
instead, it shows at most 4 cycles after that answer, which comes within 16
cycles of its own request. Requests therefore show at most 20 cycles apart.
Between a LAN frame's last word and its commit request at most 28 requests
show: the heads and commits of the 9 frames ahead of it in slots, its own
head, and the heads of the 9 frames that can take slots behind it. Its commit
request shows within 20 x 29 = 580 cycles, and the frame commits at most 26
cycles later, 19 for the answer and up to 7 for commit entries ahead of it
that need no answer. That is 606 cycles. A ring port has 7 frames on each
side, so 22 requests, and each frame behind can keep commits out for the 3
cycles of its first beats, which gives 20 x 23 + 21 + 26 = 507 cycles. These
bounds hold at every load at which the table keeps its answer bound. The
ingress asserts the answer bound, and no testbench run measures the commit
time.

An ingress holds a new lookup while four of its lookups still await their
commits. The table keeps four keys per client in its compare set, and a
lookup that it refused would wait in the ingress's request register and keep
out the very commits that free those keys. The ingress's limit and the
table's keys per client must therefore change together.

A grant is decided at the commit and counts the compare set, that is, every
key from its lookup grant until its SRAM write is done. Both copies of one
frame can be in flight together, one from each port of a side, and exactly one
of them is granted. A granted commit sends its key to the other table as a
cross-insert. A cross-insert writes the delivery mark (into the LAN table) or
both forward marks and the delivery mark (into the ring table) as a new entry,
and a lookup joins the marks of every entry of its key in the set.

The room rule
-------------

Delivery is asked for only when the frame was stored whole and at least one of
its readers has room, and the frame is queued only for the readers that have
room. The delivery mark and the cross-insert follow only when a reader takes
the frame. A copy that no reader could take therefore never suppresses its
twin. After the commit, a reader skips a queued frame only when its MAC is
stalled or when it passes a lag limit that binds it (see `Lag limit`_). Such a frame
keeps its delivery mark, so its twin is discarded and the LAN whose reader
skipped it loses it. A reader that has skipped a frame has no room until it
has passed every committed frame, which keeps those losses to the frames
already queued for it.

Capacity and the ring it serves
-------------------------------

Each table holds 256 x ``TABLE_WAYS`` entries, 768 at the three ways built.
At the peak workload every port receives a new frame every 8 cycles, so each
table takes two commits of new keys and two cross-inserts per 8 cycles, an
insert rate of 0.5 per cycle (78 million per second). Spread over 256 sets, a
set takes an insert every 512 cycles on average. With round-robin replacement
an entry is overwritten by the ``TABLE_WAYS``-th insert after it into its set,
the third as built, so its mean life at peak is 3 x 512 = 1,536 cycles
(9.8 us).

The second copy of a ring frame reaches this block at most about one ring lap
after the first. Its entry is still present unless ``TABLE_WAYS`` more
inserts, three as built, have hit its set in between, which has a Poisson
probability with mean t/512 for a delay of t cycles. The table below gives the longest delay between the
copies for a chosen miss probability at peak, and the number of hops that
delay covers if a hop costs only this block's 11-cycle bound (70.4 ns). Links,
PHYs and MACs add to each hop, so real rings are shorter.

.. list-table::
   :header-rows: 1
   :widths: 16 14 20 20 30

   * - ``TABLE_WAYS``
     - Entries
     - Miss chance
     - Copy delay
     - Hops at 70.4 ns
   * - 2
     - 512
     - 1%
     - 76 cycles, 0.49 us
     - 6
   * - 3 (built)
     - 768
     - 1%
     - 223 cycles, 1.43 us
     - 20
   * - 3 (built)
     - 768
     - 0.1%
     - 97 cycles, 0.62 us
     - 8
   * - 4
     - 1024
     - 1%
     - 421 cycles, 2.69 us
     - 38

As built, the block therefore serves a ring of about 20 hops at the peak
workload with a 1% chance that a second copy misses. The covered delay scales
inversely with the insert rate, so at a tenth of the peak load three ways
cover 14.3 us (202 hops) at 1%. A second copy that misses is delivered to the
LANs a second time, with the same sequence number. Frames with the own NetId
never depend on the table.

The forget time (8 ticks of 50 ms, 400 ms, by default) bounds an entry's life
at low load. An entry is kept for FORGET to FORGET + 1 ticks after its last
write (see Tables). A table keeps every key for the whole forget time only
while new keys arrive at under 768 / 0.4 s = 1,920 per second. Above that
rate, capacity and not age ends entries.

Table protocol decisions
------------------------

Two Murphi models check the table protocol, as the document Duplicate-discard
protocol models describes. The messages model follows one key through the four
ingress slices and both tables, with each table atomic per request. It leaves
out a frame that enters from both sides within the cross-insert latency, an
entry lost while copies of its frame are in flight, and more than one key. The
pipeline model runs one table cycle by cycle, with one set of two ways, two
keys, two clients and the cross-insert register. It leaves out a lookup and a
commit taken in the same cycle, a second set, three or four ways, the skid
cycle of a ring B lookup that meets ring A's, and an entry that expires while
its own key is in flight. To finish within five minutes it runs once with one
slot per client, the sweep and ageing, and once with two slots per client and
without the sweep, ageing and cross-inserts. With the rules below both models
end without error, and each of the four rules found by the models makes its
model fail when it is taken out.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Rule
     - Failing case without it
     - Rule kept
   * - Pending forward
     - A copy returns on its own ring port before its first pass has
       committed, finds no forward mark and is passed on a second time
     - A lookup answers ``fwd_seen`` also when a lookup of the same key and
       client is still waiting for its commit and was answered without
       ``fwd_seen``
   * - Delivery only with room
     - A copy dropped for lack of space asks for delivery, takes the delivery
       mark, and its good twin is then discarded
     - Delivery is asked only for a copy that was stored whole and has a
       reader with room (see The room rule)
   * - Way tracking
     - A key's mark update lands on the way that it looked up, after
       cross-inserts have put another key there, and erases that key
     - Every write clears the way that any slot holds for another key in the
       same set and way, so that slot's update becomes an insert at the
       pointer
   * - Sweep cancel
     - The sweep reads a set with an expired entry at the pointer's way, a
       cross-insert writes that way, and the clear then removes the new key
     - Any write into a way of the set that the sweep has read cancels that
       way's clear, from the read on

The protocol then follows these rules.

* Each frame sends a NULL, or a LOOKUP and later its COMMIT. Answers come back
  per client in request order, never earlier than 2 cycles after the request
  is taken and within 16 cycles. A NULL answers all zeros and touches nothing.
* Each client has four slots in the table. A lookup needs a free slot, taken
  in turn, and the slot is free again once its commit's write is done, or at
  once for a commit with nothing to write.
* ``tq_ready`` depends only on the table's registers and the client's own
  request. A commit is taken once its lookup has been answered and the
  cross-insert queue has room for two.
* A lookup is granted in the cycle it is shown unless ring A's lookup takes
  the SRAM in that cycle. Ring B's then waits one cycle in a skid register and
  is answered one cycle later, and ring B's next request waits meanwhile. The
  SRAM goes to a lookup first, then to the cross-insert write, a commit write,
  the sweep clear and the sweep read.
* The compare set is the table's slots. A slot holds its key from the lookup's
  grant until its write is done. Every write tells every slot its key, set and
  way.
* The read data are taken at the grant and compared two cycles later. A way
  written in between still gives its marks if it holds the key, but not its
  place.
* At most one commit per client is taken per cycle. Its grant is decided in
  the cycle it is taken: granted means delivery was asked for and neither its
  own slot nor any slot of the same key carries the delivery mark. When both
  clients commit one key in one cycle, client 0's is granted first (ring A, or
  LAN A). A lookup answered in the same cycle does not see that commit.
* A commit answers with its grant and with the delivery mark as it found it,
  client 0's grant in the same cycle included. The ingress counts a good frame
  as a duplicate when either its lookup or its commit reports the mark. A
  copy that asked for no delivery, for want of reader room, therefore still
  counts EV_RX_DUP when its twin was delivered after its lookup.
* A write is a whole entry: the key, the slot's marks, the current age tick
  and the valid bit. It goes to the way that the slot knows for its key (from
  its lookup, or from a write of the same key since), or else to the pointer's
  way as an insert. A commit with no forward mark, no grant and no entry writes
  nothing.
* A cross-insert needs no lookup and always inserts at the pointer. It can
  leave a second entry of its key in the set, and a lookup then joins the
  marks of every matching way.
* The pointer moves only on an insert, to the next way, and on a sweep clear,
  to the first way cleared. A mark update leaves it.
* The sweep takes cycles that no lookup and no write wants, one set at a time.
  It reads a set in one free cycle and clears its expired ways in another.
* The clear after reset and MBIST writes every set in all ways at once, in 256
  cycles, before ``rx_tready`` rises.

The outcome of each collision follows from these rules.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Collision
     - Outcome
   * - Lookups from ring A and ring B in one cycle
     - Ring A's is granted. Ring B's is answered one cycle late, so its frame
       shows in cycle 11 if it cuts through
   * - Commits of one key from both clients in one cycle
     - Client 0's is granted. The other is not, and its frame counts
       EV_RX_DUP
   * - A lookup and a commit of one key in one cycle
     - The lookup does not see the commit. Its own commit later sees the
       first one's slot or entry, so it is not granted
   * - A second lookup of one key from one client before the first commits
     - Answered with ``fwd_seen``, so the second copy is not passed on,
       whatever the first commit brings
   * - A write into the way that a slot holds for another key
     - The slot's mark update becomes an insert at the pointer. Both keys
       keep an entry unless the insert evicts one in the usual way
   * - A write into a way of a set that the sweep has read
     - That way's clear is cancelled
   * - A cross-insert of a key that already has an entry
     - A second entry at the pointer. Lookups join the marks of both
   * - A write between a lookup's read and its compare
     - The written way gives its marks to the lookup if it holds the key, but
       the slot does not take its way
   * - A commit while the cross-insert queue has room for fewer than two
     - The commit waits. Lookups go on

Floorplan
=========

Outline
-------

The block is a 4:1 strip between the ring MAC block to the north and the
interlink MAC block to the south. The outline fixed at RTL freeze (see
`RTL freeze`_) was derived from the netlist of the frozen RTL at 62%
utilization of the area that the macros and their 20 um halos leave. The floorplan step sums
the synthesized netlist's cell area, with every flop at the size of its scan
flop, and grows it by 6% for the port buffers, the scan enable tree and
repair, which is what the first placement of the full RTL added.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area
   * - 16 buffer SRAMs with halos, 742.83 x 176.97 um each
     - 2.103 mm2
   * - 6 table SRAMs with halos, 824.48 x 158.78 um each
     - 0.785 mm2
   * - Macros with halos
     - 2.889 mm2
   * - Cells of the three-way netlist (120,799 cells) with scan flops
     - 3.053 mm2
   * - Cells as placed, 6% more
     - 3.236 mm2
   * - Core needed, 2.889 + 3.236 / 0.62
     - 8.109 mm2

The core is inset from the die by 20 sites (9.6 um) at each end and two rows
(7.56 um) at top and bottom. With n rows of 3.78 um the die is 3.78 n + 15.12
um high and four times as wide, rounded to the 0.48 um sites, and the core is
(4 x height - 19.2 um) x 3.78 n. The smallest n whose core holds 8.109 mm2 is
376, since 375 rows give 8.096 mm2, and 376 rows gave the outline fixed at RTL
freeze, 5745.60 x 1436.40 um (8,252,980 um2).

The repairs after release 1.1 raised the placed cells to 64.3% of the area
that this outline leaves, over the target of 62% +-2. The die therefore takes
the 2.5% that the locked limits allow for changes after RTL freeze (8,450,000
um2). The largest 4:1 outline within that area has 380 rows, since 381 rows
give 8,471,592 um2.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Die
     - 5806.08 x 1451.52 um, 8,427,641 um2
   * - Core
     - 5786.88 x 1436.40 um, 380 rows, 8.312 mm2
   * - Core left by the macros and halos
     - 5.423 mm2
   * - Utilization of that area after placement
     - 62.2%

The build fixes the die width at 5806.08 um (make variable ``DIE_WIDTH``),
and the floorplan step takes the number of rows whose die height comes
nearest a quarter of that width, which is 380. The outline therefore does not
follow the cell area of a later netlist. With ``DIE_WIDTH=auto`` it is
derived from the netlist again as above. The utilization is that of the
floorplan check on the placed layout of the RTL of commit 2dd773d on this
outline.

Before the RTL existed, the same sum with an estimated 2.0 mm2 of cells and
the 22 SRAMs of three table ways (2.889 mm2 with halos) gave a trial outline
of 5000 x 1250 um. The regions were planned on that outline and are scaled
from it.

Regions
-------

The regions of the trial outline are scaled in x by the die width over
5000 um and in y by the die height over 1250 um (1.1612 both), while the
macros keep their size, and then snapped to the rows and sites. Coordinates
are in um, with x from west to east and y from south to north.

.. list-table::
   :header-rows: 1
   :widths: 20 22 30 28

   * - Region
     - x (um)
     - y (um)
     - Contents
   * - Control column
     - 0 to 325.1
     - all
     - AXI4-Lite, registers, TAP, MBIST controller, reset synchronizers, scan
       ports
   * - West buffers
     - 418.1 to 1883.6
     - ring A 812.7 to 1206.7, LAN A 245.7 to 639.7
     - Two 2x2 blocks
   * - Table column
     - 2510.9 to 3295.4
     - 147.4 to 1317.0
     - Both tables, ways stacked
   * - East buffers
     - 3922.6 to 5388.1
     - as west
     - Ring B and LAN B blocks
   * - North band
     - 325.1 to 5806.1
     - 1206.7 to 1451.5 (1337.0 to 1451.5 over the table column)
     - Ring ingress and egress, cut-through path, ring-table requests
   * - South band
     - 325.1 to 5806.1
     - 0 to 245.7 (0 to 127.4 under the table column)
     - LAN ingress and egress, LAN-table requests

A buffer block is 2 x 702.83 + 60 = 1465.66 um wide and 2 x 136.97 + 120 =
393.94 um tall. The ring blocks sit right under the north band and the LAN
blocks right over the south band, 173.0 um apart (42 um on the trial outline),
so that the halos of the two blocks do not overlap and each ingress writes
its own buffer over a short path. The bands are about 245 um tall, and the
part outside the halos and the core inset holds 57 rows.

Placement holds the control units (``u_regs``, ``u_tap``, ``u_mbist``,
``u_ctrl``) in the control column, 200 um from the west edge of the die, and
keeps every other cell out of it. The reset stages' regions split the strip at
200 um, halfway between the west buffers and the table column, and halfway
between the table column and the east buffers (2,197 and 3,609 um, against
2,180 and 3,585 um on the outline of release 1.1). The other units are placed
by timing: holding each port's ingress, egress and buffer in its band or
quarter overflowed the table column's channels in every one of 14 trials (the
record of the units held in regions), since with three ways the column's
channels are about 80 um clear and the crossings between the halves
concentrate in them. The egress units of ring A, ring B and LAN B therefore
stay near the table column in release 1.1.

Macro placement
---------------

Every SRAM has its pins on one long edge. In each buffer block the upper pair
is placed R0, pins facing down, and the lower pair MX, pins facing up, around
a 120 um channel. The two SRAMs of a row stand 60 um apart.

The table column stacks the six table SRAMs as three pairs, each an R0 SRAM
over an MX SRAM around a channel between them. The north pair holds ring ways
0 and 1 around a ring-table channel, and the south pair holds LAN ways 1 and 0
around a LAN-table channel. The middle pair is ring way 2 over LAN way 2,
whose channel is shared by the two tables. Ring ways are therefore counted
from the north and LAN ways from the south, and every ring way lies north of
every LAN way, on the side of the north band that drives the ring table's
requests. The column keeps the scaled band and the halo clear at its top and
bottom, and the pairs are spread evenly over the rest of its height. Each
way's read data is captured at its pins in the channel it faces, so no read
path runs round another SRAM. Four ways would take two columns side by side
and a larger outline.

Channels
--------

An SRAM blocks Metal1 to Metal4, so over it only east-west signals on Metal5
can pass, beside the grid's Metal5 straps. North-south streams (LAN to ring
and back, table requests and answers) run in the vertical channels instead:
beside the control column (about 93 um), in the side channels on both sides
of the table column (about 627 um, 587 um clear of halos), at the east end
(418.0 um), and in the 60 um gaps inside each block.

.. list-table::
   :header-rows: 1
   :widths: 26 18 18 38

   * - Channel
     - Height
     - Clear of halos
     - Holds
   * - Buffer block
     - 120 um
     - 80 um
     - Write registers, hold delay cells and read-capture flops of four SRAMs,
       about 30% of the clear area
   * - Table
     - 123.1 um
     - 83.1 um (21 rows)
     - Read-capture flops (128) and pin drivers of the two ways that face
       it, and other table logic

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Edge
     - Layer
     - Pins, in order
   * - North
     - Metal2
     - Ring A over the west buffers (x 418.1 to 1883.5), ring B over the east
       buffers (x 3922.6 to 5388.0)
   * - South
     - Metal2
     - LAN A over the west buffers, LAN B over the east buffers, ``clk`` and
       ``rst_n`` at the centre (x 2893.0 to 2913.1)
   * - West
     - Metal3
     - From north to south: AXI4-Lite, TAP, scan, between y 1391.5 and 60.1

Each stream port keeps its MAC's pin order, the receive group first and the
transmit group second, each as ``tdata[0]`` to ``tdata[63]``, ``tkeep[0]`` to
``tkeep[7]``, ``tlast``, ``tuser``, ``tvalid``, ``tready``, with bit 0
westmost. The 152 pins of a port are spread evenly over its buffer's span,
9.7 um apart. The west edge carries 148 pins in the order of the port tables
of the interface specification.

Every port has a buffer, placed in the first four rows inside the core beside
its pin and held there through global placement. The placer puts ring B's
transmit registers near the centre, between ring A's cut-through path and the
buffers that they read. Left free, their port buffers gathered by the centre
tap and drove 2 mm wires from a few rows, and the current of those rows crowded
the Metal1 rails. Held at the pins, the long wires are repeated inside the
core, and the pins see the same buffer on every port.

Every port's register, the flop that launches an output or captures an
input (through at most two gates, and at most eight registers for one pin),
is placed in the eight rows inside the port buffers' rows, on the free site
nearest its pin, and held there through global placement like the buffers.
Left free in release 1.0, the transmit registers of ring A, ring B and LAN A
sat 1.5 to 1.8 mm from their pins (medians), so the MAC's transmit budget
went on the block's own wire. The floorplan check holds every port's register
within 100 um of its pin; a port whose logic reaches more than eight
registers, such as a transmit ready, is judged by its nearest one.

Routing layers
--------------

Metal1 to Metal5 carry signals. Metal5 and TopMetal1 carry the grid, and
TopMetal2 is left to the chip. In IHP's stack Metal1, Metal3 and Metal5 run
east-west, and Metal2, Metal4 and TopMetal1 north-south.

Power grid
==========

Taps
----

Supply enters only at five VDD and five VSS taps, where the chip's TopMetal2
straps cross the strip, at x = W/10, 3W/10, 5W/10, 7W/10 and 9W/10 of the die
width W. At W = 5806.08 um they are 580.61, 1741.82, 2903.04, 4064.26 and
5225.47 um. The tap places and the TopMetal1 pitch (W/50, 116.12 um) are
rounded to 0.01 um so that they stay on the manufacturing grid. As built, the
middle of a pin pair's gap lies 5 um west of these places (10 um at the
centre tap), since the grid step places a pair's strap centre where a lower
edge was meant. The integration notes give the pins as built. The block's
supply pins are TopMetal1 shapes under those straps only, the full height of
the core, VDD west of VSS with 4 um between them. Each is 10 um wide, and 20
um at the centre tap, which falls on the table column where few rows run.
TopMetal1 straps run north-south at a fixed pitch between the taps, Metal5
straps east to west, with vias at every crossing, down to the Metal1 rails and
to the SRAMs' Metal4 supply pins.

Drop limit
----------

Static drop is linear in current, so 2% at 1.25 times peak power is 1.6% at
peak power. The drop analysis runs at the typical corner (1.20 V, 25 C), the
default of the power check, since the locked limits name no power corner. The
limit at peak is therefore 1.6% of 1.20 V = 19.2 mV per rail (24 mV at 1.25
times peak). If the power corner were moved to slow, the limit would become
1.6% of 1.08 V = 17.3 mV.

Current-density limit
---------------------

The current density in every grid wire and via must stay under 70% of the
technology LEF's ``DCCURRENTDENSITY`` at 1.25 times peak, which is 56% at
peak. The values below are the LEF's (``AVERAGE``). The project's script
applies the cut-layer figures per cut. That reading is an assumption to
confirm against the kit's layout rules, since read per square micron of cut
the Via1 limit would be 0.4 x 0.19 x 0.19 = 0.014 mA per cut.

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - Layer
     - LEF limit
     - 56% (peak)
     - Unit
   * - Metal1
     - 1.0
     - 0.56
     - mA per um of width
   * - Via1 to Via4
     - 0.4
     - 0.224
     - mA per cut
   * - Metal2 to Metal5
     - 2.0
     - 1.12
     - mA per um of width
   * - TopVia1
     - 1.4
     - 0.784
     - mA per cut
   * - TopMetal1
     - 15
     - 8.4
     - mA per um of width
   * - TopVia2 (chip)
     - 10
     - 5.6
     - mA per cut
   * - TopMetal2 (chip)
     - 16
     - 8.96
     - mA per um of width

Metal5 straps
-------------

Because TopMetal1 runs north-south, the current along the strip flows in
Metal5 and the Metal1 rails, over up to W/10 = 580.61 um either side of a
tap. Two conditions size the Metal5 straps, and the current density of the
rails sets them.

Static drop gives the first. The peak is the power of the workload's
line-rate window, which sign-off's power check takes from the run's
``window_start_ns`` and ``window_end_ns``: 264.8 mW at 1.20 V on the layout of
release 1.0, 19% over the 222.7 mW average of the whole run. Sized at 1.25
times it and spread evenly along the strip:

* Each rail carries 1.25 x 264.8 mW / 1.20 V = 275.8 mA, so each tap feeds
  55.2 mA, 27.6 mA each way.
* A current fed evenly along a run of length L drops I R L / (2 S), with the
  sheet resistance R of Metal5 (0.103 ohm per square in the LEF) and the total
  strap width S of one rail across the strip.
* Of the 24 mV limit at 1.25 times, 1.25% of the supply (15 mV) is given to
  Metal5 and the rest to vias, rails and TopMetal1. Then S = 27.6 mA x 0.103
  ohm x 580.61 um / (2 x 15 mV) = 55.0 um per rail.

The rails give the second. They run beside the straps, so the current along
the strip divides between them in proportion to width over sheet resistance.
A net has 190 rails of 0.44 um on Metal1 (0.135 ohm per square), which
conduct as much as 191.4 / 3 um of Metal5. Where Metal5 conducted about as
much as the rails, the first drop analysis found rails near the taps at 0.979
mA/um, 140% of their limit at 1.25 times the workload. The straps are therefore
given three times the rails' conductance, which leaves the rails a quarter of
the current along the strip.

* S = 3 x 190 x 0.44 um / 0.135 x 0.103 = 191.4 um per rail, which exceeds
  the 55.0 um that drop needs.
* Straps every six rows (22.68 um) fit 63 whole pitches in the 1436.40 um core
  height, so each strap is 191.4 / 63 um rounded up to 0.1 um, which is 3.1 um.
  The two rails take 2 x 63 x 3.1 = 390.6 um of the core height, 27% of
  Metal5's tracks.

Each strap is centred on a rail of its own net, VSS on even row edges and VDD
on odd ones, so that the stacks from the rails to TopMetal1 pass no strap of
the other net. Every rail is tied up to TopMetal1 by stacks of five cuts a
level, under the taps as under the other straps. The drop analysis joins
each cell's supply-pin shapes through the cell, so a row of cells conducts
about twelve times as well as its bare rail; with stacks as wide as a tap the
rails beside each tap took the strip's current, 0.657 mA/um at 1.25 times the
window's power, where five cuts leave 0.429 mA/um (the record of the drop and
current density at 1.25 times peak). The drop analysis of each layout checks
the estimate, and the project's current-density check judges every grid wire
and via, and every row on a cell's supply pin by the rail current across and
beside its cell (a row off every rail fails as open). A tap carries up to
57.8 mA at 1.25 times the window's power (64.2 mA at the 20 um centre tap),
which needs 5.5 um of TopMetal1 at the 70% limit and 59 TopVia1 cuts, both
inside a 10 um tap.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 42

   * - Clock
     - func
     - mbist
     - shift
     - Source
   * - ``clk``
     - 6.4 ns
     - 6.4 ns
     - 40 ns
     - Core clock, the 10GBASE-R word rate
   * - ``axil_clk``
     - 12.8 ns
     - 12.8 ns
     - 40 ns
     - Half rate from the source of ``clk``, rising on every other rising
       edge of ``clk``
   * - ``tap_tck``
     - 50 ns
     - 50 ns
     - 40 ns
     - Asynchronous to both

The SDC clock names equal the port names. Setup uncertainty is 0.2 ns and hold
uncertainty 0.05 ns in every mode, with 5% on-chip variation on cells and
nets. Setup is signed off at the slow corner (1.08 V, 125 C), hold at slow
and fast.

Modes
-----

``func`` is normal operation. ``mbist`` runs every clock at its functional rate
with the SRAMs driven from their BIST pins. The SRAM Liberty gives
``*_BIST_EN`` no timing arc, conditions its checks on ``*_MEN`` and
``*_BIST_MEN``, and times ``DOUT`` from ``*_CLK`` only, so ``*_CLK`` and
``*_BIST_CLK`` share one clock net in every mode and any case analysis that
separates the two modes acts on pins that the Liberty conditions on. In
``shift``, ``scan_en`` and ``scan_mode`` are 1 and every clock runs at 25 MHz
from its own port.

Related clocks
--------------

``clk`` and ``axil_clk`` are timed together as related clocks. A path between
them has one core period, 6.4 ns, in both directions, because every
``axil_clk`` edge coincides with a ``clk`` edge. There is no multicycle path
between them. A signal that the core domain sends to the AXI side must hold
for two core cycles, or be a level in a handshake, because ``axil_clk``
samples it on every other ``clk`` edge only.

The chip delivers the two clocks at the block's ports with a skew of at most
150 ps in either direction. That skew is invisible to sign-off of the block
alone, so it is added to the uncertainty of every path between the two clocks,
in both directions, which gives 0.35 ns for setup and 0.20 ns for hold.

TAP crossing
------------

``tap_tck`` is asynchronous to both other clocks. An MBIST start crosses from
``tap_tck`` to ``clk`` as a level that rises at the edge leaving Update-DR and
falls at the next rising edge, so it is high for at least 50 ns, over seven
core cycles. The core samples it through a two-flop synchronizer and takes
each rising edge as one request. No acknowledge returns, so the start needs
no ``tap_tck`` edge after Update-DR and the level may stand while ``tap_tck``
is stopped. The synchronizer and the flop that holds the last level seen have
no reset and follow the level during a core reset too, while the request flop
is held low. A level that rises during a core reset, or stands over one,
therefore starts nothing. A TAP reset only drops the level, which starts
nothing either.

The status for MBIST_STATUS crosses as a copy under a two-phase request and
acknowledge handshake. Each time the acknowledge of the last copy has come
back through its synchronizer, ``tap_tck`` loads that copy into the TAP and
toggles the request. When the core sees the request change, it loads a new
copy from the live status and toggles the acknowledge in the same cycle. The
copy therefore stands still from more than two ``tap_tck`` cycles before the
edge that loads it until at least two core cycles after, and a capture never
mixes two states. The core side of this handshake has no reset, because a core
reset clears all 25 status bits in one cycle and would otherwise change the
copy while ``tap_tck`` loads it. The cleared status reaches the TAP with the
next copy instead. The core answers a request within about 32 ns, so a round
takes three ``tap_tck`` cycles at 20 MHz or less, and a capture shows the
status as it stood after the sixth rising edge before the Capture-DR edge.

Every crossing path, the status copy's included, is bounded by
``set_max_delay`` 6.4 ns, and none has a hold check.

Transition limits
-----------------

Every mode sets two transition limits, and both hold at every corner. A pin on
a clock path (the tree's buffers and inverters, the clock gates and the clock
pins of flops and SRAMs) must switch within 150 ps. That is sign-off's limit
at clock pins at the typical corner, and the clock tree is built to meet it at
the slow corner too, so that insertion delay and skew change little between
corners. Every other pin must switch within 1.5 ns, which is 60% of the
2.507 ns where the cell library's delay tables end (its own
``max_transition``). The margin covers the difference between the router's
estimate and the extracted wiring, so that no delay is read beyond the
tables, and 1.5 ns is under a quarter of the core period. The SRAM inputs keep
their own Liberty limit of 0.595 ns, which is tighter.

Clock tree
----------

``clk`` enters at the middle of the south edge and reaches about 34,300 sinks:
11,300 flops and 634 clock gates on the port's net, the flops behind the
gates, and the 76 clock pins of the SRAMs. The tree follows the data flow in
three levels, which ``flow/cts.tcl`` builds by finding every object by query.

* Leaves. Each SRAM's clock pins share one leaf net with the flops that
  capture its read data, driven from a buffer placed at their centre. The read
  path has about 0.25 ns to spare (see `SRAM timing`_), so the SRAM and its
  capture flops must see the same edge. A tree that balances the SRAM against
  the whole block instead leaves it 150 to 300 ps off its capture flops.
* Regions. The strip is cut into four regions halfway between the macro
  columns: the control column, the west buffers, the table column and the east
  buffers, each band going with the macros beside it. Every other sink of the
  port's net, the SRAM leaves included, hangs from a tap buffer on the strip's
  axis in the middle of its region, and the tree builder balances the tree
  behind each tap within 150 ps. The table column is the exception: its
  ways stand one above another across the strip, no clock layer runs upright
  over a way, and a net with pins below and above a way would be routed round
  one of its 784 um ends, too long for a 150 ps edge. Each band of rows
  between the ways, below the lowest and above the highest has its own tap at
  the column's side nearer its sinks, and the region's rows on either side of
  the column a tap each, so no net of the table trees crosses a way.
* Trunk. The tree builder buffers the net from the port to the taps,
  and its top levels are routed on a non-default rule with twice the
  spacing. No wire of the tree runs more than 350 um between two of its
  cells. Runs of 700 to 900 um along the axis, behind the largest inverters,
  gave edges of up to 0.2 ns at the slow corner. A rule with three times the
  width was tried on those nets and came out slower after extraction.

Clock nets are routed on Metal3 to Metal5, above the pins and rails that
crowd the lower layers, so that the routed tree keeps the delays it was
balanced on. The tree's edges aim at 110 ps at the slow corner, since routing slows the inner
edges of the SRAM leaves and gate subtrees by up to 50 ps, and the ECO upsizes the driver of
any clock net whose edges come within 10% of the 150 ps limit. The ECO times the routed layout
on parasitics extracted with the technology's via resistances, as sign-off extracts them.
Placement, the tree and routing repair estimate wires from the same extraction rules and via
resistances; with the platform's fitted layer figures, which give each via a tenth of its
resistance, release 1.0 lost 0.80 ns of setup between the tree stage and routing.

The timing rounds on the routed layout follow these rules (the record of the three sign-off
misses of release 1.1 gives the runs behind them; the rounds are ``5_3_eco`` to
``5_7_eco``):

* The nets behind ``scan_mode``, which every mode holds constant, are repaired with the case
  analysis lifted, to 10% inside their limits, since sign-off judges their edges too.
* Each round judges the clock nets' edges on wires extracted in the round's own session with the
  cells' views loaded, as the final stage and sign-off extract them, and times the repairs on
  the stage's extraction.
* A leaf net over the clock edge aim behind its strongest driver drives the registers more than
  80 um away through a buffer half way to them. Only registers are split off: a tree net split
  so grew a chain of buffers, one a round, and one split once read worse at the new buffer.
* The last round times the functional mode as sign-off does, scan held. In it, a register that
  an input port reaches with under 400 ps of setup to spare, on either extraction, carries
  150 ps more setup margin and the difference by which the views' wires read the path shorter.
  It takes its clock through one more buffer, about 100 ps at slow, where its clock comes at
  most 100 ps after the mean arrival (sign-off allows port registers 300 ps), the paths it
  launches keep 300 ps and its hold and removal checks 150 ps. Clock gates are left as they
  are. This delays the ring B lookup compare's registers, whose input paths run two repeated
  wires of about 1 mm each.
* A routing call that leaves violations is followed by another, up to eight.

The rounds time parasitics extracted in a session without the cells' views, and the final stage
extracts with them loaded. The two distribute the same wires otherwise: one tree net read 156 ps
at its far pin in a round and 212 ps in the final stage, and on the first layout of the repaired
RTL a ring B input path read over 0.3 ns in the last round, -0.225 ns in the final stage and
-0.024 ns at sign-off. Extracting every stage with the views made the rounds repair far more
(2,091 hold buffers in the first) and left the final layout 0.158 ns short, so the flow keeps the
first extraction for the repairs and uses the second only where the rules above say (open; the
record of the function repairs).

``axil_clk`` reaches only the AXI4-Lite side of the registers in the control
column. Every one of its edges is a ``clk`` edge, so a tree of its own, about
0.5 ns deep against about 2.7 ns for ``clk``, would only put hold delay cells
on every path between the two. A chain of buffers at its port therefore
delays it until it reaches its registers no earlier than 60 ps before the
mean arrival of ``clk``. The last buffer can overshoot by up to its own delay
(106 ps late on the final layout). Sign-off times that offset with the
propagated clocks, on top of the 150 ps that the chip may add at the ports.
``tap_tck`` is asynchronous and keeps a small tree of its own.

The clock tree stage reports insertion delay and skew for every clock and
region, how far each SRAM's clock lies from its capture flops, and setup
before and after the tree. The figures of the signed-off layout are in its
run record.

Resets
======

Each domain has its own reset, released through a synchronizer of its own
domain. A reset of one domain alone leaves the other domains running, and no
port accepts a transfer while the logic behind it is in reset. The minimum
lengths are below. Each covers its synchronizer, the handshakes across the
domain's edge and the pipeline that the reset must clear, as the last column
says.

.. list-table::
   :header-rows: 1
   :widths: 14 16 42 28

   * - Reset
     - Minimum
     - Alone, it
     - Length covers
   * - ``rst_n``
     - 8 ``clk`` cycles (51.2 ns), with ``clk`` running
     - Ends every transmit frame in progress with a closing beat, then resets
       the core: traffic, buffers, counters, configuration and MBIST state.
       It then clears both tables before any ``rx_tready`` rises. The AXI
       side takes no address while the core is in reset. A TAP start made
       during the reset is ignored, and none is taken again after it. The
       TAP's status copy keeps its value until the next copy shows the
       cleared status.
     - Two cycles of synchronizer, one closing beat, and four ``axil_clk``
       cycles for the AXI side to see the reset
   * - ``axil_rst_n``
     - 4 ``axil_clk`` cycles (51.2 ns), with ``axil_clk`` running
     - Drops or completes the transfer in progress, without a response, and
       changes nothing else. It may be asserted at any time. A synchronizer
       asserts the AXI side's reset at an ``axil_clk`` edge, and the AXI-side
       address and data registers carry no reset, so it never changes a
       signal that the core is sampling. For the same reason
       ``axil_rdata``, ``axil_rresp`` and ``axil_bresp`` are undefined while
       their valid is low. Configuration, counters and traffic are kept.
     - Two cycles of synchronizer and two cycles for the core side to see
       the request lines fall
   * - ``tap_trst_n``
     - 50 ns, ``tap_tck`` need not run
     - Returns the TAP to Test-Logic-Reset with IDCODE selected. An MBIST run
       and its results are kept.
     - The asynchronous assertion. The release passes a two-flop synchronizer
       on ``tap_tck``, so ``tap_tms`` must be high at the first two
       ``tap_tck`` rising edges after it. The core sees the start level and
       the status request fall within four ``clk`` cycles, well before the
       TAP leaves reset

``clk`` and ``axil_clk`` must run during a core or AXI reset, because both
edges of these resets fall on clock edges. A core reset is seen after two
``clk`` cycles as ``rst_req``. The transmit ports then close their frames,
and the core reset is asserted at a ``clk`` edge eight cycles after
``rst_req``, so that every closing beat has been taken. In scan mode the core
reset comes straight from the port. After ``rst_n`` rises the core leaves
reset through the same path and then through the reset tree below, and the
table clear takes 256 cycles before ports open. The interface specification
gives the cycle bounds that the testbench checks.

Core reset tree
---------------

The core reset synchronizer sits in the control column at the west end of the
strip, 5.6 mm from the east end, which is too far for a recovery path of one
core cycle. Its release is therefore retimed by a stage of flops in each
region, so that no recovery or removal path runs further than from one region
into the next. Each stage is a reset synchronizer (``rbx_reset_sync``) fed by
the stage before it. It asserts its output at once, in the same cycle as the
core reset, and releases it after its own flops. The west, table and east
stages form a chain along the strip, with two flops each. The control
column's stage is fed by the synchronizer beside it and has eight flops, so
the control column is released last.

.. list-table::
   :header-rows: 1
   :widths: 22 14 44 10 10

   * - Stage
     - Region
     - Units reset
     - Release after the synchronizer
     - Release after ``rst_n`` rises
   * - ``u_ctrl.u_core_sync``
     - Control column
     - None directly. It feeds the west and control stages
     - 0
     - 10
   * - ``u_reset_west``
     - West buffers
     - ``u_ingress_ring_a``, ``u_ingress_lan_a``, ``u_pass_ring_a``,
       ``u_buffer_ring_a``, ``u_buffer_lan_a``, ``u_egress_ring_a``,
       ``u_egress_lan_a``
     - 2
     - 12
   * - ``u_reset_table``
     - Table column
     - ``u_ddt_ring``, ``u_ddt_lan``, ``u_read_xbar``
     - 4
     - 14
   * - ``u_reset_east``
     - East buffers
     - ``u_ingress_ring_b``, ``u_ingress_lan_b``, ``u_pass_ring_b``,
       ``u_buffer_ring_b``, ``u_buffer_lan_b``, ``u_egress_ring_b``,
       ``u_egress_lan_b``
     - 6
     - 16
   * - ``u_ctrl.u_reset_control``
     - Control column
     - The sequencer in ``u_ctrl``, ``u_regs``, ``u_tap`` (its MBIST
       request), ``u_mbist``
     - 8
     - 18

The ring and LAN units of each half take their buffer region's stage,
although their ingress and egress logic lies in the north and south bands.
The read crossbar's channels run from the buffers of both halves to the
egress ports, so the crossbar takes the table column's stage, which is one
region from every channel. Each stage's flops are placed in its region, and the
floorplan check holds every load of a stage to its region or the next one
along the strip. In release 1.1 the west stage still releases flops of
``u_egress_ring_a`` in the east region, and the east stage flops of the B
ports' egress and ingress in the west region; the check lists these as
misses by stage, unit and region, and fails on any other, or on a listed miss
that no load shows any more.

The control column comes last because the sequencer starts the table clear
in its first cycle and the registers pass on MBIST requests, so every unit
must be out of reset before either acts. The tree adds 8 ``clk`` cycles to
the release: the ports open 8 cycles later and the AXI port takes addresses 4
``axil_clk`` cycles later than with the synchronizer alone. Assertion is not
delayed. In scan mode each stage passes its input through its bypass
multiplexer, as the synchronizer does, so every reset net follows ``rst_n``
directly. The four-state reset check reads every stage's output and fails
unless the release follows the table above, cycle for cycle, after every core
reset, and every stage follows ``rst_n`` in scan mode.

MBIST
=====

MBIST runs March C- on every SRAM through its BIST pins at core rate, all
collars in parallel and both ports of each two-port SRAM. It is started by
the MBIST_CTRL register or the TAP's MBIST_START instruction, and is entered
only with the ports closed.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Step
     - Action
   * - 1
     - The request is taken and status shows MBIST busy at once. A request
       during the table clear after a core reset waits until the ports open,
       and a request while MBIST is busy, the clear that ends the run
       included, is ignored.
   * - 2
     - Every receive port finishes the frame it is taking and then holds
       ``rx_tready`` low. Every transmit port finishes the frame it is
       sending and then holds ``tx_tvalid`` low. A port whose MAC holds a
       first beat past the stall limit counts as idle once that beat is
       closed (see Egress).
   * - 3
     - Once every ingress, egress, buffer and table is idle, the ports are
       closed and the functional SRAM enables are held off. A buffer counts
       as idle once no frame is being written into it and no status or
       commit is pending, so frames still queued for the closed transmit
       ports do not hold MBIST off. They are lost, because the March test
       overwrites the SRAMs, and the clear in step 7 empties their queues.
   * - 4
     - After 8 guard cycles, ``*_BIST_EN`` is raised, the previous results
       and MBIST done are cleared, and the March test runs. It runs fully on
       port A and then fully on port B of each two-port SRAM, and twice on
       port A of each single-port SRAM, with a solid data background only.
   * - 5
     - The results are latched and ``*_BIST_EN`` falls. After the MBIST
       controller's 8 guard cycles status shows MBIST done, while MBIST busy
       stays set.
   * - 6
     - The control unit sees the MBIST controller finish and holds the
       functional enables off for its own 8 guard cycles.
   * - 7
     - The datapath gets ``clear`` for 4 cycles. The functional enables then
       rise, before the table clear starts, because the clear writes the
       SRAMs. After 8 guard cycles both tables are cleared in 256 cycles, as
       after a core reset.
   * - 8
     - The ports open and MBIST busy falls. Each ingress discards beats up to
       the first ``tlast``.

The functional enables stay off for 8 cycles on each side of each
``*_BIST_EN`` change, where the SRAM datasheet asks for one. Both the MBIST
controller and the control unit keep such a guard after the test, and the
two guards follow each other.

The ports reopen exactly 283 cycles after MBIST done rises. The figure is
counted from the ``clk`` edge at which MBIST_DONE rises to the edge at which
``rx_tready`` rises on every receive port, and the first beat can be taken at
the next edge. STATUS.PORTS_OPEN rises and MBIST busy falls
one edge earlier, 282 cycles after MBIST done. The figure does not depend on
``TABLE_WAYS``, because the clear writes every way of a set in the same
cycle. The steps add up as follows.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Edge after MBIST done
     - Cycles
     - Event
   * - 0
     -
     - MBIST done rises and the MBIST controller's busy falls
   * - 2
     - 2
     - The control unit registers the busy and leaves its wait, and its guard
       starts
   * - 10
     - 8
     - The guard ends and ``clear`` rises
   * - 14
     - 4
     - ``clear`` falls and the functional enables rise
   * - 22
     - 8
     - The guard ends
   * - 23
     - 1
     - The control unit sends the table clear start
   * - 24
     - 1
     - Both tables start clearing
   * - 280
     - 256
     - Both tables have cleared their 256 sets, one a cycle
   * - 282
     - 2
     - The control unit registers the end of the clear and opens the ports.
       STATUS.PORTS_OPEN rises and MBIST busy falls
   * - 283
     - 1
     - ``rx_tready`` rises on every receive port

A run with idle ports takes about 5,460 core cycles (34.9 us) from the start
to the ports reopening, most of it for March C- (10 operations on 256 words,
on port A and port B). Before it comes the time to finish the frames in
flight, at most one maximum frame (191 cycles), or the stall limit for a MAC
that holds a first beat.

The results hold one fail bit per SRAM, 16 + 2 ``TABLE_WAYS`` bits in all
and 22 as built: bit 4 p + k for SRAM k of port p's buffer, 16 + w for way w
of the ring-side table and 16 + ``TABLE_WAYS`` + w for way w of the LAN-side
table. The MBIST_FAIL register shows them in its low bits. The TAP's
MBIST_STATUS register is 19 + 2 ``TABLE_WAYS`` bits long, 25 as built, and
holds them in its low bits under MBIST_FAIL, MBIST_DONE and MBIST_BUSY (bits
22, 23 and 24 at three ways). The interface specification gives both
registers.

Scan test
=========

The design is full scan with 16 chains, each within one clock domain, stitched
by location after placement.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chains
     - Clock
     - Content
   * - 0 to 13
     - ``clk``
     - The core domain, 2,443 or 2,444 flops per chain in the layout of
       commit 853ba1c, the longest at most 5% longer than the shortest
   * - 14
     - ``axil_clk``
     - The whole AXI-side domain, about 90 flops
   * - 15
     - ``tap_tck``
     - The whole TAP domain, about 80 flops, two of them on the falling edge

The 5% balance applies to the 14 core chains only, since the other two domains
are far smaller than a core chain. A shift pattern takes 2,444 cycles,
97.8 us at 25 MHz. Clock gates are ``sg13g2_slgcp_1`` behind
``rbx_clock_gate``, with the test enable on ``scan_en``. ``scan_mode`` holds
the SRAM enables off, bypasses the reset synchronizers and lets the scan
clocks through. RTL ties ``scan_out`` to 0, and the layout connects each chain
from ``scan_in[n]`` to ``scan_out[n]``. The TAP serves the block's own test,
since its ports do not reach package pins, so boundary-scan instructions are
left to the chip's TAP.

Verification
============

The reference model (``model/rbx_model.py``, Python with the standard library
only) gives the frames expected at each port and the counters for a list of
received frames. It takes the frames in the order of their last beats, which
is the order of their commits, with the room that each reader had as an input
of each frame. It leaves out timing, so it says nothing about the order of
frames from different sources at one port, about stalls, or about closing
beats other than that of a frame that is too long. Nor can it tell whether a
ring frame cut through or waited, so it passes every bad tagged ring frame on
marked bad, and the testbench states for each bad ring frame of its stimulus
whether it waits. Its own tests run with
``python3 -m unittest`` in ``model/``. The self-checking
testbench is written from this specification and the interface specification
by an author other than the RTL's. Its workload run offers minimum-size frames
at line rate on all four receive streams, every frame unique, and prints
``FIGURE line_rate_pct``, the lowest transmit occupancy of the four egress
ports in the measured window (goal at least 99). The latency run prints
``FIGURE passthrough_cycles`` (goal at most 11). Other runs cover duplicates
from both sides, own-NetId and returning frames, errors and malformed frames,
overflow, a stalled MAC, the pass-through reader, each reset alone and
together in mid-traffic, MBIST entry and exit during traffic, and the TAP and
registers. The design review lists which run covers each fault found.

RTL freeze
==========

The RTL was first frozen at commit 9291cb4 with two table ways. It is frozen
again at commit 72d9bb8 with three ways, the planned size, and the outline is
fixed from that RTL, as derived under `Outline`_, at 5745.60 x 1436.40 um
(8,252,980 um2). After the repairs that followed release 1.1 the placed cells
no longer fitted it, and the outline grew by the 2.5% that the locked limits
keep for changes after the freeze. The die is now 5806.08 um wide and 1451.52
um high, and its area is 8,427,641 um2 (``die_area_um2``, at most 8,450,000).

After the freeze, an RTL change needs a reason from a report, a review or a
failing test, and its commit message must give that reason. The allowance is
now spent, so a changed RTL must fit this outline. The floorplan check holds
the placed cells to 62% of the 5.423 mm2 that the macros and halos leave,
give or take 2 points, which is 3.254 to 3.471 mm2 of cells. The placed
layout of the RTL of commit 2dd773d on this outline holds 62.2%, about 3.373
mm2, so a change has about 0.10 mm2 of room upward.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Commit
     - Change
     - Reason
   * - 72d9bb8
     - ``TABLE_WAYS`` = 3, 22 SRAMs
     - The planned size. The 217 cells between two and three ways (0.2%) do
       not choose between them, and three ways serve a ring of 20 hops at
       peak load and 1% miss, against 6 at two (`Capacity and the ring it
       serves`_)
   * - 46600fc
     - Lag backlog counted from each reader's read position
     - With 1528-byte frames at line rate from one port, every second frame
       was lost at the egress ports fed from that buffer (buffer unit test
       ``full_rate``, testbench run ``third_reader``)
   * - d34e025
     - Core reset release retimed per region
     - The layout's last timing miss was a recovery path of 5.6 mm in one
       cycle from the core reset synchronizer to ``u_ingress_ring_b``
       (`Core reset tree`_)
   * - 5711ff4
     - A waiting cross-insert takes the table's write register over from a
       held commit
     - The table unit test ``order`` failed at two, three and four ways: a
       commit loaded a cycle ahead was written before a cross-insert that
       was ready first, against the table protocol's write order
   * - e14e026
     - Range assertions on the slot and reader indices of the ingress slices,
       tables and buffers
     - Synthesis warned of 32 reads that can pass the end of arrays of 3, 9
       and 10 entries (design review R38). The assertions add no logic, and
       synthesis gives the released netlist byte for byte
   * - f70b7ec
     - Buffer status queue of 16 entries (ring) and 18 (LAN)
     - Bursts of one-beat frames wrapped the 8-entry queue, and good frames
       left with other frames' sequence numbers (design review R44)
   * - ded6bb4
     - Buffer collision assertion limited to the half that the reader needs
     - The assertion fired on legal traffic in a full buffer, where the data
       were right
   * - 22bfb38
     - Cut-through grant with at most one beat ahead behind a cut-through
       frame
     - A frame granted behind a held cut-through frame was closed after a
       legal hold of 7 or 8 cycles (design review R45)
   * - e613321
     - TAP start as a level whose rising edge the core takes, and the status
       copy under a handshake
     - A TAP start was taken again after every core reset, and a capture
       could mix the status before and after a core reset
   * - 28e63d7
     - LSDU size of n - 18, or n - 22 with a VLAN tag
     - IEC 62439-3 counts the octets after the Length/Type field, and good
       frames with that size were dropped as malformed
   * - 12b2e6a
     - Delivery mark taken from the commit's answer as well
     - A copy without reader room counted EV_RX_OVERFLOW instead of
       EV_RX_DUP behind a twin delivered after its lookup
   * - 83a76cb
     - Age tick ends only after a whole sweep pass
     - With a short AGE_TICK, forgotten entries matched again once the
       4-bit age wrapped
   * - dcbe35a, 5d531ca, 570df88
     - Pin limit of 232 beats per reader
     - A slow reader made the readers of its buffer that keep up lose
       frames (design review R46)
   * - e9c7f89
     - Lag limits of the pin plus the frame (480 beats) and of the stored
       frames plus the frame (232 beats) in place of the pin limit
     - LAN readers that waited behind the other ring's frame skipped frames
       that the buffer held with room, and their twins were discarded
       (design review R47)
   * - 7d6f3c0
     - The stored-frame limit binds only a reader whose port's MAC has held
       first beats 32 cycles since it caught up, or while fewer than 8
       descriptors are free
     - The stored-frame limit skipped a frame that a reader took with room
       while its port sent another source's frame and short frames were
       stored behind it, at both LANs and at a ring port (design review R48)
   * - 2d1b86c
     - The stored-frame limit binds a reader that holds 25 or more
       descriptors itself, in place of every reader while fewer than 8 are
       free
     - A slow reader's stored frames turned the limit on for the readers of
       its buffer that keep up, which skipped a frame taken with room, at
       the LAN ports and at a ring port (design review R49)
   * - e9c7f89
     - Table sweep held until the table clear has run
     - After reset the sweep read a set before the clear, whose unwritten
       ways gave an unknown expired flag in four-state netlist simulation
