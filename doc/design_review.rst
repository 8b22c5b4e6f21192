=============================
Thomsonite-RBX design review
=============================

Before design work began, the plan was given with the requirements to
reviewers who had no part in it. They worked concrete cases through it and
recomputed its budgets, and reported only faults they could show. Rows R1 to
R16 are the result. Rows R17 to R21 come from a second review, after the unit
interfaces had been fixed. Rows R22 to R25 are the counterexamples that the
table protocol models found before the table's RTL was written. Rows R26 to
R33 come from a review of the block as first signed off at two table ways, rows R34 to R40
from a review of release 1.0, rows R41 to R43 from the sign-off misses of release 1.1's
first layout, and rows R44 to R49 from faults found at the block's ports on release 1.1 and its repairs.
Every fix is in the specification. The last column names the testbench run or the check
that covers the case. Run names are the top-level testbench's (workload,
latency, duplicates, returning, errors, overflow, stall, third_reader, resets,
axil_reset, mbist, tap_regs). The table's unit testbench has the tests basic,
hazard, sweep, random and peak. A model named with a missing rule is the run,
described in Duplicate-discard protocol models, that must fail without it.
The lag limit bench (``tests/top/lag``) drives the whole block with one
receive port at line rate and one slow transmit MAC.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 34 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With port B alone reading a ring buffer, ring A at 75% load and 10%
       LAN traffic toward the ring, the two LAN readers take 1.5 of port B's
       2 beats per cycle and leave 0.5 for ring B's 0.75, so pass-through
       frames are lost or, when cut-through resumes, reordered
     - High
     - Port A reads in the cycles it does not write (1.5 words per cycle per
       buffer). The pass-through reader reads a waiting frame once it is
       committed, and cut-through stays off while a frame waits
     - third_reader
   * - R2
     - With one key register per port, copy A's commit waits behind three
       writes at peak while ring A's next lookup replaces the key, so copy B
       misses both the SRAM and the register and reaches the LANs a second
       time
     - High
     - Every key stays in a compare set from its lookup grant until its SRAM
       write is done. The pipeline model includes the set's depth
     - Murphi models, duplicates
   * - R3
     - Frames from the own PRP network were filtered by the table alone. At
       4 inserts per 8 cycles into 768 entries, a copy returning after a
       550-cycle lap misses in 9% of cases, goes round again and is
       delivered again with a new RCT
     - High
     - The path NetId is compared with CTRL.NETID at the lookup, and a match
       is removed from the ring and never delivered
     - returning
   * - R4
     - Valid and age bits live in the SRAM, so choosing a way needs a read.
       A cross-insert that reads first fills 8 of 8 cycles and starves the
       sweep, and a commit that reuses its lookup's view overwrites a way
       that another insert took, for 31% of maximum frames at peak
     - Medium
     - A 2-bit replacement pointer per set in flops, so an insert is one
       write with no read
     - Murphi models, duplicates
   * - R5
     - A 2x2 buffer block is 2 x 702.83 + 60 = 1465.7 um wide against a
       1440 um region, and the table column had no room for its halos
     - Medium
     - Regions derived again on a 5000 x 1250 um trial outline
     - floorplan check
   * - R6
     - A 1528-byte ring frame that finds under 96 free words is dropped from
       the buffer but still leaves cut-through with a good FCS and is
       committed, so its twin from ring B hits and no LAN receives the frame.
       The LAN side fails alike
     - High
     - Separate forward and delivery marks. The delivery mark and the
       cross-insert are set only for a copy that was stored whole and queued
     - overflow
   * - R7
     - MBIST entered in traffic breaks the SRAM rule of no access within a
       cycle of a ``BIST_EN`` change, and after March C- the queues still
       describe old frames, so egress sends zeros with a good FCS and the
       cleared table delivers returning copies again
     - High
     - Ports close before entry, the functional enables are held off around
       each ``BIST_EN`` change, and exit runs the core-reset sequence with
       the table clear
     - mbist
   * - R8
     - A fragment that ends before beat 2 after ``rx_tready`` rises in
       mid-frame (1 or 2 beats in 25% of cases) gets no table answer, so the
       egress pairs every later frame with its predecessor's answer
     - High
     - Exactly one answer per frame, a "no entry, do not commit" answer for a
       fragment, and every ingress discards beats up to the first ``tlast``
       after any reset or MBIST
     - errors, resets
   * - R9
     - A core reset at beat 40 of a 191-beat transmit frame drops
       ``tx_tvalid`` with no ``tlast``, so the first frame after the reset
       lands in the open packet and is lost on every such port
     - Medium
     - The transmit stage sends one closing beat with ``tlast`` and ``tuser``
       and then holds ``tx_tvalid`` low
     - resets
   * - R10
     - The SRAM Liberty gives ``*_BIST_EN`` no arc and conditions its checks
       on ``*_MEN`` and ``*_BIST_MEN``, so case analysis on ``BIST_EN``
       matches no path. Ring ports had their 10 fF load in func and mbist
       only
     - High
     - No case analysis on ``BIST_EN``, ``*_CLK`` and ``*_BIST_CLK`` on one
       net, mode separation only on pins the Liberty conditions on, and ring
       ports at 10 fF in every mode
     - early sign-off
   * - R11
     - ``axil_rst_n`` asserted asynchronously inside a register write can
       clear address bits before the core takes the strobe, so the wrong
       register is written
     - Medium
     - The AXI reset is asserted at an ``axil_clk`` edge, and the AXI-side
       address and data registers carry no reset
     - axil_reset
   * - R12
     - Metal5 straps sized for current density (1.4 mA/um over 480 um at
       0.103 ohm per square) drop 69 mV tapered or 35 mV uniform, against
       24 mV (2%) at 1.25 times peak
     - High
     - Metal5 sized for drop, about 50 um per rail uniform over each span at
       an estimated 270 mW, with the strap pitch fixed before routing.
       TopMetal1 turns east-west by script if far more is needed
     - drop analysis
   * - R13
     - Clock to ``B_DOUT`` at slow is 5.32 to 5.38 ns, 5.6 ns derated, which
       leaves 0.25 to 0.3 ns rather than 0.6 ns, and hold on ``DIN`` and
       ``BM`` is 1.0 to 1.1 ns on about 5,000 pins
     - Medium
     - Capture flops within about 50 um of the pins on the SRAM's clock
       leaf, delay cells counted in the cell and channel budgets, and BIST
       data nets shared ahead of the delay cells
     - early sign-off (read and hold paths after the clock tree)
   * - R14
     - 2.89 mm2 of macros with halos and 1.8 to 2.1 mm2 of cells in a
       5.52 mm2 core give 69 to 79% utilization before the tree and repair
       add 15 to 20%
     - Medium
     - Trial outline 5000 x 1250 um, and the final outline from the measured
       cell area at RTL freeze
     - utilization
   * - R15
     - The ``axil_clk`` and ``tap_tck`` domains hold 100 to 200 flops against
       about 1,300 per ``clk`` chain, so 16 chains cannot all balance within
       5%
     - Medium
     - The 5% applies to the 14 ``clk`` chains, and each other chain holds
       its whole domain
     - floorplan check (chains)
   * - R16
     - The locked limit of 200,000 cells passes synthesis up to 1.5 times
       that, while the machine fits about 150,000 cells in one level
     - Medium
     - No change. The limit is a ceiling at twice the estimate, since
       synthesis settings alone move the count by half. Trial synthesis sets
       ``TABLE_WAYS`` to come nearest 100,000 cells, and a count over 150,000
       is an RTL fault
     - early sign-off (cell count)
   * - R17
     - A frame that the LAN readers skip for lag after its delivery mark is
       set is lost, since its twin is then discarded
     - High
     - The lag limit acts before the commit. The frame is queued only for
       readers with room, and the mark and cross-insert follow only if one
       takes it. After the commit a frame is skipped only for a stalled MAC,
       and, since R46, for a slow reader past its lag limits (R47 to R49)
     - overflow, stall
   * - R18
     - A mark update or a sweep clear can land on a way that meanwhile holds
       another frame's entry
     - High
     - The table tracks the set and way of every outstanding update and
       clear, cancels a clear and turns an update into an insert when another
       write took the way (see R24 and R25)
     - Murphi models, table unit tests hazard and sweep, duplicates
   * - R19
     - Skipping the frame that a stalled MAC is being offered sends mixed data
       under a valid FCS
     - High
     - The shown frame is ended with a closing beat once its first beat is
       taken, and the port resumes at the start of a stored frame
     - stall
   * - R20
     - Three readers of a ring buffer need 15 words in 9 cycles for 9-beat
       frames, against 13.5 read slots
     - High
     - Readers keep the word shared by adjacent frames, and a reader starts a
       frame only when its FIFO covers the longest wait for a slot
     - third_reader, workload
   * - R21
     - Skew between the ``clk`` and ``axil_clk`` ports is unbounded and
       invisible to the block's sign-off
     - Medium
     - At most 150 ps of skew in the integration notes, added to the setup
       and hold uncertainty of every path between the two clocks, both ways
     - early sign-off
   * - R22
     - A ring copy returns on its own port before its first pass has
       committed, since the commit waits for the buffer status. The forward
       mark is not written yet, so the returning copy is passed on a second
       time
     - High
     - A lookup also answers ``fwd_seen`` while a lookup of the same key and
       client waits for its commit after an answer without ``fwd_seen``
     - messages model with no pending forward, table unit test basic
   * - R23
     - A copy dropped for lack of space asks for delivery and takes the
       delivery mark, so its good twin is discarded and no LAN gets the frame
     - High
     - Delivery is asked only for a copy that was stored whole and has a
       reader with room
     - messages model with delivery asked for a dropped copy, table unit
       test basic, overflow
   * - R24
     - Ring A inserts X at way w of a set and ring B looks X up, holding way
       w. Cross-inserts then take every way of the set, way w last, before
       ring B commits, and its mark update erases the key written there
     - High
     - Every write clears the way of any slot that holds the same set and way
       for another key, so that slot's update becomes an insert at the
       pointer
     - pipeline model with no way tracking, table unit test hazard at 2, 3
       and 4 ways
   * - R25
     - The sweep reads a set with an expired entry at the pointer's way, a
       cross-insert writes that way in the next cycle, and the sweep's clear
       then removes the new key
     - High
     - Any write into a way of the set that the sweep has read cancels that
       way's clear, from the read on
     - pipeline model with no sweep cancel, table unit test sweep
   * - R26
     - Two table ways were built for the cell count, yet trial synthesis gave
       only 217 more cells (0.2%) at three, and the capacity table gives a
       ring of 6 hops at two ways against 20 at three (peak load, 1% miss)
     - Medium
     - Three ways, 22 SRAMs, as planned. The outline is derived again from
       the three-way RTL by the floorplan's rule: 5745.60 x 1436.40 um
     - ``make check-floorplan``, the mbist and tap_regs runs at 22 fail bits,
       table unit tests at 2, 3 and 4 ways
   * - R27
     - Ring A at line rate with 1528-byte frames, other ports idle: the
       backlog, counted from the start of the LAN reader's frame, is about
       382 beats when the next status comes, so every second frame is
       skipped for both LANs, although no egress is oversubscribed
     - High
     - The backlog counts from the reader's read position. At line rate the
       backlog plus a frame stays within 223 beats, and the descriptor and
       space bounds are derived again
     - third_reader (line-rate cases from every port), buffer unit test
       full_rate, reference model tests
   * - R28
     - A LAN table commit loaded into the write register a cycle ahead is
       written before a cross-insert that became ready first, when a lookup
       holds both, against the table protocol's write order
     - Medium
     - A waiting cross-insert takes the write register over from a held
       commit
     - table unit test order at 2, 3 and 4 ways, duplicates (by outcome,
       independent of idle timing)
   * - R29
     - The ports reopen 283 cycles after MBIST_DONE, while the MBIST steps
       add up to 268: the control unit's 8-cycle guard after the engine's
       done is missing, and the bench checked a bound of its own
     - Low
     - Both specifications and the reference model give the whole sequence,
       both guards included, and the exact 283 cycles
     - mbist, reference model tests
   * - R30
     - The release of the core reset runs from the synchronizer in the
       control column to the east end, 5.6 mm in one cycle, and was the
       layout's last timing miss
     - High
     - A retiming stage per region (west, table, east, control last), held
       in its region by the placement; 8 more cycles to the ports opening
     - four-state reset check (release order), resets, sign-off ``slack``
   * - R31
     - The clock tree was the builder's default: 2.2 ns of insertion, 302 ps
       of skew, SRAMs 150 to 300 ps off their capture flops, and 0.29 ns of
       setup lost to the tree
     - Medium
     - A leaf per SRAM with its capture flops, a tap per region on the
       strip's axis, a trunk on a wider spacing rule, axil_clk delayed to
       the core clock's arrival, skew bounded at 150 ps
     - clock tree stage report, sign-off ``clocks`` and ``slack``
   * - R32
     - No mode set a clock-path transition limit, so the clock-slew check
       found no limit and passed
     - Medium
     - 150 ps on clock paths and 1.5 ns elsewhere in every mode; the check
       fails where it finds no limit
     - clock-slew check, its cases no_limit and mode_without_limit
   * - R33
     - The integration notes do not say that the block carries no metal
       fill, nor what the chip's fill must bring
     - Low
     - The notes state it, with the block's density per layer measured on
       its GDS
     - ``make density``
   * - R34
     - On the final layout of release 1.0 the transmit registers of ring A,
       ring B and LAN A lie 1.5 to 1.8 mm from their pins (medians), the
       egress units of those ports sit in the table column, 571 of the ring
       table's flops sit in the control column, and the east reset stage
       releases flops from x 218 to 4,996 um, so R30 does not hold in the
       layout
     - High
     - Every port register is held beside its pin through global placement,
       and the control units in the control column with every other cell
       kept out. Holding the ingress, egress and buffer units in their
       bands or quarters was tried in 14 placements: each one's crossings
       of the table column overflowed its channels or failed the first
       ECO's routing. The egress units of ring A, ring B and LAN B stay
       near the table column, and their reset loads two regions from their
       stages are listed misses of the floorplan check (open)
     - ``make check-floorplan`` (port registers, reset stages), faults
       ``floorplan_port_register_far`` and
       ``floorplan_reset_load_out_of_reach``, record "Units held in
       regions: placement trials"
   * - R35
     - The drop and current density were judged at the whole workload run's
       average power, 222.7 mW, while only its 2,400-cycle window runs at
       line rate; rows on a cell's supply pin were not judged, one at
       0.735 mA/um; Metal5 was sized from the plan's 270 mW
     - High
     - Sign-off's power check takes the line-rate window (264.8 mW on the
       layout of release 1.0, 19% over the average). Metal5 is sized from
       it at 1.25 times, the rails' stacks under the taps have five cuts a
       level, as at every other strap, and each cell-pin row is judged by
       the rail current across and beside its cell, a row off every rail
       failing as open
     - sign-off ``power`` and ``ir``, ``make check-em`` with its cases
       ``pin_over`` and ``pin_open``, ``make tap-currents``
   * - R36
     - The kit's extra DRC rule sets never ran on the GDS handed over: a
       release run of over 10,000 cells runs the main deck only, and the
       run of the extra sets on the layout of release 1.0 was stopped
     - High
     - A whole sign-off run with ``--record``, which runs every rule set,
       on the layout of release 1.1
     - sign-off ``drc`` in the whole run, record "Release 1.1 sign-off"
   * - R37
     - The testbench runs ``resets`` and ``axil_reset`` fail in the
       four-state simulator on the RTL and the netlist: the unknown-output
       check is armed before any reset has acted, and the AXI write task
       clears its open flag at the edge that asserts the AXI reset before
       the checker reads it
     - Medium
     - The check is armed once the first core reset has been released; the
       open flags are cleared after the edge. Planted netlist faults (an
       output left unreset, a write response with no write open) fail it
       as before
     - resets, axil_reset, ``make gate-runs`` and ``GATE_FAULT``
   * - R38
     - Synthesis warns that 32 reads can pass the end of arrays of 10 (LAN
       ingress slots), 9 (table compare set) and 3 entries (table port
       keys, buffer readers); simulation then reads an unknown, the netlist
       any value, and nothing showed the indices stay in range
     - Medium
     - An assertion on each of the 12 index signals behind the 55 reads,
       armed after reset. None fired, so the logic is unchanged and
       synthesis gives the released netlist byte for byte
     - every top-level, sign-off bench and unit run of the ingress, table
       and buffer, and the planted cases under tests/cases/array_bounds
       (record "Array reads past the end")
   * - R39
     - Each standalone SDC counts its port budgets from the slow corner's
       reference register; read alone at typical and fast, port slacks
       differ from the block's own by up to 118.7 and 60.0 ps (layout of
       release 1.0)
     - Medium
     - One SDC per mode and corner, each written with only its corner
       loaded; ``make views`` reads each back alone and fails unless every
       port's setup and hold slack matches the block's own within 1 ps.
       Sign-off picks its reference register otherwise, so single port
       slacks can still differ from sign-off's by up to 165 ps (open)
     - ``make views``, sign-off ``rebuilt``
   * - R40
     - The final layout of release 1.0 lost 0.80 ns of setup between the
       clock tree stage (+0.211 ns) and routing (-0.586 ns), and its first
       ECO changed 3,086 cells, while only extraction used the LEF's via
       resistances
     - Low
     - Placement, the tree and routing estimate from the extraction rules
       with the LEF's via resistances. The difference is recorded in the
       release 1.1 record (aim under 0.25 ns)
     - stage reports of the flow, record "Release 1.1 sign-off"
   * - R41
     - The timing rounds on the routed layout read parasitics extracted
       without the cells' views, which distribute the same wires otherwise
       than the final stage's extraction: a clock tree net read 156 ps at
       its far pin against 212 ps, and paths read 0.08 to 0.13 ns over in a
       round were 10 to 29 ps short in the final stage. Part of the
       difference earlier put down to the port budgets' reference register
       is this
     - High
     - Open. Extracted with the cells' views loaded, the rounds changed far
       more cells (2,091 hold buffers in the first), needed up to six
       routing calls a round, and the final layout came out 0.158 ns short
       at slow, against 6 ps without; the flow keeps the first extraction
       and the routing calls are repeated until clean, up to eight. Which
       extraction is nearer sign-off's is not known
     - stage reports of the flow against a read of the slow corner alone;
       record "Release 1.1: the three sign-off misses"
   * - R42
     - The nets behind ``scan_mode`` are constant in every mode, so the
       repair passes over them, while sign-off judges their edges: the east
       reset stage's bypass select saw 1.711 ns against 1.5 ns
     - Medium
     - The rounds repair those nets with the case analysis lifted, to 10%
       inside their limits
     - sign-off ``electrical``
   * - R43
     - A register 208 um from its leaf inverter, already the largest, saw
       233 ps at typical on its clock pin against 150 ps; the rounds' clock
       upsizing could do no more, and the ring B lookup compare's registers
       missed setup by 21 ps behind two repeated wires of about 1 mm that
       no round shortened
     - Medium
     - A leaf net over the clock edge aim drives its far registers through
       a buffer half way to them; the last rounds delay the clocks of
       registers that input ports reach with little to spare, where their
       clocks come before the mean and their other paths keep room
     - sign-off ``clocks`` and ``slack``
   * - R44
     - Bursts of one-beat frames fill an ingress's slots and commit entries
       while a commit waits for the table, so up to 16 ended frames of a
       ring port and 18 of a LAN port can wait for their commit. The buffer kept
       their status in 8 entries, which wrapped, and commits took other
       frames' stored flags and end positions, so good frames left with the
       sequence numbers of later frames
     - High
     - The status queue has one entry for each slot and commit entry of its
       ingress, 16 in a ring buffer and 18 in a LAN buffer, and holds the
       stored flag alone. The end of the committed frames is summed from
       the lengths in the descriptors, so the deeper queue takes fewer flops
       than the old one
     - buffer unit test status_burst, with the status queue assertion armed
       in every run
   * - R45
     - Ring B's egress granted cut-through with up to 3 beats ahead of the
       port. Behind a cut-through frame whose first beat the MAC held 1 or 2
       cycles, those beats stay queued to that frame's end, so the next
       granted frame found 1 or 2 of the 8 hold-queue entries taken and was
       closed after a hold of 8 or 7 cycles
     - High
     - While a cut-through frame is still arriving, a grant needs at most
       one beat ahead of the port, so every granted first beat shows in the
       cycle after it arrives, with the hold queue empty. The follower of a
       held cut-through frame waits in the buffer instead
     - egress unit test held_behind
   * - R46
     - Frames leave a buffer in arrival order, so a reader whose MAC holds
       first beats below STALL, or whose port also serves another source,
       holds its current frame and every later one. Ring A at line rate
       (200 frames of 64 to 263 bytes, new keys, cut through to an idle
       ring B) with LAN A's MAC holding each first beat 60 cycles ran ring
       A's buffer out of space and descriptors, and LAN B, whose MAC takes
       every beat, lost 66 frames (226 of 300 minimum frames). Ring B's MAC
       holding 100 cycles cost both LANs 99 of 200, and ring A's cost ring B
       89 of 200 LAN A frames. R17's rule, no skip after the commit, is the
       cause
     - High
     - A pin limit per reader. A reader pins its buffer from the start of
       its oldest unfinished frame to the write position, uncommitted beats
       included. A reader that keeps up pins at most 191 + 32 = 223 beats
       until its frame's first beat is taken. Once a reader pins more than
       232 beats, a frame of it that it has not begun to read is skipped
       without a read, and one that it has read ahead is not started: its
       egress drops it from the crossbar, or ends it with a closing beat if
       its first beat is shown and held. Each counts EV_TX_SKIP on the
       reader's port, and readers of other buffers at the same port go on.
       With 16 beats for the delays (2 to see the limit, 4 to the port, 8
       to empty the crossbar ahead of a dropped frame, 2 to release), a slow
       reader's frame leaves at most 248 beats behind it, so at a frame end
       at most 1 + 240 / 8 = 31 descriptors are held, and at most 248 + 191
       = 439 of the 512 beats. A frame skipped after its commit is lost at
       that port only, which replaces R17's rule for readers that fall behind. To keep such losses to the frames already queued, a reader
       that has skipped a frame has no room until it has passed every
       committed frame, so later frames are refused at their commit and
       their twins can still be delivered
     - lag limit bench (every case), buffer unit test pin, overflow,
       stall, third_reader, workload
   * - R47
     - R46's pin limit of 232 beats skips frames that the 512-beat buffers
       hold with room to spare. Both LAN readers of ring B's buffer wait at
       their ports behind ring A's 191-beat frame, which is the normal case
       in a RedBox. Ring B's 170-beat frame, followed by five 16-beat frames,
       then pins 250 beats and is skipped at both LANs after its commit, so
       its twin from ring A is discarded as a duplicate and the key reaches
       neither LAN. Random traffic at 30% load loses keys in the same way
     - High
     - Two lag limits per frame in place of the fixed pin limit, judged
       against what the frame itself will take while it is read. A reader
       starts a frame, and keeps its shown first beat, while its pin plus the
       frame is at most 480 beats and eight beats for each stored frame from
       this one on, plus the frame, is at most 232. A reader that keeps up
       stays within 414 and 231. The writer then finds space, since a frame
       is released at most 480 + 16 = 496 beats after its start, and every
       frame end finds one of the 32 descriptors. The case above now needs
       420 and 218 and is sent on both LANs. A frame that a reader must still
       skip after its commit keeps its delivery mark, since a table entry
       has one mark for both LANs and no room for another
     - shared_port, slow_reader, lag limit bench, buffer unit tests pin and lag
   * - R48
     - R47's stored-frame limit still skips a frame that a reader took with
       room while its port sends one frame of another source. Ring B's
       170-beat frame waits at both LANs behind ring A's 191-beat frame
       while seven 64-byte frames are stored behind it, so the limit reads
       8 x 8 + 170 = 234 with 226 of 512 beats and 8 of 32 descriptors in
       use, and both LANs skip it. A LAN A frame of 191 beats waiting at
       ring A behind two pass-through frames is skipped in the same way.
       Both limits assume that the writer adds as much as the frame takes
       while it is read, so they cannot tell a reader that waits at a busy
       port from one that falls behind
     - High
     - The stored-frame limit binds only a slow reader, and every reader
       while fewer than 8 of the buffer's 32 descriptors are free. A reader
       is slow once its port's MAC has held shown first beats, of any
       source, for 32 cycles in all since the reader last passed every
       committed frame. A slow reader past a limit skips its frames, its
       egress drops or ends them and it has no room until it has passed
       every committed frame, as under R47, so R46's cases keep their
       guarantee. A reader whose MAC takes its first beats sends its frames
       past the stored-frame limit, and a frame end that then finds no
       descriptor is not stored, so the buffer drops later frames before
       their commit, which keep no delivery mark. The space limit binds
       every reader as before: a reader past it pins more than half the
       buffer, and only a prompt skip leaves room to drop a frame of up to
       191 beats that it has begun. A reader that its port never served
       otherwise cost the others 19 to 20 of 400 frames in the buffer unit
       test with the space limit bound only above 352 or 448 beats
     - stored_frames, stored_frames_ring, shared_port, slow_reader, lag
       limit bench, buffer unit tests
   * - R49
     - R48's low-descriptor condition counts the descriptors in use, and the
       release waits for the reader furthest behind, so the frames that a
       slow reader still holds within its own stored-frame limit turn the
       limit on for the other readers of its buffer. While LAN A's MAC holds
       a first beat for 1,400 cycles, twenty 64-byte ring B frames stay
       stored for LAN A's reader. Ring B's 170-beat frame then waits at LAN
       B behind ring A's 191-beat frame with seven 64-byte frames behind it
       and 26 descriptors in use, and LAN B skips it, so its key reaches no
       LAN. A 191-beat LAN A frame that waits at ring A while ring B's MAC
       holds is skipped the same way and enters the ring in neither
       direction
     - High
     - The low-descriptor condition is judged for each reader from the
       descriptors that it holds itself, from its oldest unfinished frame
       to the newest stored one. The stored-frame limit binds a slow reader
       and a reader that holds 25 or more descriptors. The descriptors in
       use are those that the reader furthest behind holds, so while fewer
       than 8 are free the readers that hold them are bound as under R48,
       and only a skip by one of them frees a descriptor. A reader that
       keeps up inside a slow reader's backlog is no longer bound, so a slow
       reader loses frames at its own port only
     - held_descriptors, held_descriptors_ring, stored_frames, lag limit
       bench, buffer unit tests
