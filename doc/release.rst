==============================
Thomsonite-RBX releases
==============================

Repairs after release 1.1
=========================

Nine faults at the ports were mended in the RTL after release 1.1, then the buffer readers' lag
limits, which cost readers that keep up frames that they took with room while they waited behind
another source's frame (design reviews R47 to R49), and a table sweep that read a set before the
table clear after reset. The current layout is that of commit ea470fb (final DEF md5 0b3b66b6),
whose RTL is that of commit 2d1b86c, on a 5806.08 x 1451.52 um die, which takes the 2.5% that the
locked limits keep for changes after RTL freeze. Its clock tree gives each band of rows between
the table ways a tap of its own. The hand-off views come from it. It is not signed off.
The repairs change what you see at the ports as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Area
     - Behaviour now
   * - LSDU size
     - n - 18 bytes (n - 22 with a VLAN tag) in every tag and trailer that the block writes or
       checks, as IEC 62439-3 counts it. Releases 1.0 and 1.1 used n - 16.
   * - Slow readers
     - A reader starts a frame only while its pin plus the frame stays within 480 beats. A slow
       reader, whose port's MAC has held first beats for 32 cycles since it last caught up, and a
       reader that holds 25 or more of the 32 descriptors itself, also needs its stored frames at
       8 beats each plus the frame within 232. Past a limit, its queued frames are skipped and a
       held first beat is closed, each counted EV_TX_SKIP at its port. Readers that keep up lose
       nothing behind it. A reader whose MAC takes its first beats keeps the frames it took with
       room while it waits behind other sources' frames at its port (interface specification,
       Room).
   * - Cut-through holds
     - Every cut-through frame survives a first-beat hold of up to 8 cycles, also right behind a
       held frame, whose follower now waits in the buffer.
   * - Age ticks
     - A tick lasts at least one sweep pass of the table (about 770 cycles idle, at most 4,112 at
       the peak workload), so a forgotten entry stays forgotten at every AGE_TICK.
   * - TAP
     - A TAP MBIST start is taken once and never across a core reset, and MBIST_STATUS crosses
       under a handshake, at most six TCK cycles old at its capture.
   * - Bursts and duplicates
     - Bursts of one-beat frames no longer disturb other frames' sequence numbers, and a copy
       whose twin was delivered after its lookup counts EV_RX_DUP.

On the layout of ea470fb sign-off's whole run passes 29 checks, among them slack (setup
+0.0988 ns, hold +0.0785 ns), electrical, clocks, power, drop, LVS, the DRC deck's main parts and
the testbench on the netlist, with the kit's extra DRC rule sets left out as at a release, and
every clock pin switches within the 150 ps clock-path limit in every mode and corner (139 ps at
slow on sign-off's parasitics). The power in the workload's line-rate window is 330.48 mW
(267.4 mW on the first 1.1 layout). The run failed the planted-fault check on two items whose
kept parasitics and currents were not prepared for this layout, so those faults were not judged.
Two misses are listed: the capture register of
``axil_wdata[8]`` stands 151 um from its pin against the project's 100 um, and the mutant check
catches 25 of 30 against 26. The records of the function repairs (``runs/function_repairs.rst``),
the lag-limit layout (``runs/lag_limits_layout.rst``), the stored-frame limit
(``runs/stored_frames_layout.rst``) and the clock taps of the table column
(``runs/clock_taps_layout.rst``) give the faults, tests and runs.

Release 1.1
===========

Release 1.1 re-lays out the frozen netlist of release 1.0 and judges it against the locked
limits, which now take the power over the workload's line-rate window. It is not signed off.
Its first layout (flow commit edf717c) missed setup by about 21 ps on one ring B receive path,
and two edges; the flow of commit 53d64fd mends all three in its timing rounds, and sign-off's
layout and timing checks pass on its layout, but the whole run with ``--record`` (every DRC
rule set), the release run and the run from a clean checkout have not been made on it. Release
1.0 (commit 9757c31) stays the signed-off release. The runs that judged release 1.1 are in the
records of the release 1.1 sign-off (``runs/signoff_release_1_1.rst``) and of its three misses
(``runs/release_1_1_closure.rst``).

What changed and why
--------------------

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Change
     - Why
     - Design review
   * - Every port register held beside its pin; the control units held in the control column
     - The transmit registers of three ports lay 1.5 to 1.8 mm from their pins, the MBIST
       controller sat in the table column and a quarter of the ring table's flops in the control
       column
     - R34
   * - Estimates from the extraction rules and the LEF's via resistances
     - Release 1.0 lost 0.80 ns of setup between the tree stage and routing
     - R40
   * - Four timing rounds on the extracted layout and a hold stage at the SRAM pins
     - One SRAM input kept its hold miss through every round, and port paths read differently
       with scan held off
     - R34, R40
   * - Grid judged at the line-rate window's power; five-cut stacks under the taps; cell-pin rows
       judged
     - The peak was the run's average; the rails beside the taps were the grid's tightest spot
     - R35
   * - Timing rounds: scan_mode nets repaired with their case analysis lifted, far registers
       driven off their clock leaf through a buffer, port registers' clocks delayed where their
       other paths have room, routing calls repeated until clean
     - The first 1.1 layout missed sign-off's setup, slew and clock-slew limits in one place each
     - R41, R42, R43
   * - Every DRC rule set of the kit run on the handed-off GDS
     - The release run leaves the extra sets out
     - R36
   * - Standalone SDC per mode and corner
     - One file per mode, counted at slow, read differently at typical and fast
     - R39
   * - Bench fixes for ``resets`` and ``axil_reset`` in four states; range assertions on every
       warned array index
     - Two bench runs failed in four states; 32 reads could pass an array's end unseen
     - R37, R38

Figures before and after
------------------------

Release 1.0's figures are those of its release run on the layout of commit d557ba4. Release
1.1's timing figures come from sign-off's layout checks on the layout of flow commit 53d64fd; its
other figures from the runs in the record of the release 1.1 sign-off on the first layout, of
flow commit edf717c, which shares the placement, tree and routing and differs in the timing
rounds.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Sign-off verdict
     - ``SIGNOFF PASS``, release run
     - layout and timing checks pass; no whole or release run
   * - Setup at slow, every mode
     - +0.122 ns
     - +0.0096 ns (first layout -0.021 ns)
   * - Hold, every mode
     - +0.072 ns
     - +0.0673 ns
   * - Transmit register to pin, ring A, ring B, LAN A (median)
     - 1,842, 1,506, 1,665 um
     - 28, 28, 28 um
   * - Reset loads two regions from their stage
     - east stage from x 218 um; 571 ring table flops in the control column
     - 188 flops in seven listed groups; none in the control column
   * - Power at typical
     - 222.7 mW, whole run
     - 267.4 mW, line-rate window
   * - Worst Metal1 rail at 1.25 times the window's power
     - 65.7% of the LEF limit
     - 56.1% of the LEF limit
   * - Static drop at 1.25 times the window's power, worse rail
     - 5.91 mV
     - 6.34 mV (0.53%)
   * - Loss from the tree stage to the extracted routed layout
     - 1.41 ns
     - 0.31 ns
   * - Cells changed by the first ECO round
     - 3,086
     - 2,515 (first layout 2,455)
   * - Utilization of the area left by the macros
     - 62.6%
     - 62.5%
   * - Standalone SDC against the block's port slacks
     - up to 118.7 ps apart (typical)
     - within 0.1 ps (nine files)
   * - Four-state bench runs passing, RTL and netlist
     - 10 of 12
     - 12 of 12

Open in release 1.1
-------------------

- The whole run with ``--record`` (every DRC rule set), the release run and ``make signoff
  SIGNOFF_FLAGS=--release`` from a clean checkout, on the layout of 53d64fd, and its power, drop
  and grid current runs, LVS, the gate-level runs and the clock-slew and density checks.
- The timing rounds extract without the cells' views, the final stage with them, and the two
  read the same wires otherwise; which is nearer sign-off's is not measured (R41).
- The egress units of ring A, ring B and LAN B, and some event, stall and MBIST-enable flops of the
  B ports, lie two regions from their reset stages (listed misses of the floorplan check).
- The tree-to-routed loss of 0.31 ns is over the 0.25 ns aimed at.
- Single port slacks read with the standalone SDCs can differ from sign-off's by up to 165 ps,
  since sign-off picks its reference register otherwise.

Release 1.0
===========

Release 1.0 hands over ``thomsonite_rbx``, the HSR-PRP coupling RedBox, as one
flat hard block in IHP SG13G2. It has about 121,000 cells and 22 SRAMs, with
three ways in each duplicate-discard table (``TABLE_WAYS`` = 3), on a
5745.60 x 1436.40 um strip. The layout is that of commit d557ba4, whose
clock tree is buffered every 350 um and whose flow extracts the vias with
the technology LEF's resistances. Release 1.0 is commit 9757c31: the release
run of the sign-off command on it (``--release``) ended ``SIGNOFF PASS``
with 32 checks passed and nothing pending, held to the record of this
layout, and the project's own checks pass on the same layout (`Release
sign-off <../runs/signoff_release.rst>`__).

How to place, clock, supply and test the block is in the integration notes,
and what you see at its ports and registers is in the interface
specification.

Views
=====

The LEF, the timing models and the constraints are committed under
``views/``, so you can integrate the block without running the flow. The
committed files come from the final layout of commit d557ba4. The GDS,
the netlist and the parasitics are large and are built from the final layout.
Sign-off's rebuilt check compares each committed view with the one that
``make views`` builds from the layout and fails unless they are equal
(Liberty figures within 1% or 0.5 ps).

.. list-table::
   :header-rows: 1
   :widths: 10 30 14 46

   * - View
     - File
     - Source
     - Content
   * - LEF
     - ``views/thomsonite_rbx.lef``
     - committed
     - Outline, the 758 signal pins, a VDD and a VSS pin on TopMetal1 at
       each of the five taps and nowhere else, and obstructions on Metal1
       to TopMetal1 over the whole outline
   * - Liberty
     - ``views/thomsonite_rbx_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - committed
     - Timing model of the func mode at slow (1.08 V, 125 C), typical
       (1.20 V, 25 C) and fast (1.32 V, -40 C)
   * - SDC
     - ``views/thomsonite_rbx_func.sdc``, ``_shift.sdc``, ``_mbist.sdc``
     - committed
     - One file per mode that stands alone: it sources no other file, and
       the port budgets are given as numbers
   * - GDS
     - ``build/thomsonite_rbx/final.gds``
     - ``make views``
     - The routed block merged with the kit's cells and SRAMs, with no
       metal fill
   * - Netlist
     - ``build/thomsonite_rbx/views/thomsonite_rbx.v``
     - ``make views``
     - Scan-inserted, with the 16 chains stitched and no fill cells
   * - SPEF
     - ``build/thomsonite_rbx/views/thomsonite_rbx.slow.spef``, ``.typical``,
       ``.fast``
     - ``make views``
     - Parasitics of the routed block at each corner

The timing model covers the func mode only. No model covers shift or mbist,
so time the scan ports in shift against the budgets that the integration
notes give (section Pins). The models leave out the driving cells of the
constraints, so your own drivers apply. Neither the SPEF nor the Liberty
holds the capacitance of your metal fill or of your TopMetal2 wires over the
block. The block's timing assumes that ``clk`` and ``axil_clk`` reach its
ports within 150 ps of each other (integration notes, sections Clocks and
Metal fill).

Building the views
------------------

``make views`` builds all six views, the GDS included, from the final layout
in ``build/thomsonite_rbx``. It reads each constraint file back alone and
fails unless the file gives the same slack at each corner as the project's
constraints of that mode. In a clean checkout it first runs the stages before
it, from synthesis on, with the IHP SG13G2 kit under ``$PDK_ROOT`` and the tools
that the tools README names. ``make signoff`` rebuilds every stage to the GDS
and the views, runs the sign-off command, which compares the committed views,
and then runs the project's own checks. When the layout changes, the
committed views are built again and copied into ``views/`` as `Thomsonite-RBX
hand-off views <../views/README.rst>`_ describes.

Figures against the targets
===========================

Every figure is of the layout of commit d557ba4. Unless a row names another
run, it comes from the release run on commit 9757c31, recorded in `Release
sign-off <../runs/signoff_release.rst>`__, whose timing, power and area
figures equal those that the record run on commit 1cde081 wrote to
``runs/signoff.csv``. The Run column names the sign-off check, the testbench
run within the sign-off command's bench check, or the other run.

.. list-table::
   :header-rows: 1
   :widths: 30 18 30 22

   * - Target
     - Limit
     - Release 1.0
     - Run
   * - Release sign-off, every mode and corner, the kit's main DRC deck
     - ``SIGNOFF PASS``, nothing pending
     - ``SIGNOFF PASS``, 32 checks
     - the release run
   * - Setup at slow (1.08 V, 125 C), every mode, 0.2 ns uncertainty, 5% OCV
     - slack >= 0 at 6.4 ns
     - +0.122 ns (func and mbist), +5.663 ns (shift)
     - ``slack``
   * - Hold at slow and fast, every mode, 50 ps uncertainty
     - slack >= 0
     - +0.072 ns (every mode, fast)
     - ``slack``
   * - Ring-to-ring pass-through, first word in to first word out
     - at most 11 cycles
     - 10 cycles
     - ``bench``, run ``latency``
   * - Transmit occupancy at the peak workload, lowest port
     - at least 99%
     - 100%
     - ``bench``, run ``workload``
   * - Line rate from one port, 1528-byte and mixed frames
     - every frame at every egress it is due at
     - every frame, no skip or overflow
     - ``bench``, run ``third_reader``
   * - MBIST and the TAP in simulation on the final netlist
     - pass
     - runs ``mbist`` and ``tap_regs`` pass from three random starts and
       from all ones
     - ``gatesim`` (24 of 24)
   * - MBIST and the TAP in four states on the final netlist of commit
       d557ba4
     - pass
     - ``mbist`` and ``tap_regs`` pass, March test 5,152 cycles and ports
       open 283 cycles after MBIST_DONE in each of three runs, IDCODE
       0x10A5D0C3
     - ``make gate-runs``, `Gate-level runs on the final netlist
       <../runs/gate_level.rst>`__
   * - Utilization of the area left by macros and 20 um halos
     - 62%
     - 62.6%
     - floorplan check, `Three-way layout to closure
       <../runs/three_way_layout.rst>`__
   * - Outline
     - 4:1, at most 8.45 mm2
     - 5745.60 x 1436.40 um, 4.000:1, 8,252,980 um2
     - floorplan check, ``goals``
   * - Static IR drop per rail at the workload
     - 1.6% (2% at 1.25 times)
     - 0.34% (4.13 mV, the worse rail)
     - ``ir``
   * - Static drop per rail at 1.25 times the workload, layout of commit
       d557ba4, fed at the five taps
     - 2%
     - 5.08 mV (0.423%) VDD, 5.17 mV (0.431%) VSS
     - sign-off's ``ir`` check run alone, `Supply drop and current density
       at 1.25 times peak <../runs/grid_at_peak.rst>`__
   * - Grid current density at 1.25 times the workload, layout of commit
       d557ba4
     - 70% of the LEF limit
     - Metal1 rails at 0.549 (VDD) and 0.522 (VSS) of 0.700 mA/um, 54.9%
       of the LEF limit
     - current-density check, `Supply drop and current density at 1.25
       times peak <../runs/grid_at_peak.rst>`__
   * - Clock-path slew at every clock pin, every mode and corner, layout of
       commit d557ba4
     - 150 ps
     - 0.141 ns at slow, 0.111 ns typical, 0.100 ns fast
     - clock-slew check on sign-off's parasitics, after the release run
   * - Power at the typical corner, workload run
     - none
     - 222.7 mW
     - ``power``
   * - Synthesized cells
     - about 100,000
     - 120,872
     - ``size``
   * - Mutants caught, all modules and control logic
     - 26 of 30, 14 of 20
     - 26 of 30, 17 of 20
     - ``mutants``
   * - Line and branch coverage
     - 90% each
     - 99.0% of lines, 97.0% of branches
     - ``coverage``
   * - Router DRC markers, layout of commit d557ba4
     - 0
     - 0
     - the DRC check of ``make finish`` on commit d557ba4
   * - DRC, the kit's main deck
     - 0
     - 0 (3 of 3 items)
     - ``drc``
   * - DRC, the kit's extra rule sets
     - 0
     - not run on this layout; 0 on the layout of commit 853ba1c
     - ``drc`` in the whole run on commit 90ec151 (a release leaves them out)
   * - LVS against the database
     - clean
     - 11 of 11 items
     - ``lvs``
   * - Landing checks
     - 30 minutes (aim)
     - 31.5 minutes, 15 passed
     - `Landing checks from a clean clone <../runs/landing_checks.rst>`_,
       commit d364833

Known limits
============

Traffic and the lag limit
-------------------------

Each port buffer has a reader for each egress port that it feeds: LAN A,
LAN B and the other ring's egress (for a frame that waits) on a ring buffer,
ring A and ring B on a LAN buffer. Two rules decide what a reader that falls
behind loses, and the interface specification gives both exactly (section
Room). They are those of the RTL after release 1.1. The netlist of releases
1.0 and 1.1 has the room rule alone, so there a reader that falls behind can
also make the readers of its buffer that keep up lose frames.

* Room, before the commit. A frame is queued for a reader only if its backlog
  plus the frame is at most 240 beats and it has skipped no frame since it
  last passed every committed frame. The backlog counts the beats from the reader's read
  position to the end of the committed frames of the buffer, frames not
  queued for that reader included. A frame refused to one reader still goes
  to the readers that have room and counts EV_RX_OVERFLOW.
* Lag limits, after the commit. A reader pins its buffer from the start of its
  oldest unfinished frame to the write position. The limits are met while its
  pin plus the frame is at most 480 beats and 8 beats for each stored frame
  from that one on, plus the frame, is at most 232 beats. The first binds
  every reader. The second binds a slow reader, whose port's MAC has held
  first beats for 32 cycles since it last caught up, and a reader that holds
  25 or more descriptors, from its oldest unfinished frame on. The descriptors
  that a slow reader holds bind no other reader. Past a limit that binds it,
  the reader skips its queued frames and its egress ends a held frame of it
  with a closing beat. These frames count EV_TX_SKIP on the reader's port and
  keep their delivery mark, so that LAN loses them. A reader that the second
  limit does not bind keeps its frames, and a frame that then finds no
  descriptor is not stored (EV_RX_OVERFLOW).

The specification derives the following bounds (section Lag limit). A buffer
holds 512 beats and 32 frames, and a frame has 8 to 191 beats.

.. list-table::
   :header-rows: 1
   :widths: 30 38 32

   * - Reader
     - Bound
     - Result
   * - Its port keeps up with its source
     - The port is at most one frame and 32 beats behind the writer, so the
       backlog plus the frame, and the pin until the first beat is taken, are
       at most 191 + 32 = 223 beats, so the limits read at most 414 and 231
     - Never refused and never skips, for any mix of frame sizes
   * - Waits at its port behind another source's frames, MAC taking them
     - A 170-beat frame with seven 64-byte frames stored behind it while its
       port sends a 191-beat frame reads 396 and 234, but the second limit
       does not bind it
     - Sent
   * - Falls behind, its MAC holding first beats
     - Once slow, it starts a frame only within the lag limits, so a frame is
       released at most 480 + 16 = 496 beats after its start
     - At most 31 descriptors and 496 beats held, so every frame end finds a
       descriptor and every beat finds space

A reader falls behind when its port sends less than its buffer receives,
because the port also sends frames from other sources or its MAC holds first
beats. One whose MAC holds first beats then loses frames, and the readers
that keep up, in the same buffer or at the same port, lose none. One whose
port is offered more than its line rate, with its MAC taking every beat, is
refused frames at their commit and skips once it passes the first limit. The lag limit bench checks this on the whole
block with ring A at line rate (frames of 64 to 263 bytes, or 64 bytes only,
with new keys) while LAN A's MAC held every first beat 60 cycles, and with
ring B's and ring A's MACs holding 100 cycles, up to 4,000 cycles at random
with frames of 64 and 1528 bytes: LAN B, and the LANs or ring B that kept up,
received every frame. A reader becomes slow only after 32 held cycles, so one shorter hold never costs a frame. A long
frame whose first beat a slow port holds is lost when its buffer keeps filling at line rate: a
191-beat frame that is shown with 223 beats pinned may be held for 8 more cycles when minimum
frames follow it, and for up to 66 when longer frames do. Keep the traffic for each
egress port within its line rate and its MAC taking frames.

The MAC's transmit rule
-----------------------

Your MACs must keep one rule on every transmit stream: ``tx_tready`` may be
low only while ``tx_tvalid`` is low or while the first beat of a frame is
shown. Once the MAC has taken a first beat it must take a beat in every cycle
up to ``tlast``, because the block sends a frame without gaps (interface
specification, section Transmit). The interface specification gives no
outcome for a MAC that lowers ``tx_tready`` inside a frame. The peak workload
of the targets assumes that all four MACs take frames at line rate.

A held first beat costs frames as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - First beat held
     - Outcome
   * - Cut-through frame (ring ports), up to 8 cycles
     - Sent whole
   * - Cut-through frame of at most 9 beats, 9 cycles up to STALL
     - Sent whole
   * - Cut-through frame of more than 9 beats, 9 cycles up to STALL
     - Ended with a closing beat (``tlast`` and ``tuser`` set, ``tkeep``
       8'h01) once the beat is taken, and counted as EV_TX_SKIP
   * - Buffered frame, up to STALL cycles
     - Sent whole unless its reader is past a lag limit that binds it. Then
       ended with a closing beat once the beat is
       taken, and the reader's other frames for this port are skipped, each
       counted as EV_TX_SKIP
   * - Any frame, more than STALL cycles
     - The port is stalled. Every frame queued for it is skipped, one a
       cycle, and counted as EV_TX_SKIP. When the MAC takes the held beat, a
       closing beat follows

STALL is the register at 0x014, 0x1000 (4,096 cycles, 26.2 us) after reset.
A ring port's MAC should therefore keep ``tx_tready`` high whenever it can
take a frame.

Table capacity
--------------

Each table holds 256 sets of three ways, 768 entries. At the peak workload a
table takes an insert every two cycles, and an entry is overwritten by the
third insert into its set, on average 1,536 cycles (9.8 us) after it was
written. The second copy of a ring frame is discarded only if its entry is
still there. The specification (section Capacity and the ring it serves)
gives the delay between the copies that a chosen miss chance allows at peak.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Second copy misses
     - Delay between the copies
     - Hops at 70.4 ns each
   * - 1%
     - 223 cycles, 1.43 us
     - 20
   * - 0.1%
     - 97 cycles, 0.62 us
     - 8

A hop is costed at this block's 11-cycle pass-through bound alone. Links,
PHYs and MACs add to each hop, so the ring that you can serve is shorter. The
delay covered grows as the load falls: at a tenth of the peak, three ways
cover 14.3 us (202 hops) at 1%. A second copy that misses is delivered to
both LANs again, with the same sequence number. At low load the forget time
ends an entry (FORGET, 8 ticks of 50 ms, 400 ms after reset), and a table
keeps every key that long only while new keys arrive at under 1,920 a second.

MBIST
-----

MBIST runs March C- with a solid data background on all 22 SRAMs at once and
reports one fail bit per SRAM, with no failing address or bit. The
``mbist`` testbench run sees MBIST_DONE and PORTS_OPEN only through STATUS
reads about 20 cycles apart, so it checks the 283 cycles from MBIST_DONE to
``rx_tready`` only to within about 10 cycles (Thomsonite-RBX top-level
testbench, section MBIST reopening). The edge at which ``rx_tready`` rises is
checked exactly, and it must be the same edge on all four ports. The
gate-level runs on the final netlist time MBIST exactly instead, with a
monitor on the netlist's own MBIST and control flops. On the final netlist
of commit d557ba4 the March test took 5,152 cycles and the ports reopened
283 cycles after MBIST_DONE in all three MBIST runs (`Gate-level runs on the
final netlist <../runs/gate_level.rst>`__). Those runs have no cell or wire
delays, so they show the netlist's function and not its timing.

Four-state testbench misses
---------------------------

Two testbench runs, ``resets`` and ``axil_reset``, fail in the four-state
simulator on the RTL and the netlist alike, at the same cycles with the same
errors, so ``make gate-runs`` lists them as misses. ``resets`` reports the
unknown start state for two cycles before the first reset, because the
bench's check of unknown outputs is on before ``rst_n`` has fallen.
``axil_reset`` reports a write response with no write outstanding where the
AXI reset is asserted at the edge of the response, because the bench's write
task runs before its AXI checker at that edge in this simulator. Both are
faults of the bench, not of the block. Sign-off's gatesim check, which runs
the bench in two states, passed both runs on the final netlist of commit
d557ba4 from three random starts and from all ones in the release run.

Clock-path slew
---------------

On the earlier layout of commit 853ba1c the clock-path slew missed 150 ps at
the slow corner on five pins behind long clock wires (worst 0.185 ns),
because the flow took each via's resistance as 2 ohm against the LEF's
20 ohm and its ECO did not see the slow edges. The flow now extracts the
vias as sign-off does, and the clock tree has a buffer on every 350 um of
wire at most. On the layout of commit d557ba4 the worst clock-pin slew is
0.141 ns at slow, 9 ps inside the limit, 0.111 ns at typical and 0.099 ns at
fast, in every mode, on the layout's own parasitics, which are extracted as
sign-off extracts them (`Three-way layout to closure
<../runs/three_way_layout.rst>`__, section Clock-path slew closed). The
check on sign-off's own parasitics of this layout, after the release run,
gave the same figures (0.100 ns at fast).

The repeaters deepened the tree. ``clk`` now reaches its registers 2.60 to
2.79 ns after its port, and the last buffer of the ``axil_clk`` delay chain
puts its registers 106 ps after the mean arrival of ``clk``, where the
earlier tree put them 27 ps before it. Sign-off times that offset with the
propagated clocks, and the chip still needs to keep only the 150 ps between
the two clocks at the ports.

Current density on cell supply pins
-----------------------------------

The drop analysis joins every shape of a cell's supply pin at one node, so
rows on a cell's own pin carry rail current that in the layout stays in the
rail beside the cell. The current-density check reports these rows but does
not judge them, and judges the rail rows instead. On the layout of commit
d557ba4 one such row on a VSS pin reaches 0.735 mA/um at 1.25 times the
workload (73.5% of the LEF limit), over the 0.700 mA/um bar, and the check
passes only because it does not judge that row (`Supply drop and current
density at 1.25 times peak <../runs/grid_at_peak.rst>`__). Every judged wire
and via is within its bar.

Open items
----------

* The record comes from a run of the seven checks whose figures the layout
  moves, not from a whole run with ``--record``. ``make signoff
  SIGNOFF_FLAGS=--release`` from a clean checkout of commit 9a1281d passed as
  one piece, held to that record.
* The kit's extra DRC rule sets were not run on this layout, since a release
  of over 10,000 cells leaves them out. The earlier layout of commit 853ba1c,
  with the same floorplan, grid and placement, passed every set; a run of
  them alone on this layout was stopped unfinished.
* The landing checks take 31.5 minutes, 1.5 minutes over the 30 aimed at.
  The flow and the routed layout's checks are the critical path.
* Sign-off did not run the kit's metal density rules, since the block carries
  no fill. Your fill must cover the block's area, and the integration notes
  give its metal density per layer (section Metal fill).
* The 222.7 mW is averaged over the whole workload run, reset, table clear
  and drain included, so the power at full line rate alone is somewhat
  higher. The drop and the current density at 1.25 times rest on the same
  average (integration notes, sections Power and Supply).
