==========================================
Clock nets routed first, and its sign-off
==========================================

The layout of flow commit 7ef5a28 missed the 150 ps clock-path limit at one clock buffer input,
0.445 ns at slow, where the router had led a tree net of the LAN B gated clock 2,201 um round a
buffer SRAM for pins 272 um apart. The flow of commit e6e71c6 routes the clock nets ahead of the
signals, and its layout (final DEF md5 c0815b8a) meets the limit at every pin, mode and corner.
This record gives the cause, the change and the runs on the new layout.

Cause
=====

The net ``clknet_6_3_0__002028_`` runs from an inverter just north of LAN B's south-east buffer
SRAM (``u_buffer_lan_b.g_sram[3]``) to two clock buffers, one north of the SRAM and one south of
it. The straight way south is the 60 um channel between that SRAM and its western neighbour.
Global routing of the tree stage alone, with the flow's layer adjustments, gave the net 576 um,
through the channel, so the detour was not the global router's. The detailed router found the
channel's vertical tracks taken by signal wires and led the net east round the SRAM, down to the
die's south edge and west again. Its driver was already the largest inverter, so the timing
rounds could neither upsize it nor split the net, which drives buffers and not registers.

Change
======

The routing, ECO and hold stages now source a routing hook from the tool make include. It bounds
every clock net to twice its pins' box plus 200 um and names all 10,258 clock nets to the
detailed router as first nets, so that they take their tracks before the signals and give way
last. The bound is far above any tree net's own length and is broken only by a detour. An ECO
round sources the hook before its repairs, so the clock nets that a round creates (behind a
split or a delayed port register) are neither bounded nor routed first; on this layout the
rounds split no clock net, and the last round put 9 new clock nets in front of delayed
registers, which were routed with the signals. The
synthesis netlist, the placement and the clock tree are unchanged, bit for bit (md5 of
``synth.v``, ``3_place.def`` and ``4_cts.def`` equal to those of 7ef5a28).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Stage figure (flow's own timing, slow corner)
     - 7ef5a28
     - e6e71c6
   * - The net ``clknet_6_3_0__002028_``, routed length
     - 2,201 um
     - 547 um, Metal4 down the channel
   * - Detailed routing of the route stage, wall time at 8 threads
     - about 2 min
     - 4 min 50 s
   * - Routed layout before the first ECO round, setup
     - -0.405 ns
     - -0.136 ns
   * - Cells new, resized or moved in the four ECO rounds
     - 2,073, 270, 82, 200
     - 2,052, 552, 75, 59
   * - Final stage, setup (total negative slack)
     - -0.037 ns (-0.111 ns)
     - -0.010 ns (-0.010 ns)
   * - Final stage, hold
     - +0.068 ns
     - +0.068 ns

The final stage's one setup miss is a table path inside ``u_ddt_lan``, timed by the flow's own
extraction without the cells' views; sign-off's timing of it is below.

Clock-path slew
===============

``make check-clock-slew`` on sign-off's parasitics of the new layout passes in every mode at
every corner:

::

    Clock slew: func slow_1p08V_125C: 109970 pin edges checked, 0 without a limit,
      worst clk_leaf_861969/A rise 0.139 ns against 0.150 ns
    Clock slew: func typ_1p20V_25C: ... worst clk_leaf_861969/A rise 0.107 ns
    Clock slew: func fast_1p32V_m40C: ... worst clkbuf_leaf_70_clk_east61451/A rise 0.087 ns

The shift and mbist modes read the same figures. The worst pin is now an SRAM leaf buffer's
input, 11 ps inside the limit at slow.

Grid
====

Sign-off's ``parasitics`` and ``ir`` checks, run alone to keep the files that the planted faults
read, passed: 325 mW in the workload's line-rate window, as on 7ef5a28, and a static drop of
0.61% (7.27 mV) on VDD at that power. ``make check-em`` on its currents passed, at most
0.533 mA/um on a VDD Metal1 rail against the 0.700 mA/um bar, and ``make tap-currents`` gave
270.5 mA a rail (338.1 mA at 1.25 times), 51.4 to 55.7 mA a tap.

Sign-off
========

The whole sign-off run with ``--record`` and eight jobs started on commit 08defef in a clean
clone beside the locked limits, with the layout above. Eleven checks had passed (lock, rebuilt,
design, size, structure, equiv, placement, crossings, antenna, grid and bench, 17 of 17) when the
machine ran out of memory after 85 minutes and the kernel ended the sign-off process, which then
held 13 GB beside four DRC rule sets, the runs for the fault inputs and a mutant run. Its
remaining checks were then run in two parts, each with its own output folder.

The layout's checks ran with three jobs (``--only parasitics,power,routing,macros,lvs,exceptions,
clocks,constrained,sdc,corners,slack,electrical,goals,faults --out build/signoff/layout_run``),
the remaining function checks with two (``--only gatesim,rtl,coverage --out
build/signoff/function_run``) and the DRC deck with two (``--only drc --out
build/signoff/drc_run``), side by side:

::

    PASS  macros       11 of 11 items passed, 3198 s
    PASS  parasitics   3 of 3 items passed, 3716 s
    PASS  electrical   28 of 28 items passed, 3717 s
    PASS  corners      15 of 15 items passed, 3722 s
    PASS  slack        57 of 57 items passed, 3723 s
    PASS  power        5 of 5 items passed, 3742 s
    PASS  lvs          11 of 11 items passed, 4906 s
    PASS  routing      6 of 6 items passed, 5650 s
    PASS  coverage     3 of 3 items passed, 3705 s
    PASS  gatesim      24 of 24 items passed, 4139 s
    PASS  rtl          7 of 7 items passed, 5808 s

The worst setup slack in sign-off's reports is +0.026 ns (func mode, slow corner; +0.0056 ns on
7ef5a28) and the worst hold slack +0.0665 ns (fast corner), as before. The bench and mutant
checks on the new testbench are in the record of the function repairs (25 of 30 mutants caught
against 26, listed in the pending list).

The rest of the layout's run, and the DRC run:

::

    PASS  exceptions   3 of 3 items passed, 7909 s
    PASS  clocks       33 of 33 items passed, 7916 s
    PASS  constrained  26 of 26 items passed, 7917 s
    PASS  sdc          34 of 34 items passed, 7918 s
    ERROR goals        0 of 3 items passed, 0 s
            error bench_line_rate_pct: this run measured no figure bench_line_rate_pct; ...
    ERROR drc          2 of 3 items passed, 6756 s
            error run: klayout exited with -9: ...

The goals compare figures of the bench and of the size check, which ran in the other parts, so
this part could not judge them. The DRC deck's main parts (front, wells and back) hold no
marker. The extra rule sets ran in one process, which the kernel ended for memory after about
50 minutes: its out-of-memory score had been raised so that it, and not the timing run, would
go first. The extra sets have no verdict on this layout. The planted faults, run last, were
all caught::

    PASS  faults       7 of 7 items passed, 851 s

The project's own checks ran on the same layout:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Result
   * - ``make check-clock-slew``
     - passes, figures above
   * - ``make check-em``, ``make tap-currents``
     - pass, figures above
   * - ``make check-scan``
     - passes, every scan flop on one chain
   * - ``make check-reset``
     - passes on the RTL and the netlist
   * - ``make density``
     - no layer over a maximum (no metal fill, as before)
   * - ``make gate-runs``
     - **fails**: 11 of the 12 runs pass on the final netlist in four states, and ``returning``
       ends with 42 errors. From cycle 11,584, in the part with a 64-cycle age tick, ring A and
       LAN B frames whose keys the tables should still hold are delivered again. The same run
       passes on the RTL in the two-state simulator and in sign-off's ``gatesim`` check on this
       netlist. It also passes on the RTL in four states (``GATE_LEVEL=rtl``), and sign-off's
       equivalence check passes on the netlist, which points to a value that starts unknown
       and that the netlist carries otherwise than the RTL. Probes of the netlist run show where it
       starts: at cycle 26 the LAN table's sweep reads set 0, two cycles before the table
       clear after reset begins, while the ways hold no written data. The read's expired flag
       is unknown, and the netlist carries it into the sweep state and the sweep-pass counter
       (``swept_sets``, unknown in its low bits from cycle 27 and in all bits from cycle 310),
       and from the first tick after the run sets AGE_TICK 64 into both tables' age-tick
       counts (``now``). The RTL's ``if`` takes the unknown as false, so the same run on the
       RTL in four states keeps them known. Whether the early read can matter in silicon, where the ways hold some value,
       was not judged.

::

    ERROR 74134.4 ns cycle 11584: ring_b: unexpected frame, 64 bytes, sa 021b00006815 seq 0361:
      already sent once (pass-through from ring_a, sa 021b00006815 seq 0361)
    gate: 11 passed, 0 listed misses, 1 failed

Not run on this layout: the whole sign-off run to its end, DRC's extra rule sets, the release
run and ``make signoff`` from a clean checkout, and the landing checks.
