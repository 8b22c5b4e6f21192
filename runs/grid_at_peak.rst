Supply drop and current density at 1.25 times peak
==================================================

The block takes its supply only at its five VDD and five VSS pins on TopMetal1, under the chip's
TopMetal2 straps. The static drop must stay under 2% per rail, and the DC current density in
every grid wire and via under 70% of the technology LEF's limit, at 1.25 times the peak power.
The peak is the power of sign-off's workload run on the final netlist, 221.7 mW at the typical
corner (1.20 V), so each rail carries 184.7 mA and 230.9 mA at 1.25 times. All figures below
come from sign-off's static drop analysis, which feeds each net over its five pin shapes from an
ideal supply. Static drop and current scale linearly with the load, so the figures at 1.25 times
are the analysed ones times 1.25.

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

Not checked
-----------

The peak is the average power of the whole workload run, 4,169 ``clk`` cycles (26.7 us), which
also holds the reset, the table clear and the drain around its 2,400 cycles at full line rate.
The power at full line rate alone is therefore somewhat higher, and it was not measured. The
power check's ``from_ns`` and ``to_ns`` settings with the bench's window (4,656 to 20,016 ns)
would measure it. The drop is static: no dynamic drop was analysed. The drop of the chip's own
grid down to the pins adds to these figures.
