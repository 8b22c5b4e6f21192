=====================================================
Function repairs after release 1.1 and their layout
=====================================================

Nine faults at the block's ports were mended in the RTL after release 1.1, each with a test that
failed on the RTL of commit 0c5f5ed and passes on the repaired RTL. The block was then laid out
again from synthesis. This record gives each fault's cause and mend, the tests, and the layout
runs that followed.

Faults and tests
================

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Fault
     - Cause and mend
     - Test, old RTL against repaired RTL
   * - Bursts of one-beat frames
     - The buffer kept each ended frame's status in 8 entries while up to 16 (ring) or 18 (LAN)
       frames can wait between status and commit; the queue wrapped and commits took other
       frames' flags and end positions. The queue now has 16 or 18 entries holding the stored
       flag alone, and the end of the committed frames is summed from the descriptors
       (design review R44).
     - buffer unit test ``status_burst``: status queue assertion fires, wrong sequence numbers
       with assertions off; passes. Bench run ``runts``.
   * - LSDU size n - 16
     - The ingress checked and the ingress and crossbar wrote n - 16, and the egress predicted
       a cut-through end as LSDU + 16. All use n - 18 (n - 22 with a VLAN tag) now.
     - Ingress, buffer and egress unit benches fail on the old RTL (135 errors in the
       ingress's); bench run ``lsdu``.
   * - A slow reader cost readers that keep up their frames
     - Frames leave a buffer in arrival order, so a reader held by its MAC or its port pinned
       every later frame. A reader that pins more than 232 beats now starts no frame: its
       queued frames are skipped, its read-ahead ones dropped, a held first beat closed, each
       counted EV_TX_SKIP at its port (design review R46).
     - Lag bench ``tests/top/lag``: 0 of 7 cases pass (LAN B 134 of 200 behind LAN A's
       60-cycle holds, 74 of 300 minimum frames, both LANs 101 of 200 behind ring B's 100-cycle
       holds); 7 of 7. Buffer unit test ``pin`` loses 385 of 400 frames without the limit.
       Bench run ``slow_reader``.
   * - Cut-through head held behind a held frame
     - Ring B's egress granted cut-through with up to 3 beats ahead of the port, which stayed
       queued behind a held head, so the next head found fewer than 8 hold-queue entries. While
       a cut-through frame is still arriving, a grant now needs the port down to its output
       register (design review R45).
     - Egress unit test ``held_behind``: hold pairs 1/8, 2/7 and 2/8 close the second frame;
       both whole. Bench run ``held_head``.
   * - TAP MBIST start across core resets
     - The TCK side held its request until an acknowledge came back through TCK, and a core
       reset did not clear it. The start now crosses as a one-cycle level whose rising edge the
       core takes; the core-side synchronizer follows it through a reset, so a level that rose
       before or during the reset starts nothing.
     - TAP unit bench ``start``: 14 errors (a run after each of 6 core resets, starts made in
       a reset taken); passes. Bench run ``tap_start_reset``.
   * - Forgotten entries came back
     - The table judged an entry live by a 4-bit age modulo 16, and a sweep pass (about 770
       cycles idle) could outlast 16 short ticks. A tick now ends only once its count reached
       AGE_TICK and the sweep has finished a whole pass since it began.
     - Table unit test ``forget``: an entry forgotten 13 ticks earlier is found again; passes.
       Bench run ``short_tick``.
   * - Duplicate without LAN room
     - The delivery mark came from the lookup, and from the commit only when delivery was
       asked for. Each commit's answer now carries the mark it found.
     - Table unit tests ``basic``, ``hazard``, ``random`` and the ingress case (dup 0,
       overflow 1 against 1 and 0); bench run ``late_duplicate``.
   * - MBIST_STATUS mixing two states
     - The status crossed bit by bit through two-flop synchronizers and a core reset cleared
       all 25 bits in one cycle. It now crosses as a copy under a request and acknowledge
       handshake, whose core side a core reset leaves alone.
     - TAP unit benches with a synchronizer model that takes a late bit old or new:
       ``status`` 11 of 600 captures mixed (MBIST_DONE 1 with MBIST_FAIL 0), ``stopped`` 3 of
       400; both pass. ``tests/unit/tap_crossing`` checks the same from the specification.
   * - Collision assertion on legal traffic
     - The buffer's port B read against port A lower-half write fired when the reader needed
       only the upper half. It now fires only when the reader needs the half being written.
     - Buffer unit test ``collision`` fired on the old RTL; a planted collision still fires
       the new assertion. Bench run ``collision``.

The eight top-level runs were written from the documents, apart from the RTL, and run on the
RTL of 0c5f5ed with the LSDU count put back to n - 16 so that each met its own fault: ``runts``
fired the status queue assertion, ``slow_reader`` sent LAN B 139 of 200, ``held_head`` closed
the second frame at holds 1/8, 2/7 and 2/8, ``tap_start_reset`` saw a second MBIST run after a
core reset, ``short_tick`` lost copies at 16.3 and 16.9 ticks, and ``late_duplicate`` counted
RX_OVERFLOW in 8 of 8 rounds. The runs were then taught the repaired rules (slow ports may skip
and close heads within bounds, ticks last a sweep pass), and were not run on the old RTL again
after that. What they leave weaker:

* ``collision``'s random load did not fire the old assertion in seeds 1 to 13; the failing test
  for that fault is the buffer unit test. Directed cases that fire it were written but not
  merged, since they came after the landing checks' run.
* ``runts`` checks its receive counters against bounds rather than exact values, since every
  egress it loads may fall behind.
* Frames at a slow port are allowed, not demanded, and the bound on its EV_TX_SKIP was seen to
  fail on a planted count only.
* The reference model's buffer still releases frames in arrival order; the pin limit is modelled
  in the testbench's scoreboard alone.

The documents were corrected with the repairs: the LSDU size in the interface specification's
Sizes section, the room and pin rules in Room and Lag limit, the hold allowance in D10, the TAP
start and status in MBIST at the ports and D18, the tick in Registers, and the design review
rows R44 to R46.

Layout runs
===========

The repaired RTL synthesized to 126,084 cells (120,872 at release 1.1). The flow then ran from
synthesis three times; the rounds' own figures and sign-off's are below. Each run's DEF is from
the flow at the commit named.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 32

   * - Flow commit
     - Last round, setup
     - Final stage, setup
     - Sign-off, setup
     - Change that followed
   * - 96d42f4 (clock nets judged on the views' wires)
     - +0.100 ns
     - -0.225 ns
     - -0.024 ns (2 endpoints)
     - input-port paths judged on the views' wires too
   * - b0724f0
     - -0.019 ns (with the added margin)
     - not read
     - not run
     - the port register's clock delay allowed up to 100 ps after the mean
   * - 7ef5a28
     - +0.083 ns (with the added margin)
     - -0.037 ns
     - +0.0056 ns, hold +0.0665 ns
     - none; the figures in the README

On the first run a ring B input path, ``ring_b_rx_tdata[21]`` to
``u_ingress_ring_b.lookups_open[2]``, read over 0.3 ns of slack in the last round, -0.225 ns in
the final stage and -0.024 ns at sign-off:

::

    fail setup/func/slow_1p08V_125C: -0.023879 ns (at least 0), ring_b_rx_tdata[21] to
      u_ingress_ring_b.lookups_open[2]$_DFFE_PN0P_/D; 2 of 72362 endpoints miss

The round's extraction, made without the cells' views, reads long repeated wires shorter than
the final stage's, which loads them, and sign-off lies between. The last round now notes the
input-port paths on both and adds the difference to their margin. That alone left the path at
-0.019 ns in the round, since its registers' clock came 66 ps after the mean arrival, where the
round did not delay a clock. Sign-off allows port registers 300 ps from the mean, so the round
now delays a clock up to 100 ps after it, and both registers took the extra buffer:

::

    PASS  electrical   28 of 28 items passed, 1150 s
    PASS  slack        57 of 57 items passed, 1155 s

Clock-path slew
===============

The project's clock-slew check was run on the layout of 53d64fd (release 1.1) with the final
stage's parasitics, and on the layout of 7ef5a28 with sign-off's. On 53d64fd the worst pin read
212 ps at slow, 169 ps at typical and 138 ps at fast, at a tree net that the router led 1,228 um
for pins 250 um apart; sign-off's ``clocks`` check at typical had passed there on its own
parasitics. The rounds' extraction read that net at 156 ps, so the ECO never saw it over the aim.
The rounds now judge the clock nets on the views' wires. On 7ef5a28 this found seven nets over
the 135 ps aim in the first round, and upsized four drivers, but one net stays over:

::

    Clock slew: func slow_1p08V_125C: 109962 pin edges checked, 0 without a limit,
      worst clkbuf_7_4__f__002028_/A rise 0.445 ns against 0.150 ns
    Clock slew: func typ_1p20V_25C: ... worst clkbuf_7_4__f__002028_/A rise 0.381 ns
    Clock slew: func fast_1p32V_m40C: ... worst clkbuf_7_4__f__002028_/A rise 0.333 ns

Its net, ``clknet_6_3_0__002028_``, is driven by an inverter of the largest size from the channel
between LAN B's two eastern SRAMs to a buffer below the lower one. The router could not pass the
gap between the SRAMs, whose pins and through-routes fill it, and led the wire east round the
SRAM and west again along the die's south edge: 2,201 um for pins 272 um apart, 0.305 pF of
wire. A split half way between the pins, tried on 53d64fd's worst net, read 248 ps at the new
buffer against 212 ps, since the detour stays. The miss is listed in the pending list for
``make check-clock-slew``. Sign-off's ``clocks`` check, which judges register and SRAM clock
pins at typical, passes on this layout, so its rows were taken off the list after the landing
checks found nothing failing under them:

::

    fail pending/slew/func/typ_1p20V_25C: nothing fails under the pending row
      thomsonite_rbx:clocks:slew/func/typ_1p20V_25C: remove the row

Landing checks and mutants
==========================

The landing checks ran from a clean clone of adb9737 with an empty HOME. The flow rebuilt the
layout bit for bit (final DEF md5 9d7dfe0a) in 1,003 s. The model tests, every unit bench, both
top-level benches, the floorplan check, the early sign-off, equivalence, the scan shift and the
four-state reset check passed, and every item of the routed layout's list passed except the
three clocks rows above. Sign-off's bench (17 of 17) and coverage (3 of 3) passed, and the
mutant check missed its bar:

::

    FAIL  mutants      1 of 2 items passed, 3355 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

The draw follows each expression's text, so the repaired expressions drew new mutants. The six
survivors are in the egress port's idle term (``~tx_tvalid`` stuck at 1), the buffer writer's
first-beat flag, the pass-through unit's saved pointer, a constant of the TAP's DR length, the
table sweep's ``sweep_cleared`` without its reset, and the sweep mask's read condition inverted.
The control draw passes, 18 of 20.

Each survivor was then planted by hand in a copy of the RTL, in the instance that the check
names, and the twelve sign-off runs were run on it with ``RBX_RTL``. Probes in the same copy
counted the cycles in which the buffer writer's and the cut-through unit's changes could act.
Only the sweep's read condition changes anything that the interface specification defines at the
ports, and the ``returning`` run now catches it. The other five stay as they are.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Survivor
     - Difference at the ports
   * - Ring B transmit port idle with a beat shown (``rbx_egress_port.sv:232``)
     - MBIST entry begins one cycle sooner when that port is the last unit to go idle. The port
       differs only while a last or closing beat is shown, and a MAC may hold only a first beat,
       so the beat is taken in that cycle. The specification gives no entry time to the cycle.
   * - LAN A buffer writer keeps a frame's overflow into the next (``rbx_buffer_writer.sv:69``)
     - None. The flag is set only by a beat that finds no space or by the 255th beat. The ingress
       ends a frame at 192 beats, and the Space rule of the Lag limit keeps 73 of the 512 beats
       free in front of the writer. No beat went unplaced in any of the twenty runs.
   * - Ring A cut-through answers read at a wrong index (``rbx_pass.sv:157``)
     - None. Only the NULL answers of fragments under three beats are saved, and none is
       eligible. In the twenty runs and in 3,000 rounds of runts, fragments and short tagged
       frames ahead of good ring A frames, the two cut-through units saved 2,989 answers, none
       eligible, and none differed from the entry that the mutant reads.
   * - TAP shift register's length compare at bit 7 (``rbx_tap.sv:146``)
     - None. ``7 < length`` for ``7 < length - 1`` differs only at a length of 8, where the
       branch before it decides. The selected lengths are 1, 25 and 32.
   * - Ring-side ``sweep_cleared`` without its reset (``rbx_ddt.sv:935``)
     - None. The flag is loaded at every clock edge, with 0 once the reset holds the sweep idle,
       and the core reset lasts at least 8 edges of a running clock.
   * - LAN-side sweep compare inverted (``rbx_ddt.sv:955``)
     - The sweep waits a cycle and judges its set by the ways of whatever set a lookup reads
       next. A set with a live key is then cleared with another set's expired ways, and the next
       copy of the key is delivered again.

The ``returning`` run ends with a one-pass age tick and FORGET 1 over 48 sets. Each set takes two
to four keys that are left to expire, then one key whose copies come from both LANs at line rate
for 3,000 cycles, so that its entry is rewritten every few hundred cycles. While the sweep clears
the expired keys, lookups of the other sets follow its reads, and every copy must be discarded.
On the design all copies are discarded. With the mutant, 4 keys go out to both rings again and
each LAN's RX_DUP is 2 short. Seeds 2 to 4 gave 5 to 8 such keys. The run takes 50,969 cycles,
6,292 more than before.

::

    ERROR 309065.6 ns cycle 48291: ring_b: unexpected frame, 74 bytes, sa 021b0002d3d6 seq 0798:
      already sent once (lan_a to ring_b, sa 021b0002d3d6 seq 0798)
    ERROR 326204.8 ns cycle 50969: after returning frames: LAN RX_DUP counters add to 628, expected 632

The bench and mutant checks were run again on commit 8d4ae59 with ``signoff run
signoff/thomsonite_rbx.toml --only bench,mutants -j 4 --out build/signoff_mutants``::

    PASS  bench        17 of 17 items passed, 1848 s
    OPEN  mutants      1 of 2 items passed, 2546 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    24,all,caught,test=returning,"rtl/rbx_ddt.sv:955: 'rd2_valid && rd2_sweep' inverted, in the
      logic of u_ddt_lan.sweep_mask"

==============================  ==============  =====================
Run                             whole draw      control draw
==============================  ==============  =====================
landing checks, adb9737         24 of 30        18 of 20
bench of 8d4ae59                25 of 30        18 of 20 (2 proved)
bar                             26              14
==============================  ==============  =====================

The whole draw stays one short of its bar, so the check stays in the pending list with the five
survivors above. Two of them (the TAP compare and the flag without its reset) change no output
under any input, but the check's proof did not settle them within its time. The twelve sign-off
runs took 23.3 s of simulation in the bench check. ``tb/run.sh`` measured 30.4 to 41.2 s for them
on a machine shared with other jobs, where the bench before this change measured 33.9 and 40.4 s.
The eight repair runs pass.

A sign-off run of ``parasitics``, ``power`` and ``ir`` alone on this layout passed: 325 mW in
the workload's line-rate window (267.4 mW on the first 1.1 layout; the cause of the rise was not
looked into), a static drop of 0.57% (6.84 mV) on VDD and 0.44% on VSS at that power, and
``make check-em`` on its currents passed, at most 0.537 mA/um on a VDD Metal1 rail against the
0.700 mA/um bar.

::

    PASS  power        5 of 5 items passed, 2527 s
    PASS  ir           2 of 2 items passed, 3185 s
    figures: power_mw=325

Not run on this layout: DRC, LVS, the netlist's bench and four-state runs, the tap currents, and
the whole sign-off run.
