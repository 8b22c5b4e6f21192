=========================================
Thomsonite-RBX interface specification
=========================================

Seen from outside, Thomsonite-RBX is four full-duplex Ethernet stream ports
on one core clock, an AXI4-Lite register port on a half-rate clock, a test
access port on its own clock, and scan. Frames received on a ring port are
passed on to the other ring port and delivered, translated, to both LAN ports.
Frames received on a LAN port are translated and sent to both ring ports. This
document gives everything that you can observe at those ports, fully enough
to verify the block from, including the outcome wherever two requests meet on
one address or resource. Items marked with a decision number (D1 and so on)
are choices made here where the unit interfaces are silent. They are listed
at the end so that the RTL can be checked against them.

Ports
=====

Every port is a scalar or a packed vector. Inputs are driven from the outside
in the cycle before the rising edge that samples them, and outputs change
only after a rising edge of their clock (``tap_tdo`` and ``tap_tdo_en`` after a
falling edge).

Core
----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, 156.25 MHz. Every stream port is on this clock.
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous to ``clk``

Stream ports
------------

There are four stream ports, with the prefixes ``ring_a_``, ``ring_b_``,
``lan_a_`` and ``lan_b_`` (port numbers 0 to 3 in that order). Each has the
signals below, all on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Signal
     - Dir
     - Width
     - Function
   * - ``rx_tdata``
     - in
     - 64
     - Received beat, frame byte 8b+j in bits 8j+7 to 8j of beat b
   * - ``rx_tkeep``
     - in
     - 8
     - Byte valid, all ones except on the last beat
   * - ``rx_tlast``
     - in
     - 1
     - Last beat of a frame
   * - ``rx_tuser``
     - in
     - 1
     - With ``rx_tlast``: the MAC saw the frame as bad
   * - ``rx_tvalid``
     - in
     - 1
     - Beat valid
   * - ``rx_tready``
     - out
     - 1
     - The port takes beats
   * - ``tx_tdata``
     - out
     - 64
     - Transmitted beat, same byte order
   * - ``tx_tkeep``
     - out
     - 8
     - Byte valid, all ones except on the last beat
   * - ``tx_tlast``
     - out
     - 1
     - Last beat of a frame
   * - ``tx_tuser``
     - out
     - 1
     - With ``tx_tlast``: the frame is bad and must not be used
   * - ``tx_tvalid``
     - out
     - 1
     - Beat valid
   * - ``tx_tready``
     - in
     - 1
     - The MAC takes the beat

AXI4-Lite
---------

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Function
   * - ``axil_clk``
     - in
     - 1
     - 78.125 MHz, from the source of ``clk``, rising on every other rising
       edge of ``clk``
   * - ``axil_rst_n``
     - in
     - 1
     - AXI reset, active low
   * - ``axil_awaddr``
     - in
     - 12
     - Write byte address
   * - ``axil_awvalid``, ``axil_awready``
     - in, out
     - 1, 1
     - Write address handshake
   * - ``axil_wdata``
     - in
     - 32
     - Write data
   * - ``axil_wstrb``
     - in
     - 4
     - Byte strobes
   * - ``axil_wvalid``, ``axil_wready``
     - in, out
     - 1, 1
     - Write data handshake
   * - ``axil_bresp``
     - out
     - 2
     - 0 (OKAY) while ``axil_bvalid`` is high, undefined while it is low
   * - ``axil_bvalid``, ``axil_bready``
     - out, in
     - 1, 1
     - Write response handshake
   * - ``axil_araddr``
     - in
     - 12
     - Read byte address
   * - ``axil_arvalid``, ``axil_arready``
     - in, out
     - 1, 1
     - Read address handshake
   * - ``axil_rdata``
     - out
     - 32
     - Read data, undefined while ``axil_rvalid`` is low
   * - ``axil_rresp``
     - out
     - 2
     - 0 (OKAY) while ``axil_rvalid`` is high, undefined while it is low
   * - ``axil_rvalid``, ``axil_rready``
     - out, in
     - 1, 1
     - Read data handshake

TAP
---

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Function
   * - ``tap_tck``
     - in
     - 1
     - Test clock, up to 20 MHz, asynchronous
   * - ``tap_tms``
     - in
     - 1
     - Test mode select, sampled on the rising edge
   * - ``tap_tdi``
     - in
     - 1
     - Test data in, sampled on the rising edge
   * - ``tap_tdo``
     - out
     - 1
     - Test data out, changes on the falling edge
   * - ``tap_tdo_en``
     - out
     - 1
     - High while ``tap_tdo`` carries data (Shift-IR and Shift-DR)
   * - ``tap_trst_n``
     - in
     - 1
     - TAP reset, active low, asynchronous

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Function
   * - ``scan_en``
     - in
     - 1
     - Shift enable, 0 in functional operation
   * - ``scan_mode``
     - in
     - 1
     - Test mode, 0 in functional operation
   * - ``scan_in``
     - in
     - 16
     - Chain inputs, chains 0 to 13 on ``clk``, 14 on ``axil_clk``, 15 on
       ``tap_tck``
   * - ``scan_out``
     - out
     - 16
     - Chain outputs, in the same order

Streams
=======

Beats and bytes
---------------

A frame goes over a stream as whole beats with its FCS, first byte in
``tdata[7:0]``. Byte i of the frame is in beat i / 8 (rounded down), at bits
8j+7 to 8j for j = i mod 8. ``tkeep`` is all ones on every beat except the
last, where it is a contiguous run from bit 0 of 1 to 8 ones.

Receive
-------

``rx_tready`` is high whenever the logic behind the port is out of reset, the
tables are cleared and the port is open (not closed for MBIST). The block
never holds back a frame once it has started. After any reset and after
MBIST the port discards every beat up to and including the first ``tlast``
that it takes, since it may have joined a frame in the middle. That frame is
not counted, and it is discarded even if it began with the first beat taken.
``rx_tuser`` on the last beat marks a frame that the MAC saw as bad, and the
block treats it like an FCS error. Receive streams normally have no gap
inside a frame. If a ring frame that is being passed on has one, the copy
sent to the other ring port ends with a closing beat at the gap, and the
frame sets no forward mark (D24).

Transmit
--------

The block raises ``tx_tvalid`` with the first beat of a frame and then keeps
it high in every cycle up to ``tlast``. The MAC may hold ``tx_tready`` low only
while the first beat of a frame is shown, or while ``tx_tvalid`` is low. Once
it has taken the first beat it takes one beat in every cycle up to ``tlast``.
When a source is ready, the next frame's first beat follows the previous
frame's last beat in the next cycle. The exceptions are a cut-through frame
without a valid HSR tag, which is followed by one idle cycle, and one that is
longer than its tag says and is not cut, which may be (D25).
``tx_tuser`` on the last beat marks a frame as bad.

A closing beat is a beat with ``tlast`` and ``tuser`` set and ``tkeep`` 8'h01.
Its data byte has no meaning. The block ends a frame early with a closing beat
in these cases:

* a core reset (see Resets at the ports),
* a stalled port (see Stalled MAC),
* a frame whose reader has passed a lag limit that binds it while the first
  beat is shown and held (see Room),
* a cut-through frame of more than 9 beats whose first beat the MAC holds for
  more than 8 cycles (D10),
* a ring frame that is too long (D5),
* a cut-through frame that is longer than its tag's LSDU size says, when the
  port has already chosen a buffered frame to follow it (D25),
* a gap inside a received ring frame that is being passed on (D24).

To avoid closing cut-through frames (D10), a ring port's MAC should keep
``tx_tready`` high whenever it can take a frame.

Stalled MAC
-----------

A transmit port becomes stalled in the cycle after ``tx_tready`` has been low
for STALL consecutive cycles while the first beat of a frame is shown, that is,
once the MAC has held the first beat for more than STALL cycles (D11). While a
port is stalled, every frame queued for it is skipped, at most one per cycle,
freed from its buffer and counted as EV_TX_SKIP on that port. The frame
already shown is not withdrawn. When the MAC takes its first beat, the port
sends a closing beat in the next cycle, that frame also counts as EV_TX_SKIP,
and the port is no longer stalled. It then resumes with the next frame still
stored for it, from that frame's start.

A reader past a lag limit that binds it (see Room) is treated in the same
way, but for its own frames only, also those within their own limits. The
port ends that reader's shown and held frame with a closing beat once the MAC
takes its first beat, and drops that reader's frames read ahead, while the
frames of the port's other sources are sent as usual. Each such frame counts
as EV_TX_SKIP on the port.

Frame formats
=============

Multi-byte fields are big-endian (the first byte is the most significant). The
frame length n counts every byte from the destination address to the FCS. The
FCS is the CRC-32 of IEEE 802.3 clause 3.2.9 over bytes 0 to n-5, placed least
significant byte first. For the string "123456789" that CRC is 0xCBF43926.

HSR frame (ring ports)
----------------------

.. list-table::
   :header-rows: 1
   :widths: 24 24 52

   * - Bytes, untagged
     - Bytes, VLAN-tagged
     - Field
   * - 0 to 5
     - 0 to 5
     - Destination address
   * - 6 to 11
     - 6 to 11
     - Source address
   * -
     - 12 to 15
     - VLAN tag, 0x8100 and the tag control
   * - 12 to 13
     - 16 to 17
     - 0x892F
   * - 14 to 15
     - 18 to 19
     - Path in bits 15 to 12 (NetId in 15 to 13, LAN in 12, 0 for LAN A),
       LSDU size in bits 11 to 0
   * - 16 to 17
     - 20 to 21
     - Sequence number
   * - 18 to 19
     - 22 to 23
     - EtherType of the payload
   * - 20 to n-5
     - 24 to n-5
     - Payload
   * - n-4 to n-1
     - n-4 to n-1
     - FCS

The sequence number lies in beat 2 (bytes 16 to 23) in both forms.

PRP frame (LAN ports)
---------------------

.. list-table::
   :header-rows: 1
   :widths: 24 24 52

   * - Bytes, untagged
     - Bytes, VLAN-tagged
     - Field
   * - 0 to 11
     - 0 to 11
     - Destination and source addresses
   * -
     - 12 to 15
     - VLAN tag
   * - 12 to 13
     - 16 to 17
     - EtherType
   * - 14 to n-11
     - 18 to n-11
     - Payload
   * - n-10 to n-9
     - n-10 to n-9
     - Sequence number
   * - n-8 to n-7
     - n-8 to n-7
     - LAN identity in bits 15 to 12 (0xA or 0xB), LSDU size in bits 11 to 0
   * - n-6 to n-5
     - n-6 to n-5
     - Suffix 0x88FB
   * - n-4 to n-1
     - n-4 to n-1
     - FCS

The last six bytes before the FCS are the redundancy control trailer (RCT).

Sizes
-----

The LSDU size in a tag or an RCT counts the bytes after the EtherType up to
the FCS, as IEC 62439-3 defines it. In a ring frame these are the tag's path
field, the sequence number, the payload's EtherType and the payload, and in a
LAN frame the payload and the RCT. The LSDU size is therefore n - 18, or
n - 22 if the frame is VLAN-tagged. A 64-byte frame has an LSDU size of 46
(0x02E), or 42 (0x02A) with a VLAN tag. Frames are 64 to 1528 bytes, so at
most 191 beats. Translation keeps n, and so the LSDU size.

Receive checks
==============

Every frame that ends on a receive stream (its ``tlast`` is taken) after the
post-reset discard counts EV_RX_FRAME on its port. It then counts at most one
more receive event, by the first rule that applies (D1).

.. list-table::
   :header-rows: 1
   :widths: 8 52 20 20

   * - Order
     - Frame
     - Event
     - Passed on
   * - 1
     - Shorter than 64 or longer than 1528 bytes
     - EV_RX_MALFORMED
     - Ring: see D5 and D6
   * - 2
     - FCS wrong, or ``rx_tuser`` with ``tlast``
     - EV_RX_FCS
     - Ring: marked bad if cut through (D22)
   * - 3
     - Ring: no HSR tag (0x892F at byte 12, or at 16 behind 0x8100), or an
       LSDU size that disagrees with n. LAN: no valid RCT (suffix 0x88FB, LAN
       identity 0xA or 0xB, LSDU size that agrees with n)
     - EV_RX_MALFORMED
     - Ring with a tag: marked bad if cut through (D22)
   * - 4
     - Ring: path NetId equal to CTRL.NETID
     - EV_RX_OWN
     - Never
   * - 5
     - Key already carries the delivery mark at the commit (D2)
     - EV_RX_DUP
     - Ring: by the forward mark
   * - 6
     - Not all of its readers had room, judged when the frame ends (see
       Room)
     - EV_RX_OVERFLOW
     -
   * -
     - Found no frame slot in its ingress (D30), instead of rules 1 to 6
     - EV_RX_OVERFLOW
     - Never

A LAN port takes an RCT with either LAN identity, whichever port it arrives
on (D7). A LAN frame that fails rules 1 to 3 is dropped.

Traffic decisions
=================

Room
----

A frame is queued only for the readers that have room for it. A reader has
room when its backlog plus this frame is at most 240 beats (D3) and it has
skipped no frame for its lag limits since it last passed every committed frame.
The backlog runs from the reader's read position (the next word it will read, so
words already read ahead into the crossbar count as read) to the end of the
committed frames of its buffer, including frames that were not queued for
this reader. Room is judged when the frame ends, from the backlog one cycle
after its last word is taken. Frames that commit later are not counted, even
those that commit before this frame. A minimum frame takes 8 beats and a
maximum frame 191. Readers of a ring buffer are LAN A, LAN B and the other
ring's egress (for a frame that waits), and readers of a LAN buffer are ring A
and ring B.

A reader pins its buffer from the start of its oldest unfinished frame to the
write position, uncommitted beats included. Two lag limits are judged for the
frame that the reader is reading, or, between frames, for the next one it will
start: its pin plus the frame is at most 480 beats, and 8 beats for each stored
frame from this one to the newest, this one included, plus the frame is at
most 232 beats.

The first limit binds every reader. The second binds only a slow reader, and a
reader that holds 25 or more of the buffer's 32 descriptors, from its oldest
unfinished frame to the newest stored frame. A reader is slow once its port's
MAC has held shown first beats, of any source, for 32 cycles in all since the
reader last passed every committed frame. Past a limit that binds it, the
reader starts no frame. It skips the queued frames that it has not begun to
read, and its egress port also drops the reader's earlier frames that are read
ahead and ends the one whose first beat is shown and held with a closing beat
(see Stalled MAC), even when those frames are within their own limits. The
reader then has no room until it has passed every committed frame. The frames
skipped after their commit keep their delivery mark, which serves both LANs, so
a LAN whose reader skips a frame loses it, and the other LAN receives it only
if its own reader sends it.

A reader whose MAC takes its first beats, and that holds fewer than 25
descriptors, sends every frame that it took with room past the second limit,
whatever the other readers of its buffer hold. So does a LAN reader that waits
while its port sends the other ring's frame. If its buffer runs out of
descriptors meanwhile, the frames that end are not stored and count
EV_RX_OVERFLOW, so they keep no delivery mark and their twins can still be
delivered. A 170-beat ring B frame that waits at both LANs behind a 191-beat
ring A frame, with seven 64-byte frames stored behind it, is sent on both LANs.

A reader whose egress keeps up with its source is never refused and never
skips, whatever the frame sizes and whatever the other readers' MACs do within
the stream rules, so one port at line rate reaches every egress it is due at.
A reader falls behind when its egress port sends less than its buffer
receives. One whose MAC holds first beats becomes slow and may lose frames, at
its own port only, so you can create the case by holding ``tx_tready`` low. One
whose port is offered more than its line rate is refused frames, and skips once
it passes the first limit or, once it holds 25 descriptors, the second.

Ring frames
-----------

For a frame that arrives on ring port X, with Y the other ring port:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Fewer than 3 beats, or shorter than its whole tag (18 bytes, 22 with
       a VLAN tag)
     - Dropped, not passed on
   * - No HSR tag
     - Dropped, not passed on
   * - Path NetId equal to CTRL.NETID
     - Removed, neither passed on nor delivered
   * - Tagged, and a copy from X was already passed on (forward mark of X)
     - Not passed on again
   * - Tagged, and an earlier copy from X is still waiting for its commit
     - Not passed on, whatever the earlier copy's outcome (D26)
   * - Any other tagged frame of 3 beats or more, when Y can take it at once
     - Passed on to Y cut-through, unchanged, bit for bit, with ``tuser`` on
       its last beat if it then fails rule 1, 2 or 3 of the receive checks
   * - Any other tagged frame of 3 beats or more, when Y cannot take it
     - Waits in X's buffer and goes out after its commit, unchanged, as soon
       as Y is free, only if it passes every receive check. A waiting frame
       that fails one is freed and counted by its receive event, and never
       sent (D22). If X's buffer has no room for it to wait, it is lost and
       counts EV_RX_OVERFLOW (if good)
   * - Good frame, stored whole, key without delivery mark
     - Delivered to every LAN port whose reader has room. EV_RX_OVERFLOW if
       one of them had none, or if neither did (then it is not delivered and
       sets no delivery mark)
   * - Good frame, key with delivery mark
     - Not delivered, EV_RX_DUP

Y can take a frame at once when its egress is not reading a buffered frame,
has no first beat waiting at its MAC, has no cut-through grant pending and
has at most 3 beats ahead of the port (1 while an earlier cut-through frame
is still arriving), when the table's answer comes no more
than one cycle late, and when no earlier frame from X still waits (see Source
choice). A ring frame of 3 beats or more but under 64 bytes that carries its
whole tag and cuts through is passed on and marked bad (D6). A ring frame
longer than 191 beats that cuts through reaches Y as its first 191 beats
followed by a closing beat, and the rest of it is discarded at X (D5).

With Y idle, the first word of a cut-through frame shows at Y 10 cycles after
X takes it, or 11 when both ring ports start a lookup in the same cycle and
this one is ring B's, counted as under Latency. Frames that go through a
buffer are given there.

LAN frames
----------

For a good frame with a valid RCT on LAN port L:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Key with delivery mark in the LAN-side table
     - Discarded, EV_RX_DUP
   * - No ring reader has room
     - Discarded, EV_RX_OVERFLOW, no mark set
   * - Otherwise
     - Sent to every ring port whose reader has room (EV_RX_OVERFLOW if one
       had none). The key gets the delivery mark on the LAN side and both
       forward marks and the delivery mark on the ring side

Translation
-----------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Path
     - Frame sent
   * - Ring X to ring Y
     - Unchanged, including the FCS
   * - Ring to LAN A or LAN B
     - The 6-byte HSR tag (bytes 12 to 17, or 16 to 21 with VLAN) is
       removed, and an RCT with the tag's sequence number and LSDU size and
       the port's own LAN identity (0xA on LAN A, 0xB on LAN B) is placed
       before a new FCS
   * - LAN to ring A or ring B
     - The RCT is removed, and an HSR tag is inserted after the source
       address (after the VLAN tag if there is one) with path = NetId from
       CTRL.NETID and LAN bit 0 for RCT identity 0xA, 1 for 0xB (D8), and the
       RCT's sequence number and LSDU size, followed by a new FCS

Frames of one source reach an egress port in the order in which they arrived.

Source choice
-------------

A ring egress port sends, in order of priority: a cut-through frame from the
other ring, a frame waiting in the other ring's buffer, then frames from the
LAN A and LAN B buffers in turn. A LAN egress port takes frames from the ring
A and ring B buffers in turn. In turn means that when both are ready, the
source that did not send the last frame of the two goes first (D12).

Cut-through from ring X stays off while a frame from X that was routed to wait
is not yet committed, for 8 cycles after each such frame is queued, and until
4 cycles after Y's egress has taken the last beat of the last waiting frame
(or dropped it). Every later frame from X follows through the buffer
meanwhile, so frames from one ring are never reordered. Once one frame waits,
back-to-back followers wait too until the line goes idle, and they see
store-and-forward latency. The order of frames from different sources is
otherwise free.

Latency
-------

A frame that goes through a buffer leaves only after its commit. On an idle
block (no other frame inside and every MAC ready) its first word shows at the
destination port a fixed number of cycles after the source port took its last
word, whatever the frame's length and VLAN tag. Cycles count from the ``clk``
edge at which the source port takes the word to the first ``clk`` edge at
which the destination port's ``tvalid`` is high with it.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Path
     - Cycles from the last word taken to the first word shown
   * - Ring port to LAN A and to LAN B
     - 29
   * - LAN port to ring A
     - 31
   * - LAN port to ring B
     - 31, or 32 when the frame starts in the upper half of a buffer word
   * - Ring X to ring Y, for a frame that waits
     - 29, and 30 at LAN A and 31 at LAN B for its copies

A LAN frame starts in the upper half of a word when the beats that its port
has stored since the last core reset or MBIST add up to an odd number. A
frame of n bytes is n / 8 beats, rounded up, and every frame that passes
receive checks 1 to 4 and finds space is stored, duplicates included. The
figures of a waiting frame hold once a frame from X has cut through since the
last core reset or MBIST, and when Y has finished its earlier frame before the
waiting frame ends. Until then a waiting frame and its copies all take 30
cycles.

Under load a frame also waits for the frames ahead of it at its port, for a
MAC that holds a first beat and for the source choice, so these figures are
the idle values and not bounds. A frame whose reader is still busy with an
earlier frame at the commit can show one cycle sooner.

Counters
========

Each port p has eight 32-bit counters, at byte address 0x100 + 0x20 p + 4 k
for event k. They wrap, count at most one event per cycle each, are read only,
and are cleared by the core reset alone.

.. list-table::
   :header-rows: 1
   :widths: 6 20 74

   * - k
     - Event
     - Counts on port p
   * - 0
     - EV_RX_FRAME
     - Frames that end on p's receive stream, after the post-reset discard
   * - 1
     - EV_RX_FCS
     - Frames with a wrong FCS or ``rx_tuser``, within the length limits
   * - 2
     - EV_RX_MALFORMED
     - Frames of a wrong length, or good frames without a valid tag or RCT
   * - 3
     - EV_RX_DUP
     - Good frames whose key already carried the delivery mark at the commit
   * - 4
     - EV_RX_OVERFLOW
     - Good frames, not duplicates, that a reader they were meant for could
       not take (a LAN reader or the waiting pass-through reader on a ring
       port, a ring reader on a LAN port), and frames that found no frame
       slot (D30)
   * - 5
     - EV_RX_OWN
     - Good ring frames with the own NetId (ring ports only)
   * - 6
     - EV_TX_FRAME
     - Frames whose last beat is taken on p's transmit stream, frames marked
       bad and frames closed early by the cut-through path (D5, D24)
       included, except those that the transmit port ends with its own
       closing beat (D4)
   * - 7
     - EV_TX_SKIP
     - Frames skipped while p was stalled or for a reader at p past a lag
       limit that binds it, and frames that the transmit port ends with
       its own closing beat: after a stall, for such a reader, after a
       cut-through first beat of a frame over 9 beats held for more than 8
       cycles (D10), and at the end that the tag predicts when a buffered
       frame follows (D25). A skip can be counted a few cycles after it
       happens

Frames lost in a core reset or dropped at MBIST entry are not counted (D13).

Registers
=========

The register port is AXI4-Lite with 32-bit data and 12-bit byte addresses.
Address bits 1 and 0 are ignored. Unmapped addresses read 0 and ignore writes,
and every response is OKAY. Byte strobes are honoured, so a byte lane whose
strobe is 0 keeps its bits (D14). Configuration and counters live in the core
domain and are cleared by the core reset only. A read returns the register's
value at one ``clk`` edge between the cycle its address is taken and the cycle
``axil_rvalid`` rises.

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 14 54

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x52425801
     -
   * - 0x004
     - CTRL
     - RW
     - 0x00000001
     - [2:0] NETID, this RedBox's NetId, 1 to 7
   * - 0x008
     - STATUS
     - RO
     - 0x00000000 in reset
     - [0] PORTS_OPEN, [1] TABLE_CLEARING, [2] MBIST_BUSY, [3] MBIST_DONE,
       [4] MBIST_FAIL
   * - 0x00C
     - AGE_TICK
     - RW
     - 0x773594
     - [23:0] shortest age tick in core cycles (7,812,500 cycles, 50 ms)
   * - 0x010
     - FORGET
     - RW
     - 0x8
     - [3:0] forget time in age ticks, 1 to 14 (8 ticks, 400 ms)
   * - 0x014
     - STALL
     - RW
     - 0x1000
     - [15:0] cycles that a MAC may hold a first beat before its port is
       stalled
   * - 0x018
     - MBIST_CTRL
     - RW
     - 0
     - [0] START, writing 1 starts MBIST, reads 0
   * - 0x01C
     - MBIST_FAIL
     - RO
     - 0
     - One fail bit per SRAM, 16 + 2 TABLE_WAYS bits in all (see below)
   * - 0x100 to 0x17C
     - Counters
     - RO
     - 0
     - See Counters

Unused bits read 0. In STATUS, PORTS_OPEN is 1 while the receive ports may
take frames. TABLE_CLEARING is 1 during a table clear. MBIST_BUSY is 1 from
the cycle that a start is taken until the ports reopen after the run, so it
covers the closing, the guard cycles, the March test and the table clear
(D15). MBIST_DONE rises 8 guard cycles after a run's March test has latched
its results, and falls when the next run's March test begins. MBIST_FAIL is
the OR of the MBIST_FAIL register's bits. The fail bits are cleared when a
March test begins and hold its results from the cycle they are latched, so
they are valid whenever MBIST_DONE is 1.

MBIST_FAIL holds one bit per SRAM in bits 16 + 2 TABLE_WAYS - 1 to 0, where
TABLE_WAYS is the number of ways of each duplicate-discard table. The block is
built with three ways, so the fail bits are [21:0].

.. list-table::
   :header-rows: 1
   :widths: 26 26 48

   * - Bit
     - At three ways
     - SRAM
   * - 4 p + k
     - 0 to 15
     - Buffer SRAM k (0 to 3) of port p (0 ring A, 1 ring B, 2 LAN A, 3 LAN B)
   * - 16 + w
     - 16 to 18
     - Ring-side table, way w
   * - 16 + TABLE_WAYS + w
     - 19 to 21
     - LAN-side table, way w

AGE_TICK and FORGET set how long the duplicate-discard tables remember a
key. A table entry is written with the number of the current age tick by a
cross-insert and by every commit that finds its key or sets a mark. An entry
written in tick s is found by lookups up to the end of tick s + FORGET, unless
newer keys evict it, and from tick s + FORGET + 1 on it is never found again
unless it is written anew. A key is therefore kept for FORGET to FORGET + 1
ticks after its last write, 400 to 450 ms at the reset values.

An age tick ends once it has lasted AGE_TICK core cycles and the table's
background sweep has read every set since the tick began. A sweep pass takes
about 770 to 1,290 cycles on an idle table and at most 4,112 cycles (26.3 us)
at the peak workload of a minimum frame every 8 cycles on every port, so a
tick lasts exactly AGE_TICK cycles whenever AGE_TICK is longer than that. Table
traffic beyond the peak, such as a stream of short tagged ring frames whose
keys are in the table, can hold the sweep back for longer. The ticks then
last longer and the keys are kept longer, but a key once forgotten stays
forgotten. Each table counts its ticks on its own.

Values outside the stated ranges (NETID 0, FORGET 0 or 15, AGE_TICK 0) are
stored and read back, but the traffic behaviour with them is not specified and
is not tested (D16). A change of NETID applies to every frame whose first beat
arrives after the write's response. A frame in flight at that time may use
either value. STALL, AGE_TICK and FORGET changes apply within 8 core cycles of
the write's response. An AGE_TICK change applies to the tick in progress,
which ends when its count reaches the new value and its sweep pass is
complete, or as soon as the pass is complete if the count is already past the
new value. A tick that has already lasted the old value is not lengthened. A
FORGET change applies to the entries already in the table, so a raised value
also keeps an entry that expired in the current tick and that the sweep has
not yet cleared.

TAP
===

The TAP controller and its instruction register follow IEEE 1149.1. The
instruction register is 4 bits, captures 0b0001, and holds IDCODE after
Test-Logic-Reset. Registers shift least significant bit first, from
``tap_tdi`` toward ``tap_tdo``.

.. list-table::
   :header-rows: 1
   :widths: 8 18 18 56

   * - IR
     - Instruction
     - DR length
     - Capture, and effect of Update-DR
   * - 0x1
     - IDCODE
     - 32
     - Captures 0x10A5D0C3
   * - 0xF
     - BYPASS
     - 1
     - Captures 0
   * - 0x8
     - MBIST_START
     - 1
     - Captures 0 (D17). Update-DR with 1 starts MBIST, as the MBIST_CTRL
       register does
   * - 0x9
     - MBIST_STATUS
     - 19 + 2 TABLE_WAYS (25)
     - Captures busy, done, fail and the fail bits, as in STATUS and
       MBIST_FAIL (see below)
   * - other
     - BYPASS
     - 1
     - Captures 0

With F = 16 + 2 TABLE_WAYS fail bits, MBIST_STATUS is F + 3 bits long.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - At three ways
     - Content
   * - [F + 2]
     - [24]
     - MBIST_BUSY
   * - [F + 1]
     - [23]
     - MBIST_DONE
   * - [F]
     - [22]
     - MBIST_FAIL, the OR of the fail bits
   * - [F - 1:0]
     - [21:0]
     - The fail bits, laid out as in the MBIST_FAIL register

The status crosses from the core as a copy that changes only under a request
and acknowledge handshake, so a capture never mixes bits of two states, even
when a core reset clears the status. While ``tap_tck`` runs, the copy is
renewed every third cycle. A capture shows the status as it stood at some time
after the sixth ``tap_tck`` rising edge before the Capture-DR edge (D18). The
copy is not renewed while ``tap_tck`` is stopped, and a core reset alone does
not clear it, so the first capture after a stop or a reset can show the status
from before it.

Resets at the ports
===================

The reset lengths are given in the specification's Resets section. The cycle
bounds that the testbench checks are below, counted in rising edges of the
domain's clock after the reset input changes (D19).

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Event
     - What you see
   * - ``rst_n`` falls
     - A transmit port inside a frame keeps sending that frame's beats for up
       to 3 cycles and then, unless ``tlast`` came first, sends a closing beat
       by the 4th cycle. After it, ``tx_tvalid`` stays low. A first beat that
       is shown but not yet taken stays shown until the MAC takes it (then
       the closing beat follows) or until the core reset acts, which
       withdraws it (D9). By the 12th cycle every port holds ``rx_tready`` and
       ``tx_tvalid`` low. Frames inside the block are lost. By the 4th
       ``axil_clk`` cycle ``axil_awready``, ``axil_wready`` and
       ``axil_arready`` are low.
   * - ``rst_n`` rises
     - ``rx_tready`` rises between 256 and 320 cycles later, when the table
       clear has ended, with STATUS.PORTS_OPEN. The AXI port takes addresses
       again within 12 ``axil_clk`` cycles, during the table clear. Registers
       and counters read their reset values.
   * - ``axil_rst_n`` falls
     - By the 3rd ``axil_clk`` cycle ``axil_awready``, ``axil_wready``,
       ``axil_bvalid``, ``axil_arready`` and ``axil_rvalid`` are low.
       ``axil_rdata``, ``axil_rresp`` and ``axil_bresp`` are undefined
       whenever their valid is low, in this reset as at any other time,
       because the AXI-side data registers carry no reset (D23). The transfer
       in progress is dropped or completed without a response, and nothing
       else changes. Traffic goes on.
   * - ``axil_rst_n`` rises
     - The AXI port takes addresses within 4 ``axil_clk`` cycles.
   * - ``tap_trst_n`` falls
     - The TAP is in Test-Logic-Reset at once, with IDCODE selected and
       ``tap_tdo_en`` low, whether ``tap_tck`` runs or not.
   * - ``tap_trst_n`` rises
     - Hold ``tap_tms`` high at the first 2 ``tap_tck`` rising edges, because
       the release passes a two-flop synchronizer and the TAP may leave reset
       at either edge. The TAP follows ``tap_tms`` from the third.

MBIST at the ports
==================

A start is taken from a MBIST_CTRL write of 1 with ``wstrb[0]`` set, or from a
TAP Update-DR of MBIST_START with 1, when no run is in progress and the core
is out of reset. Otherwise it is ignored. A start during the table clear after
a core reset is held, and the run begins once the ports have opened (D29). A
start during the clear that ends a run is part of that run and is ignored. A
TAP start needs no ``tap_tck`` edge after the one that leaves Update-DR, and
it is taken once, however many core resets follow. A TAP start whose
Update-DR comes while ``rst_n`` is low, or less than 14 ``clk`` cycles after
``rst_n`` rises, is ignored, and one that comes 18 or more cycles after is
taken. A STATUS read whose address is taken after the start write's response
shows MBIST_BUSY 1. MBIST_DONE and the results of an earlier run stay until
the new March test begins.

* Every receive port finishes the frame it is taking and then holds
  ``rx_tready`` low. No receive port takes a first beat later than 16 core
  cycles after the start write's response, or 4 ``tap_tck`` cycles after the
  Update-DR that starts MBIST.
* Every transmit port finishes the frame it has started, with its own last
  beat, and then holds ``tx_tvalid`` low. A first beat that a MAC holds is
  waited for until the port is stalled. The port then counts as closed, and
  the beat stays shown through MBIST until the MAC takes it, followed by a
  closing beat (D20).
* Frames still in the block are dropped, or sent whole before the ports
  close. Which of them are sent is free, but none is cut short, corrupted or
  sent twice. A frame still queued for a transmit port that has closed is
  never sent, because the run overwrites the buffers and the clear at its end
  empties the queues.
* After the March test MBIST_DONE rises with valid results. The tables are
  then cleared, and the ports reopen with the post-reset discard as
  MBIST_BUSY falls. Counters and configuration are kept.
* ``rx_tready`` rises on every receive port exactly 283 core cycles after
  MBIST_DONE rises, counted from the ``clk`` edge at which MBIST_DONE rises to
  the edge at which ``rx_tready`` rises. The first beat can be taken at the
  next edge. STATUS.PORTS_OPEN rises and MBIST_BUSY falls
  one cycle earlier, 282 cycles after MBIST_DONE. The 283 cycles are the
  control unit's 2 cycles to see the end of the test, its 8 guard cycles, the
  4-cycle datapath clear, 8 more guard cycles, 2 cycles to start the table
  clear, the 256-cycle table clear, 2 cycles to see its end and 1 cycle to
  the port. The figure is the same at any number of table ways.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - Both copies of a ring frame (same key, from ring A and ring B) in the
       table pipeline at once, commits in any cycles
     - Exactly one copy is delivered, the first to commit, or ring A's when
       both commit in one cycle. Each copy is passed on by its own forward
       mark. The other copy counts EV_RX_DUP. Each LAN port receives the
       frame once (if its reader had room). A frame commits at most 43
       cycles after its last word is taken when no other frame of its port
       awaits its commit meanwhile, and at most 606 cycles on a LAN port and
       507 on a ring port in any case
   * - Lookups of two ring frames started in the same cycle on ring A and
       ring B
     - Ring A's is answered first. Ring B's is answered one cycle later, so
       its frame shows at ring A in cycle 11 rather than 10 if it cuts
       through
   * - A copy of a ring frame that returns to the port it came from before
       the earlier copy has committed
     - Not passed on again, whatever the earlier copy's outcome (D26)
   * - Both copies of a LAN frame in the pipeline at once
     - Exactly one is sent to the ring ports, the first to commit, or LAN
       A's in a tie. The other counts EV_RX_DUP
   * - A ring frame and a LAN frame with one key
     - A commit on one side sees the other side's cross-insert if it comes
       8 or more core cycles after the granting commit. Within that window
       the key may be delivered once on each side (D21)
   * - The readers of one buffer (LAN A, LAN B and the waiting pass-through
       reader of a ring buffer, or ring A and ring B of a LAN buffer)
     - Each reads every frame queued for it, in arrival order, at its own
       pace. Their timing relative to each other is free. A frame is freed
       when its last reader has read or skipped it
   * - Two egress ports sending one stored frame
     - Both send it. The order between the two ports is free. If one port is
       stalled or its reader is past a lag limit that binds it, it skips the
       frame and the other still sends it
   * - Several sources ready at one egress port in one cycle
     - Cut-through, then waiting pass-through, then the two other sources in
       turn (see Source choice)
   * - A cut-through head while a pass-through frame waits for the same
       egress
     - Cut-through is refused, and the new frame follows the waiting one
       through the buffer. It is sent only if it is good (D22)
   * - An AXI write and an AXI read waiting together
     - Transfers are served one at a time, alternating between a waiting
       write and a waiting read. A read of the register being written returns
       the new value, unless the previous transfer was a write. Then the read
       goes first and returns the old value (D27). A read whose address is
       taken after the write's response returns the new value
   * - A counter read while the counter counts
     - The value read is the count at the edge given under Registers. It
       includes a frame's receive events when that edge comes at least 45
       cycles after the frame's last word is taken and no other frame of its
       port awaited its commit meanwhile, and at least 608 cycles (509 on a
       ring port) in any case. No event is lost
   * - A register write while frames flow
     - See the rules under Registers
   * - MBIST start, from either source, during traffic
     - As under MBIST at the ports. Frames are never cut short or corrupted
   * - Register and TAP starts together, or a start during a run
     - One run. A start while a run is in progress is ignored
   * - A TAP instruction other than MBIST_START during traffic
     - No effect on traffic
   * - A core reset during MBIST
     - The run ends, results are cleared, and the reset sequence follows
   * - A TAP reset during MBIST
     - The run goes on and its results are kept. A start whose Update-DR
       comes within one ``tap_tck`` cycle before the reset happens once or
       not at all
   * - An AXI reset during MBIST
     - No effect on the run
   * - An AXI access during a core reset
     - No address is taken while the core is in reset. A transfer whose
       address was taken before the core reset ended is answered OKAY with no
       effect, so a write leaves the register at its reset value and a read
       returns 0. One taken after the reset ended is performed (D28)
   * - An AXI reset during a register write
     - No response. The write is dropped or completed, so the register holds
       its old or its new value, and no other register changes
   * - A MBIST start during the table clear after a core reset
     - MBIST_BUSY shows at once, and the run begins once the ports have
       opened (D29)

Decisions taken by this specification
=====================================

.. list-table::
   :header-rows: 1
   :widths: 8 70 22

   * - No.
     - Decision
     - Units
   * - D1
     - A received frame counts EV_RX_FRAME and at most one other receive
       event, by the order of the receive checks
     - ingress, registers
   * - D2
     - EV_RX_DUP and EV_RX_OVERFLOW are judged at the commit, from the
       commit's answer and the room judged when the frame ended
     - ingress, table
   * - D3
     - A reader has room when its backlog of committed frames, counted from
       its read position, plus the frame is at most 240 beats, and it has
       not skipped since it last passed every committed frame. A reader skips
       a frame that its pin plus the frame would take past 480 beats, and a
       slow reader, or a reader that holds 25 or more descriptors itself,
       one whose stored frames at 8 beats each plus the frame pass 232, which
       leaves space and descriptors for the readers that keep up
     - buffer
   * - D4
     - EV_TX_FRAME counts frames marked bad, and not frames that the transmit
       port ends with its own closing beat
     - egress
   * - D5
     - A ring frame longer than 191 beats that is being passed on goes out as
       191 beats and a closing beat. The rest is discarded at the ingress
     - ingress, pass, egress
   * - D6
     - A tagged ring frame of 3 to 8 beats and under 64 bytes that cuts
       through is passed on and marked bad. A frame of fewer than 3 beats, or
       shorter than its whole tag (18 bytes, 22 with a VLAN tag), is dropped,
       not passed on
     - ingress, pass
   * - D7
     - A LAN port takes an RCT with LAN identity 0xA or 0xB on either port
     - ingress
   * - D8
     - The LAN bit of the inserted tag comes from the frame's own RCT LAN
       identity, not from the LAN port on which the frame arrived
     - egress
   * - D9
     - At a core reset a shown first beat is kept until taken or until the
       core reset acts, which withdraws it
     - egress, control
   * - D10
     - A cut-through frame survives a hold of its first beat of up to 8
       cycles, and one of at most 9 beats any hold shorter than a stall. A
       longer hold of a longer frame ends it with a closing beat once the
       beat is taken, and it counts EV_TX_SKIP
     - egress
   * - D11
     - A port is stalled from the cycle after ``tx_tready`` has been low for
       STALL cycles with a first beat shown, and skips one frame per cycle at
       most
     - egress, buffer
   * - D12
     - In turn means the source that did not send the last of the two frames
       goes first when both are ready
     - egress
   * - D13
     - Frames lost in a core reset or at MBIST entry are not counted
     - ingress, egress
   * - D14
     - Address bits 1 and 0 are ignored and byte strobes are honoured
     - registers
   * - D15
     - MBIST_BUSY is 1 from the start being taken until the ports reopen.
       MBIST_DONE, MBIST_FAIL and the fail bits are cleared when the March
       test begins
     - control, MBIST, registers
   * - D16
     - Out-of-range register values are stored and read back, with no
       specified traffic behaviour
     - registers, table
   * - D17
     - The MBIST_START data register captures 0
     - TAP
   * - D18
     - The TAP's status copy changes only under a handshake, a core reset
       included, and a capture shows the status of a time after the sixth
       ``tap_tck`` rising edge before it
     - TAP
   * - D19
     - The cycle bounds of the resets at the ports, and the AXI port taking
       addresses during the table clear
     - control, registers
   * - D20
     - MBIST entry waits for a held first beat only until its port is
       stalled, and the beat then stays shown through MBIST
     - control, egress
   * - D21
     - A cross-insert is seen by commits 8 or more cycles after the granting
       commit
     - table
   * - D22
     - A ring frame that waits in the buffer is sent only if it passes every
       receive check. Only cut-through frames are sent marked bad
     - ingress, buffer
   * - D23
     - ``axil_rdata``, ``axil_rresp`` and ``axil_bresp`` are undefined while
       their valid is low, since the AXI-side data registers carry no reset
     - registers
   * - D24
     - A gap inside a received ring frame ends its cut-through copy with a
       closing beat, and the frame sets no forward mark
     - ingress, pass
   * - D25
     - The egress predicts a cut-through frame's end from its tag's LSDU
       size, so that it can choose a buffered frame to follow at the
       predicted second-last beat, which a first-beat hold of 1 to 8 cycles
       prevents. A longer frame is cut at the predicted end with a closing
       beat only when a buffered frame was chosen in this way, and the
       closing beat takes the place of the last beat that the tag predicts.
       Otherwise the longer frame goes out whole, marked bad, counts
       EV_TX_FRAME, and one idle cycle may follow it. One idle cycle follows
       a frame without a valid tag
     - egress
   * - D26
     - A lookup answers with the forward mark while an earlier lookup of the
       same key from the same port waits for its commit
     - table
   * - D27
     - AXI transfers are served one at a time, alternating between a waiting
       write and a waiting read
     - registers
   * - D28
     - A transfer whose address was taken before a core reset ended is
       answered OKAY with no effect, and a read returns 0
     - registers
   * - D29
     - A MBIST start during the table clear after a core reset is held,
       with MBIST_BUSY shown at once, and the run begins once the ports have
       opened. A start during the clear that ends a run is part of that run
       and is ignored. A TAP start whose Update-DR comes while ``rst_n`` is
       low, or less than 14 cycles after it rises, is ignored
     - control
   * - D30
     - A frame that finds no frame slot in its ingress is dropped and counts
       EV_RX_OVERFLOW
     - ingress
