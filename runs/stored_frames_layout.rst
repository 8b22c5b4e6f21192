======================================================================
Stored-frame limit, held descriptors and the layout of the wider outline
======================================================================

Two RTL repairs of the buffer readers' stored-frame limit (design reviews R48 and R49) and the
flow of commit 223744e went into the layouts recorded here. The stored-frame lag limit binds only
a slow reader and a reader that itself holds 25 or more of its buffer's 32 descriptors. The die
takes the area that the limits allow for changes after RTL freeze, and the ECO rounds split any
clock net over the slew aim on its route, whatever it drives, and legalize again after taking
back an upsized clock driver (record of the wider outline, ``runs/wide_outline_layout.rst``).
The layout of commit 2d1b86c was then judged by sign-off's whole run and the project's checks.

Stored-frame limit
==================

Two testbench runs give a reader a frame that it took with room while its port sends another
source's longest frames. In ``stored_frames`` ring A sends a 191-beat frame A1 from cycle 0,
which both LAN ports send first, while ring B sends a 170-beat frame B1 from cycle 32 and nine
64-byte frames behind it; the twins follow on the other ring from cycle 1,091. In
``stored_frames_ring`` ring B sends two 191-beat frames that cut through to ring A while LAN A
sends a 191-beat frame L1 and six 64-byte frames. Each run has a second case with other frame
lengths. No MAC holds a beat and no port is offered more than it can send. On the RTL of commit
1c66b34 both LAN readers skipped B1 and ring A's reader skipped L1, each counting TX_SKIP 1.
B1 kept its delivery mark, so its twin counted RX_DUP and neither LAN got the key:

::

    ERROR 25084.8 ns cycle 3919: stored frames, case 1: lan_a never got the key of B1 from ring_b (sa 021b00010119 seq 0006)
    ERROR 27542.4 ns cycle 4303: after stored frames, case 1: lan_a TX_SKIP counter 1, expected 0
    ERROR 19849.6 ns cycle 3101: stored frames ring, case 1: ring_a never got the key of L1 from lan_a (sa 021b00028843 seq 0007)

The stored-frame limit (8 beats for each stored frame from this one on, plus the frame, at most
232) assumes that minimum frames arrive at line rate for the whole time the frame is read.
When the LAN ports reached B1 it read 8 x 8 + 170 = 234 with 226 of 512 beats and 8 of 32
descriptors in use. A reader that waits at a busy port and one that falls behind look the same
to the limit.

The port's MAC is what tells them apart. Each egress now reports every cycle in which its MAC
holds a shown first beat, of any source, to the readers of its sources, and the buffer counts
them per reader until the reader has passed every committed frame. At 32 the reader is slow.
The stored-frame limit binds a slow reader, and every reader while fewer than 8 of the 32
descriptors are free. A reader whose MAC takes its first beats keeps the frames it took with
room, and a frame end that then finds no descriptor is not stored, which keeps no delivery
mark. The space limit (pin plus frame at most 480) still binds every reader.

Two other forms were tried first, each on the buffer unit bench. With both limits bound only
for a slow reader or in a nearly full buffer (fewer than 64 beats or 4 descriptors free, then
160 or 8), a reader that its port never served cost the readers that keep up 19, then 20, of
400 frames, because dropping the rest of a begun 191-beat frame takes about 160 cycles while
the writer goes on at line rate. With the space limit binding every reader the same test
loses none. Egress reports of the shown frame's own source only missed the ring hold case of
the lag limit bench, where ring B's MAC held a cut-through head for up to 4,000 cycles and the
LANs lost 5 of 400 frames; every held head now counts.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - 1c66b34
     - 1ea7446
   * - ``stored_frames``, ``stored_frames_ring``
     - fail: B1 at both LANs, L1 at ring A
     - pass, TX_SKIP 0
   * - ``shared_random`` seeds 1 to 12
     - seeds 3 and 9 fail at a ring egress
     - the same
   * - The 22 bench runs, lag limit bench (7 cases)
     - pass
     - pass
   * - Buffer unit bench
     - (tests written for R48)
     - 38 pass, ``entries_low_long`` listed as a miss

The listed miss is the weakness that remains: a reader that its port never serves, with a
begun frame of more than about 68 beats, skips once 25 descriptors are in use, but dropping
the rest of that frame outlasts the 7 free descriptors when minimum frames follow at line
rate, and 4 of 40 frames are not stored with a 100-beat frame. A frame skipped after its
commit still keeps its delivery mark. Seeds 3 and 9 of ``shared_random`` offer a ring egress
more than its line rate in bursts and fail at the space limit and the room rule, as before.

Layout of 223744e
=================

The flow of commit 223744e laid out the RTL of R48 (commit 1ea7446) on the 5806.08 x 1451.52 um
outline. Its final stage read setup +0.085 ns, TNS 0 and hold +0.078 ns with no router
violation (final DEF md5 f9440780), and the floorplan check read 62.5% utilization on its
placement. Its views and picture were committed. Sign-off and the project's checks were not run
on it, since the fault below was found first and the RTL changed.

Held descriptors
================

Under R48 the stored-frame limit also bound every reader while 25 or more of the buffer's 32
descriptors were in use. A release waits for the reader furthest behind, so the descriptors in
use include every frame that a slow reader still holds within its own limit, up to 28 behind a
64-byte frame. A slow reader therefore turned the limit on for the readers of its buffer that
keep up. Two top-level runs show it, both legal by the documents, with STALL at 0x1000 and no
port stalled:

* ``held_descriptors``: LAN A's MAC holds the first beat of S1, the first of twenty 64-byte
  ring B frames, for 1,400 cycles. Ring A sends a 191-beat frame A1 from cycle 588 and ring B a
  170-beat frame B1 from cycle 613 and seven 64-byte frames from cycle 801; the twins follow on
  the other ring. LAN B's reader of ring B's buffer reaches B1 with 8 stored frames from B1 on,
  against the 7 that a 170-beat frame allows, and 26 descriptors in use, 20 of them S1 to S20,
  which only LAN A's reader still needs.
* ``held_descriptors_ring``: ring B's MAC holds the first of twenty 64-byte LAN A frames for
  1,400 cycles while ring B sends two 191-beat frames that cut through to ring A and LAN A sends
  a 191-beat frame L1 and six 64-byte frames. Ring A's reader of LAN A's buffer reaches L1 with
  7 stored frames against 5 and 25 descriptors in use.

On the RTL of commit f33bcfc, which is that of R48, LAN B skipped B1 and ring A skipped L1.
B1 kept its delivery mark, so its twin counted RX_DUP and the key reached no LAN; L1 entered
the ring in neither direction::

    ERROR 30614.4 ns cycle 4783: held descriptors: lan_b never got the key of B1 from ring_b (sa 021b0001a93a seq 001a)
    ERROR 33456.0 ns cycle 5227: after held descriptors: lan_b TX_SKIP counter 1, expected 0
    ERROR 24092.8 ns cycle 3764: held descriptors ring: ring_a never got the key of L1 from lan_a (sa 021b000232ff seq 001b)
    ERROR 26928.0 ns cycle 4207: after held descriptors ring: ring_a TX_SKIP counter 1, expected 0

The buffer unit bench's ``held_descriptors`` test gives the first case to one buffer. On the
RTL of f33bcfc it failed alone of the 40 tests::

    ring frame, slow LAN A: 29 of 29 frames stored, 0 refused to LAN B's reader; descriptors in use up to 27, held up to 27 by LAN A's reader and 8 by LAN B's
    error at cycle 1799: ring frame, slow LAN A: LAN B's reader skipped or dropped 1 frames, 1 of them taken with room, though it held at most 8 descriptors

The repair (design review R49, commit 2d1b86c) judges the low-descriptor condition for each
reader from the descriptors that it holds itself, from its oldest unfinished frame to the newest
stored one (``alloc_ptr - pin_ptr[r] >= 25``, registered). The stored-frame limit binds a slow
reader and a reader that holds 25 or more. The descriptors in use are those that the reader
furthest behind holds, so while fewer than 8 are free the readers that hold them are still
bound, and only a skip by one of them frees a descriptor. The space limit binds every reader as
before.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - f33bcfc (R48)
     - 2d1b86c (R49)
   * - ``held_descriptors``, ``held_descriptors_ring``
     - fail: B1 at LAN B, L1 at ring A
     - pass, TX_SKIP 0 at every port whose MAC takes its beats
   * - The other twelve repair runs (``tests/top/repairs``)
     - not run on this RTL here
     - pass
   * - ``shared_random`` seeds 1 to 12
     - seeds 3 and 9 fail at a ring egress
     - the same, with the same errors
   * - Buffer unit bench (40 tests)
     - ``held_descriptors`` fails, 39 pass
     - 40 pass, ``entries_low_long`` listed as a miss

The unit bench's variant with the stored-frame limit bound for every reader now also fails on
``held_descriptors``, as it must. The listed miss is unchanged: a reader that its port never
serves, with a begun frame of more than about 68 beats, skips once it holds 25 descriptors, but
dropping the rest of that frame outlasts the 7 free descriptors when minimum frames follow at
line rate, and 4 of 40 frames are not stored with a 100-beat frame.

Layout of 2d1b86c
=================

The flow of commit 223744e laid out the RTL of commit 2d1b86c from synthesis at eight threads
(``make finish THREADS=8``, then ``make gds views picture``) in the main work tree. Synthesis
gave 129,010 cells (``synth.v`` md5 34dce9a0). The stages read, on the flow's own estimates and
extraction:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage
     - Setup (ns)
     - Hold (ns)
     - Cell area (um2)
   * - Placement
     - -0.209
     - -0.657
     - 5,486,899
   * - Clock trees
     - -0.083
     - +0.050
     - 5,663,618
   * - Global route, after its repair
     - -0.006
     - +0.051
     - 5,704,825
   * - First ECO round, on the routed and extracted layout
     - -0.300 (start)
     - -0.005 (start)
     -
   * - Final
     - +0.099, TNS 0
     - +0.068
     - 5,736,918

The router left no violation (final DEF md5 75fd3ebc). The first ECO round split two clock
nets and took back two upsized clock drivers that the legalizer moved over 50 um; the later
rounds split none. Three clock nets of the table tree stayed over the slew aim in every round,
each because the round found no place with room between 30% and 90% of its route, and the last
round read them at 0.212 ns (``clknet_8_12_0_clk_table60467``, to ``clkbuf_9_25_0``), 0.199 ns
(``clknet_11_89__f``) and 0.169 ns (``clknet_8_10__f``). The nets run in the table column
between its SRAMs: the first from (2732.6, 121.0) to (2887.7, 287.3) um.

``make check-floorplan`` on the placement::

    outline        PASS  die 5806.08 x 1451.52 um, 8427641 um2, 4.000:1 against 4:1 (settings 4:1), ...
    utilization    PASS  62.5% of 5423471 um2 left by 22 macros and halos, target 62% +-2 (settings 62%)
    port registers PASS  689 ports, register to pin median 28 um, worst 151 um (at most 100, 1 listed misses, ...)
    reset stages   PASS  ... 5 listed misses

The capture register of ``axil_wdata[8]`` stands 151 um from its pin as the check measures it,
among the west edge's AXI4-Lite registers; it is listed as a miss, since only a new placement
would move it. The two reset groups that the list named for the layout of 223744e are no longer
seen and left the list. ``make views`` wrote the nine constraint files, each read back alone
within 0.0 ps of the block's own port slacks, and the three timing models; the committed views
and picture are these.

Sign-off
========

``signoff run --only parasitics,ir -j 8 --out build/signoff/fault_inputs`` ran first (parasitics
1,311 s, ir 3,255 s, both pass), and ``tests/faults/keep_signoff_results.sh`` kept its currents
and fast parasitics for the planted faults. The whole run with ``--record`` and eight jobs then
ran alone on commit 24ffcb6 with the layout above, from 21:38 to 00:41 (about 3 h):

::

    PASS  lock, rebuilt 13/13, design 14/14, size, structure 7/7, grid 7/7, placement, antenna
    PASS  equiv 6/6, bench 17/17, lvs 11/11, coverage 3/3, crossings 10/10, macros 11/11, power 5/5
    PASS  parasitics, electrical 28/28, corners 15/15, slack 57/57, gatesim 24/24, drc 3/3, ir
    OPEN  mutants      1 of 2 items passed (25 of 30 caught against 26, listed)
    PASS  exceptions, constrained 26/26, clocks 33/33, sdc 34/34, rtl 7/7, routing 6/6, goals, faults 7/7
    SIGNOFF OPEN thomsonite_rbx (not signed off): 30 passed; open: mutants; not applicable: frozen, levels, record

Its figures: setup +0.190 ns, hold +0.0704 ns, 327.19 mW in the workload's line-rate window,
static drop 0.43% (5.14 mV, VSS), 128,988 synthesized cells, 15.20 m of wire, 0 router
violations. The DRC deck's extra rule sets were left out, as the configuration sets above
10,000 cells. The parasitics of the whole run differ from those of the first run in their date
line alone.

Project checks
==============

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Result on 2d1b86c
   * - ``make check-clock-slew`` on the whole run's parasitics
     - **fails**: 0.216 ns at slow and 0.176 ns at typical at ``clkbuf_9_25_0_clk_table60467/A``,
       with ``clkbuf_leaf_378_clk_table60467/A`` (0.196 ns) and
       ``clkbuf_leaf_25_clk_table60467/A`` (0.175 ns) at slow; 6 pin edges over at slow and 4
       at typical in every mode, fast 0.147 ns passes. Listed in the pending list
   * - ``make check-em`` on the kept currents
     - passes, at most 0.538 mA/um on a VDD Metal1 rail against the 0.700 mA/um bar
   * - ``make tap-currents``
     - 272.7 mA a rail (340.8 mA at 1.25 times), 49.1 to 57.8 mA a tap
   * - ``make check-scan``, ``make check-reset``
     - pass: 16 chains shift, every control output known after each reset in four states
   * - ``make gate-runs``
     - passes, 12 of 12 runs on the final netlist in four states
   * - ``make density``
     - no layer over a maximum (no metal fill)
   * - ``make check-floorplan``
     - passes, as above

Not run
=======

The release run, ``make signoff`` and the landing checks from a clean clone were not run on
this layout; the kit's extra DRC rule sets were not run. The landing checks ran on commit
e6932f3, which holds the same RTL, and failed only the floorplan check, whose list was then
corrected. No ECO was made for the three slow clock nets.
