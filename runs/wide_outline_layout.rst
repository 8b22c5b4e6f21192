=============================================
Wider outline and clock nets split on routes
=============================================

The layout of 2dd773d held 64.3% of the area left by macros and halos against 62% +-2, and
missed the 150 ps clock-path limit at two clock buffer inputs (0.210 ns at slow on sign-off's
parasitics). This record gives the outline taken from the limits' 2.5% allowance, the cause of
the two slow edges, the change to the ECO rounds, a trial of that change on a copy of 2dd773d's
routed database, and one whole run of the flow with both. The RTL is that of 2dd773d (``synth.v``
md5 83f616cc).

Outline
=======

``DIE_WIDTH`` is now 5806.08 um, which gives 380 rows, the largest 4:1 outline within the
8,450,000 um2 of the locked limits. The floorplan scales the regions, the buffer blocks, the
table column and the pins from the die as before, and nothing else names the old size. From
the floorplan log::

    Floorplan: die 5806.08 x 1451.52 um, 380 rows, core 8312274 um2
    Floorplan: buffers at x = 418.0 and 3922.4 um, bands 243.9 um

``make check-floorplan`` on the placed layout::

    outline        PASS  die 5806.08 x 1451.52 um, 8427641 um2, 4.000:1 against 4:1 (settings 4:1), ...
    utilization    PASS  62.2% of 5423471 um2 left by 22 macros and halos, target 62% +-2 (settings 62%)
    port registers PASS  692 ports, register to pin median 28 um, worst 59 um (at most 100, ...)

With the utilization row still in the list of misses, the check failed as it should (``but a
miss of up to 64.4% is listed``), and the row was then removed. On this placement one flop of
ring B's buffer, the LAN A reader's skip flag, stands at x 2110 um, 87 um west of the table
region, where the east reset stage's release reaches it two regions away. It stood at x 2441 um
on 2dd773d. It is listed as a reset-stage miss.

Cause of the slow clock edges
=============================

Both nets drive only clock inverters, and neither has a register beyond 80 um, so the ECO
rounds, which split a clock net only toward its far registers, left them.

``clknet_4_1__f__001875_`` was 695 um long at 0.140 ns after routing, its driver an inverter of
size 8 in the channel of ring A's buffer SRAMs. The first ECO round doubled the driver, and the
legalizer found room for it only 305 um away, south of the SRAMs (523.2, 971.5 to 624.0,
767.3 um). The net then ran 1,175 um round the west end of the SRAMs, and its far pin read
0.209 ns in every later round. Two other upsized clock drivers moved 89 and 111 um in that round.

``clknet_2_0__f__002083_`` runs from a buffer of size 16 south of LAN A's buffer SRAMs to a leaf
in their channel, 229 um apart in a straight line. The route takes 758 um, through the 60 um gap
between the SRAMs, and its far pin read 0.215 ns from the routed stage on.

Change
======

An upsize that the legalizer moves more than 50 um is taken back. A clock net still over the
aim (135 ps at slow) is split on its route whatever it drives: a buffer of size 8 goes at the
point nearest half way along the routed wire to the slowest pin, between 30% and 90% of the
way, outside the macros' halos and with free row area for three such buffers within 20, 40 or
80 um, and it drives every load beyond that point. Without the room check one buffer aimed into
the full channel of ring A's SRAMs was legalized 177 um away.

Trial on 2dd773d
================

The last ECO round was run with the change on a copy of the hold stage of 2dd773d, followed by
the final stage. Slews are the worst pin edge of each net on the flow's own extraction at slow.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Net, at the final stage
     - 2dd773d
     - Trial
   * - ``clknet_4_1__f__001875_``
     - 0.209 ns
     - split at 486 of 936 um, under 0.130 ns
   * - ``clknet_2_0__f__002083_``
     - 0.209 ns
     - split at 468 of 758 um, under 0.130 ns
   * - ``clknet_leaf_25_clk_table62588``
     - 0.183 ns
     - split at 585 of 833 um, under 0.130 ns
   * - ``clknet_3_1__f__001861_``
     - 0.148 ns
     - split at 605 of 737 um, 0.131 ns
   * - Worst clock net
     - 0.209 ns
     - 0.148 ns (``_001847_``, a clock gate's own output, 56 um)
   * - Final stage, setup and hold
     - +0.107 ns, +0.066 ns
     - +0.107 ns, +0.066 ns

Whole run
=========

The flow ran from synthesis to the views at eight threads on this outline with the change
(final DEF md5 229a381a). Global routing and every ECO round left no edge over its tracks, and
detailed routing ended with no violation. Synthesis and placement ran before the change to the
ECO rounds was made, which no stage up to routing reads. A first run of the rounds stopped in the
second, whose placement check found a taken-back upsize a row too low (its orientation had been
set after its place); the rounds then ran again from the first with that mended.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure (flow's own timing, slow corner)
     - 2dd773d
     - This run
   * - Die
     - 5745.60 x 1436.40 um
     - 5806.08 x 1451.52 um
   * - Utilization after placement
     - 64.3%
     - 62.2%
   * - ECO rounds' readings before their repairs, setup
     - -2.10, -0.46, +0.08, -0.08 ns
     - -0.53, -0.15, -0.22, -0.23 ns
   * - Clock nets split in the rounds
     - 0
     - 3, 0, 0, 0
   * - Final stage, setup (total negative slack)
     - +0.107 ns (0.000 ns)
     - **-0.110 ns (-0.658 ns)**
   * - Final stage, hold
     - +0.066 ns
     - +0.067 ns
   * - Slew and fanout misses, final stage
     - 5 and 0
     - 0 and 0
   * - Capacitance misses (SRAM read data pins, limit 0)
     - 384
     - 384
   * - Cell area, final
     - 5,741,590 um2
     - 5,726,647 um2

The final stage misses setup on input-port paths (``ring_b_rx_tdata[21]`` to
``u_ingress_ring_b.lookups_open[1]``, -0.110 ns, and ``ready`` inputs to egress registers down to
-0.041 ns) and on recovery paths from the east and west reset stages to the listed far groups
(down to -0.025 ns). The split clock nets are not on these paths. The run is not converged.

``make check-clock-slew-flow`` judges the final DEF on the flow's own parasitics, and
it passes in every mode at every corner, the worst pin the leaf input behind one of the two
nets that found no room for a split (below)::

    Clock slew: func slow_1p08V_125C: 112342 pin edges checked, 0 without a limit,
      worst clkbuf_leaf_1__002095_/A rise 0.143 ns against 0.150 ns
    Clock slew: func typ_1p20V_25C: ... worst clkbuf_leaf_1__002095_/A rise 0.115 ns
    Clock slew: func fast_1p32V_m40C: ... worst clkbuf_leaf_1__002095_/A rise 0.095 ns

The shift and mbist modes read the same figures. On the flow's parasitics of 2dd773d the same
target fails, as it should (``clkbuf_leaf_4__001875_/A rise 0.209 ns over 0.150 ns``).

Not run
=======

Sign-off, ``make check-clock-slew`` on sign-off's parasitics, and the project's other checks on
the new layout were not run. Two nets stayed over the aim because no place on the middle of
their routes had room (``clknet_3_1__f__002095_``, 0.143 ns, and ``clknet_6_2_0__001994_``,
0.136 ns, in the last round).
