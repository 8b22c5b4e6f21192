Supply drop and current density at 1.25 times peak
==================================================

The block takes its supply only at its five VDD and five VSS pins on TopMetal1, under the chip's
TopMetal2 straps. The static drop must stay under 2% per rail, and the DC current density in
every grid wire and via under 70% of the technology LEF's limit, at 1.25 times the peak power.
The peak is the power of sign-off's workload run on the final netlist, 221.7 mW at the typical
corner (1.20 V), so each rail carries 184.7 mA and 230.9 mA at 1.25 times. All figures below
come from sign-off's static drop analysis, which feeds each net over its five pin shapes from an
ideal supply. Static drop and current scale linearly with the load, so the figures at 1.25 times
are the analysed ones times 1.25. From the section Line-rate window on, the peak is the power
over the workload's line-rate window, as the sign-off limits now take it.

The layout is that of commit 853ba1c (final DEF 79afb795f80a7984...). These runs gave the
figures:

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Run
     - Commit
     - Gave
   * - Whole sign-off with ``--record`` (see the record of the whole sign-off at three table
       ways)
     - 90ec151
     - drop per rail, power
   * - ``signoff run signoff/thomsonite_rbx.toml --only parasitics,ir -j 4 --out
       build/gatesim/so_ir``, 31 minutes on a shared machine
     - 2b4c93a
     - drop per rail, the current files
   * - ``make check-em IR_DIR=build/gatesim/so_ir/ir``, 47 s
     - ae746a3
     - current density per layer
   * - ``make tap-currents IR_DIR=build/gatesim/so_ir/ir``, 4 s
     - ae746a3
     - current per tap pin

Static drop
-----------

The sign-off limit on the drop at peak is 1.6% (19.2 mV), which is 2% at 1.25 times. Both runs
on this layout gave the same figures:

.. list-table::
   :header-rows: 1
   :widths: 8 20 20 34 18

   * - Rail
     - Drop at peak
     - At 1.25 times
     - Worst node (um)
     - Limit at 1.25 times
   * - VDD
     - 4.11 mV (0.343%)
     - 5.14 mV (0.428%)
     - ``_091832_`` (358.67, 585.57)
     - 24 mV (2%)
   * - VSS
     - 4.23 mV (0.353%)
     - 5.29 mV (0.441%)
     - ``clkbuf_leaf_321_clk_west57930`` (1911.24, 1042.90)
     - 24 mV (2%)

::

    PASS  drop/VDD   0.3425 % (at most 1.6), 4.11 mV at _091832_ (358.67, 585.568)
    PASS  drop/VSS   0.35275 % (at most 1.6), 4.23 mV at clkbuf_leaf_321_clk_west57930 (1911.24, 1042.9)

Current density
---------------

``make check-em`` reads the current of every segment and via row that the drop analysis writes,
multiplies it by 1.25 and divides it by the narrowest cross-section of the net's shapes along
the segment, or by the cuts of the via array it belongs to. It judges each against 70% of the
LEF limit of its layer. No wire or via of either net is over, and every row was matched to the
layout. The worst row of each layer, at 1.25 times:

=========  ===========  =============  =============  ==============  =============
Layer      Shape        VDD            VSS            Limit at 70%    Worst, share
                                                                      of LEF limit
=========  ===========  =============  =============  ==============  =============
Metal1     rail         0.525 mA/um    0.484 mA/um    0.700 mA/um     52.5%
Via1       via array    0.035 mA/cut   0.045 mA/cut   0.280 mA/cut    11.3%
Metal2     via          0.073 mA/um    0.092 mA/um    1.400 mA/um     4.6%
Via2       via array    0.029 mA/cut   0.028 mA/cut   0.280 mA/cut    7.3%
Metal3     via          0.027 mA/um    0.040 mA/um    1.400 mA/um     2.0%
Via3       via array    0.029 mA/cut   0.028 mA/cut   0.280 mA/cut    7.3%
Metal4     SRAM pin     0.254 mA/um    0.355 mA/um    1.400 mA/um     17.8%
Via4       via array    0.029 mA/cut   0.034 mA/cut   0.280 mA/cut    8.5%
Metal5     strap        0.279 mA/um    0.223 mA/um    1.400 mA/um     14.0%
TopVia1    via array    0.072 mA/cut   0.087 mA/cut   0.980 mA/cut    6.2%
TopMetal1  strap        0.438 mA/um    0.417 mA/um    10.500 mA/um    2.9%
=========  ===========  =============  =============  ==============  =============

The Metal1 rails carry the most, up to 75% of the 70% limit on VDD, within about 60 um of
taps 4 and 1. Rows on a cell's own supply pin reach 0.614 mA/um (VDD) and 0.636 mA/um (VSS) and
are reported but not judged: the analysis joins every shape of such a pin at one node, so these
rows carry rail current that in the layout stays in the rail on either side of the cell, and
those rail rows are judged.

::

    EM: VDD Metal1    rail       444279 rows  worst  0.525 of  0.700 mA/um   75.0%  0 over
    EM: VSS Metal1    rail       434184 rows  worst  0.484 of  0.700 mA/um   69.1%  0 over
    EM: VSS Metal4    macro pin    5948 rows  worst  0.355 of  1.400 mA/um   25.4%  0 over
    EM: PASS

Current per tap
---------------

``make tap-currents`` adds up, for each pin, the current of the via rows whose upper node lies
on the pin. These are the TopVia1 cuts under it, and for each rail the five add up to the whole
supply current. The centre pins are 20 um wide and the others 10 um.

===  ===================  ========  ===============  ===================  ========  ===============
Tap  VDD pin x (um)       VDD (mA)  at 1.25 times    VSS pin x (um)       VSS (mA)  at 1.25 times
===  ===================  ========  ===============  ===================  ========  ===============
1    557.56 to 567.56     39.8      49.8             571.56 to 581.56     39.9      49.8
2    1706.68 to 1716.68   33.9      42.3             1720.68 to 1730.68   34.0      42.5
3    2840.80 to 2860.80   44.6      55.8             2864.80 to 2884.80   45.1      56.3
4    4004.92 to 4014.92   35.0      43.7             4018.92 to 4028.92   34.5      43.1
5    5154.04 to 5164.04   31.5      39.4             5168.04 to 5178.04   31.3      39.2
All                       184.7     230.9                                 184.7     230.9
===  ===================  ========  ===============  ===================  ========  ===============

These are the same currents, pin by pin, as the integration notes' table of taps, which was
taken from the same drop analysis of this layout.

Layout of commit d557ba4
------------------------

The final layout was rebuilt from commit d557ba4 (final DEF d7b8d2fb77edc7b2...), with the
clock tree buffered every 350 um. ``signoff run signoff/thomsonite_rbx.toml --only
parasitics,ir -j 4 --out build/gatesim/so_ir_d557ba4`` took 28 minutes, and ``make check-em``
and ``make tap-currents`` with ``IR_DIR=build/gatesim/so_ir_d557ba4/ir`` passed at commit
e08e639. The supply current rose from 184.7 to 185.6 mA per rail (222.7 mW).

=============================================  ===================  ===================
Figure at 1.25 times peak                      853ba1c              d557ba4
=============================================  ===================  ===================
Drop, VDD                                      5.14 mV (0.428%)     5.08 mV (0.423%)
Drop, VSS                                      5.29 mV (0.441%)     5.17 mV (0.431%)
Metal1 rail, VDD and VSS (mA/um)               0.525, 0.484         0.549, 0.522
Worst share of the LEF limit (Metal1 rail)     52.5%                54.9%
Metal4 SRAM pin, VDD and VSS (mA/um)           0.254, 0.355         0.251, 0.354
Metal5 strap, VDD and VSS (mA/um)              0.279, 0.223         0.275, 0.222
TopVia1, VDD and VSS (mA/cut)                  0.072, 0.087         0.074, 0.086
Unjudged cell pin rows, VDD and VSS (mA/um)    0.614, 0.636         0.636, 0.735
Tap pins, VDD (mA)                             49.8, 42.3, 55.8,    50.0, 42.3, 55.7,
                                               43.7, 39.4           44.2, 39.7
Tap pins, VSS (mA)                             49.8, 42.5, 56.3,    50.1, 42.6, 56.2,
                                               43.1, 39.2           43.6, 39.5
=============================================  ===================  ===================

No judged wire or via is over on the new layout. One row on a cell's own VSS pin now reaches
0.735 mA/um at 1.25 times, over the 0.700 mA/um bar, and is not judged, for the reason given
under Current density. The per-tap currents moved by at most 0.4 mA at peak (tap 4), and the
integration notes' table now gives this layout's.

Line-rate window
----------------

The sign-off limits now take power over the workload's line-rate window, which the testbench
prints as ``FIGURE window_start_ns`` and ``window_end_ns`` (4,656 to 20,016 ns of the run's
26,685 ns). The run below measured it on the released layout of commit d557ba4 (final DEF md5
38ec6cea...), with the limits of commit ae5fadd:

``signoff run signoff/thomsonite_rbx.toml --only parasitics,power,ir -j 4 --out
build/grid/so_ir`` took 25 minutes. ``make check-em`` and ``make tap-currents`` with
``IR_DIR=build/grid/so_ir/ir`` ran at commit d6abe47 (58 s and 4 s) and passed.

The whole run's power is the one in sign-off's record of this layout, written by the run with
``--record`` on commit 1cde081, and its split comes from ``power/instances.tsv`` of the drop
analysis in the section Layout of commit d557ba4.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Whole run, 4,169 cycles
     - Line-rate window, 2,400 cycles
   * - Power
     - 222.7 mW
     - 264.8 mW
   * - Internal, switching, leakage
     - 170.8, 51.8, 0.05 mW
     - 203.3, 61.4, 0.05 mW
   * - Supply current per rail
     - 185.6 mA
     - 220.6 mA
   * - At 1.25 times
     - 232.0 mA
     - 275.8 mA
   * - Drop, VDD, at 1.25 times
     - 5.08 mV (0.423%)
     - 5.91 mV (0.492%)
   * - Drop, VSS, at 1.25 times
     - 5.17 mV (0.431%)
     - 5.88 mV (0.490%)

The window draws 19% more than the whole run. Of its power, the clock tree takes 52.5 mW and
the SRAMs 55.2 mW. The worst nodes at the window's power are ``clkbuf_3_1_0__001887_`` at
(1901.74, 1130.72) um on VDD, 4.72 mV, and ``fanout64644`` at (1904.12, 1065.75) um on VSS,
4.70 mV.

::

    PASS  power        5 of 5 items passed, 1064 s
            note: activity is counted from 4656 to 20016 ns of the run's 26684.8
    PASS  ir           2 of 2 items passed, 1520 s
    figures: power_mw=264.76

Current density at the window's power
-------------------------------------

``make check-em`` now judges every row, the rows on a cell's own supply pin included (see the
next section). The table gives the worst row of each layer at 1.25 times, VDD and VSS, with the
window's share of the LEF limit. The whole run's column is the same check on the files of
``build/gatesim/so_ir_d557ba4``.

=========  ==========  =================  =================  ==========
Layer      Shape       Whole run (mA)     Window (mA)        Window,
                                                             LEF limit
=========  ==========  =================  =================  ==========
Metal1     rail        0.549, 0.522 /um   0.657, 0.653 /um   65.7%
Metal1     pin finger  0.032, 0.435 /um   0.036, 0.539 /um   53.9%
Via1       via array   0.041, 0.037 /cut  0.047, 0.048 /cut  12.0%
Metal2     via         0.107, 0.088 /um   0.114, 0.092 /um   5.7%
Via2       via array   0.030, 0.028 /cut  0.033, 0.032 /cut  8.2%
Metal3     via         0.039, 0.040 /um   0.041, 0.041 /um   2.1%
Via3       via array   0.030, 0.028 /cut  0.033, 0.032 /cut  8.2%
Metal4     SRAM pin    0.251, 0.354 /um   0.284, 0.396 /um   19.8%
Via4       via array   0.030, 0.034 /cut  0.036, 0.044 /cut  11.0%
Metal5     strap       0.275, 0.222 /um   0.308, 0.250 /um   15.4%
TopVia1    via array   0.074, 0.086 /cut  0.082, 0.110 /cut  7.9%
TopMetal1  strap       0.431, 0.420 /um   0.532, 0.515 /um   3.5%
=========  ==========  =================  =================  ==========

Nothing is over 70% of its LEF limit. The Metal1 rails come closest, at 94% of the bar, on the
VDD rail at y = 1243.62 um, 54 um east of tap 4, and on the VSS rail at y = 1247.40 um beside
tap 4. Read from the rail rows of the same files by their distance to the nearest tap, the rails
within a TopMetal1 pitch of a tap carry the most at every tap (0.42 to 0.66 mA/um at worst),
against at most 0.43 mA/um farther than two pitches away.

::

    EM: VDD Metal1    rail        445514 rows  worst  0.657 of  0.700 mA/um   93.9%  0 over
    EM: VSS Metal1    rail        434942 rows  worst  0.653 of  0.700 mA/um   93.3%  0 over
    EM: PASS

The tap pins at 1.25 times the window's power, from ``make tap-currents``:

===  ===================  ============  ============  ===================  ============  ============
Tap  VDD pin x (um)       VDD, run      VDD, window   VSS pin x (um)       VSS, run      VSS, window
===  ===================  ============  ============  ===================  ============  ============
1    557.56 to 567.56     50.0 mA       57.7 mA       571.56 to 581.56     50.1 mA       57.7 mA
2    1706.68 to 1716.68   42.3 mA       51.4 mA       1720.68 to 1730.68   42.6 mA       51.6 mA
3    2840.80 to 2860.80   55.7 mA       62.1 mA       2864.80 to 2884.80   56.2 mA       62.7 mA
4    4004.92 to 4014.92   44.2 mA       55.1 mA       4018.92 to 4028.92   43.6 mA       54.5 mA
5    5154.04 to 5164.04   39.7 mA       49.6 mA       5168.04 to 5178.04   39.5 mA       49.3 mA
===  ===================  ============  ============  ===================  ============  ============

Both scripts multiply the analysed current by 1.25, and the analysis is now at the window's
power, so their figures are at 1.25 times the peak with no further change. The five taps of each
net add up to 275.8 mA.

Cell-pin rows
-------------

The drop analysis cuts each rail into pieces where a cell's supply pin overlaps it. It joins the
pieces through nodes on the pin's fingers, and it ties every shape of the pin to the instance
through a 1 mOhm link that the current file does not list. A row on a 0.26 um finger therefore
carries rail current or the cell's own current, but in the layout the pin's bar and the rail are
one piece of Metal1, 0.44 um wide. ``make check-em`` judges such rows as follows:

* A row that runs along a rail is judged by all the current that crosses the rail over the row's
  stretch, the rail's own rows included, and by the rail's current on either side of the cell,
  over the rail's width.
* A row that runs straight up a finger is judged on the finger's own width.
* A row that runs across a pin away from every rail, or beyond a rail's end, can't be judged and
  is open, which fails the check.

On the window's files every row was judged and none is open. The rows highest on their own
shapes were judged at the rail's current there:

=====  ===============================  =============  ====================  ==============
Net    Row, at 1.25 times               On its shape   Rail either side      Judged
=====  ===============================  =============  ====================  ==============
VDD    (1645.73, 1009.26), 0.229 mA     0.879 mA/um    0.229 and 0.018 mA    0.520 mA/um
VSS    (1693.23, 1020.60), 0.251 mA     0.965 mA/um    0.251 and 0.027 mA    0.570 mA/um
=====  ===============================  =============  ====================  ==============

On the whole run's files, the VSS row at (2864.62, 1088.32) that the earlier check left unjudged
at 0.735 mA/um carries 0.191 mA, the rail east of its cell 0.172 mA and west of it 0.157 mA, and
is judged at 0.434 mA/um. Its current stays in the rail. The worst finger row is 0.539 mA/um on
a 0.26 um VSS finger at the window's power, judged as it stands, since the analysis puts the
cell's whole current into the finger of its node.

The check was seen to fail on two new bad inputs, each with ``EM_DEF`` set to the case's DEF:

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Case
     - Input
     - Result
   * - ``pin_over``
     - a cell-pin row at 0.577 mA/um on its finger over a rail that carries 0.338 mA there
     - FAIL, 2 over (the row and the rail, 0.767 mA/um)
   * - ``pin_open``
     - the same cell, with the VSS rail starting 0.4 um inside it (its own ``grid.def``)
     - FAIL, 3 rows that can't be judged

::

    EM: VSS: over:  0.767 mA/um  line 3: Metal1 (10.3300 7.5600) to (10.4600 8.0550), cell pin, 0.338 mA on the 0.440 um rail (row alone 0.577 mA/um on 0.260 um), rail either side of the cell 0.004 and 0.188 mA
    EM: FAIL: 2 segments and vias over the limit, 0 not matched to the layout, 0 rows that can't be judged
    EM: VSS: open: line 2: Metal1 (10.0000 7.5600) to (10.3300 7.5600) runs off the rail at y 7.560 um
    EM: FAIL: 0 segments and vias over the limit, 0 not matched to the layout, 3 rows that can't be judged

The ``under`` case still passes and ``over``, ``stray``, ``torn`` and ``columns`` still fail as
before.

Rails beside the taps
---------------------

The instance links make a row of cells conduct like a far wider rail. On the VDD rail at y =
1243.62 um the analysis carries 0.14 to 0.23 mA from tap 4 to x = 4079 um at the window's power,
yet the instances along it, from x = 4015.7 to 4079.0 um, lie within 0.31 mV of each other. The
0.44 um rail alone over those 63 um is 19.4 Ohm and would drop about 3.7 mV, so the analysis
gives that stretch about 12 times the rail's conductance. Near a tap, where the rails meet the
tap's wide via stacks (24 cuts a level, against 5 at the other TopMetal1 straps), these rails
take a share of the strip's current that the metal would not. The rail figures beside the taps
are therefore on the high side, and the static drop there on the low side.

The grid script now sizes Metal5 for drop from the window's power with its 1.25 margin instead of
the plan's 270 mW (commit 106f25e). Drop alone needs 54.4 um of Metal5 a rail, so the rails'
share (189.3 um) still sets the straps at 3.1 um, and the grid that this script writes from the
released layout's scan stage is bit for bit the released one (``2_3_pdn.def`` md5 2592a2e3...).

Two grid changes were tried on copies of the released layout, each rebuilt with ``make finish
gds BUILD_DIR=build/grid/... THREADS=4`` from the power grid on and analysed with a temporary
configuration whose files point at the copy (``signoff run build/grid/thomsonite_rbx_grid.toml
--only parasitics,power,ir -j 4 --out build/grid/so_ir_grid``, and likewise for the second).
``make check-em`` and ``make tap-currents`` with the check of commit d6abe47 then read each
analysis.

1. The TopMetal1 pairs on either side of taps 1, 2, 4 and 5 took the taps' width and spacing
   (10 um, 4 um apart), to feed the rails beside a tap through stacks as strong as the tap's.
   The centre tap's neighbours stayed narrow, because the table column is the only part of the
   routed layout (``reports/5_4_eco_congestion.rpt``) that still has overflowing global-route
   cells, 296 horizontal and 23 vertical, while the columns beside the other taps have at most
   one. The flow took 13 minutes and the analysis 22.
2. The rails' via stacks under the taps were given five cuts a level, as under every other
   strap (``add_pdn_connect -max_columns 5`` on the rails' grid), so that the rails beside a tap
   are tied to it no more strongly than anywhere else and the strip's current stays in Metal5.
   The Metal5 straps keep their full arrays at the taps. The flow took 7 minutes and the analysis
   20, in ``build/grid/tap_stacks`` and ``build/grid/so_ir_tap_stacks``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure, at 1.25 times the window's power
     - Released (``so_ir``)
     - Wide pairs (``so_ir_grid``)
     - Five-cut tap stacks (``so_ir_tap_stacks``)
   * - Window power
     - 264.8 mW
     - 268.3 mW
     - 267.1 mW
   * - Drop, VDD and VSS
     - 5.91, 5.88 mV
     - 5.83, 6.01 mV
     - 6.18, 6.61 mV
   * - Metal1 rail, VDD and VSS
     - 0.657, 0.653 mA/um
     - 0.755, 0.719 mA/um
     - 0.426, 0.429 mA/um
   * - Metal1 pin finger, VDD and VSS
     - 0.036, 0.539 mA/um
     - 0.089, 0.656 mA/um
     - 0.004, 0.495 mA/um
   * - Rows over the bar
     - 0
     - 83 (Metal1)
     - 0
   * - Via1, VDD and VSS
     - 0.047, 0.048 mA/cut
     - 0.038, 0.035 mA/cut
     - 0.035, 0.035 mA/cut
   * - Metal4 SRAM pin, VDD and VSS
     - 0.284, 0.396 mA/um
     - 0.288, 0.400 mA/um
     - 0.312, 0.446 mA/um
   * - Metal5 strap, VDD and VSS
     - 0.308, 0.250 mA/um
     - 0.312, 0.259 mA/um
     - 0.349, 0.286 mA/um
   * - TopMetal1, VDD and VSS
     - 0.532, 0.515 mA/um
     - 0.525, 0.499 mA/um
     - 0.584, 0.563 mA/um
   * - Tap pins, VDD
     - 57.7, 51.4, 62.1, 55.1, 49.6 mA
     - 58.4, 52.7, 62.8, 55.8, 49.8 mA
     - 57.8, 51.6, 63.7, 55.0, 50.2 mA
   * - Tap pins, VSS
     - 57.7, 51.6, 62.7, 54.5, 49.3 mA
     - 58.5, 53.0, 63.2, 55.2, 49.6 mA
     - 57.8, 51.8, 64.2, 54.4, 50.0 mA
   * - Overflowing global-route cells after the ECO, horizontal and vertical
     - 296, 23
     - 518, 61
     - 102, 9
   * - Setup and hold, the flow's own at slow
     - +0.076, +0.071 ns
     - -0.058, +0.080 ns
     - +0.100, +0.065 ns
   * - Cells changed by the two ECO rounds
     - 3,086 and 446
     - 3,489 and 940
     - 2,803 and 891

The wide pairs made the rails worse. The stronger stacks tied the rails beside them to the
TopMetal1 and Metal5 straps, and the rails then carried the strip's current from one stack to the
next. On the VDD rail at y = 1251.18 um, between x = 4098 and 4197 um, they carried 0.13 to 0.27
mA while no cell there draws more than 28 uW. 83 rows went over the bar, the worst at x = 4070
to 4111 um beside tap 4 and at x = 1633 to 1649 um beside tap 2. The trial was not kept. Its worst
setup path, ``u_ddt_ring.rd2_slot[2]`` to ``u_ddt_ring.slot_state[1][0]``, is also the released
layout's worst path in the flow's timing (+0.076 ns there). It runs at x = 2115 to 2846 um, away
from every changed strap, and lost 0.134 ns with the new placement and buffering.

The five-cut stacks at the taps are kept in commit 0f6cfb7, whose grid is bit for bit the trial's
(``2_3_pdn.def`` md5 414eee35..., the trial's final DEF md5 299c360a...). The worst Metal1 rail
fell from 0.657 to 0.429 mA/um, 42.9% of the LEF limit. Within a pitch of a tap the rails now carry
0.27 to 0.43 mA/um at worst, where they carried 0.42 to 0.66 mA/um, against 0.28 to 0.34 mA/um
beyond two pitches. Metal5, the SRAM pins, TopVia1 and TopMetal1 take the current instead, and each
stays under 23% of its limit. The drop rose by 0.7 mV to 6.61 mV at 1.25 times, 0.55% of the supply
against the 2% limit. The highest Metal1 figure is now a VSS finger row at 0.495 mA/um, 49.5% of
the LEF limit. The router's own check found no violation, and the routed layout has fewer
overflowing global-route cells than the released one. Its setup and hold in the flow's timing are
+0.100 and +0.065 ns, against +0.076 and +0.071 ns on the released layout, so hold is 6 ps lower.
From the runs' output:

::

    EM: VDD Metal1    rail        449211 rows  worst  0.426 of  0.700 mA/um   60.8%  0 over
    EM: VSS Metal1    rail        438566 rows  worst  0.429 of  0.700 mA/um   61.3%  0 over
    EM: VSS Metal1    pin finger    3036 rows  worst  0.495 of  0.700 mA/um   70.7%  0 over
    EM: PASS
    taps: VSS tap 3  x  2864.80 to  2884.80 um    680 via rows    51.4 mA    64.2 mA
    PASS  ir           2 of 2 items passed, 1271 s
    figures: power_mw=267.06

The VDD drop's worst node is ``clkbuf_leaf_40_clk_table57975`` at (2453.74, 1062.67) um, 4.94
mV, and the VSS drop's ``clkbuf_leaf_1_clk_west57974`` at (1905.36, 1073.91) um, 5.29 mV, both at
the window's power.

Not checked
-----------

The analysis gives rows of cells more conductance than their rail has, so its rail currents are on
the high side and its drop along the rails on the low side. The worst rail current on the kept
grid, 0.19 mA over the 57 um from a strap to the farthest cell, would add at most about 3.3 mV of
rail drop that the analysis leaves out, which with its 6.6 mV stays well under the 24 mV limit at
1.25 times. A row on a cell's pin is judged by the rail on either side of the cell. Where a via
array lies under the same cell, the cell's own current can add to the rail's inside the cell, and
that is not bounded. The kit's DRC and sign-off's timing were not run on the trial layouts, only
the router's check and the flow's own timing (sign-off gives +0.122 and +0.072 ns on the released
layout). Each trial rebuilt placement onwards, so its timing and power figures also carry the new
placement's noise (267.1 and 268.3 mW against 264.8 mW). The layout of release 1.1, with the
placement by the data flow, needs the same runs. The drop is static: no dynamic drop was analysed.
The drop of the chip's own grid down to the pins adds to these figures.
