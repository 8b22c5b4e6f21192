Grid via spacing and scan port buffers
=====================================

This run took the design from synthesis to GDS at commit fccbd1b with ``make gds THREADS=8``,
after two changes to the flow: the power grid's TopVia1 spacing and buffers on the scan ports.
The RTL has grown since the strip outline was set, so the floorplan came out at 5639.52 x
1409.94 um (369 rows) for 3,043,266 um2 of cells with scan. The whole flow took 5.5 minutes.
Timing is read as in the first layout's record.

Grid TopVia1 spacing
--------------------

The grid generator places a horizontal strap by its centre line, while the grid script gave it
the offset of the strap's lower edge. Each Metal5 strap therefore stood half its width below the
rail that it should be centred on. Where the rail's via stack to TopMetal1 and the strap's own
TopVia1 array crossed the same TopMetal1 strap, their cuts came 0.31 um apart with 2.3 um straps
(two rows of cuts), under the kit's 0.42 um (TV1.b). With the current 1.9 um straps (one row) the
cuts clear the rule, except where a TopMetal1 strap ends over a Metal5 strap. The shortened
array there overlapped the rail's cut and made a cut 0.735 um long (TV1.a).

The grid script now centres each strap on a rail of its own net and stops if one is not. Where a
rail's TopVia1 array still comes within 0.42 um of a larger array of the same net on the same
TopMetal1 strap, it is removed. The rail keeps its stack up to Metal5, inside the strap, and the
strap's array joins that crossing to TopMetal1. The taps, the five pins a net and the Metal5
width derived for drop are unchanged:

::

    Power grid: Metal5 54.5 um per rail, 30.0 straps of 1.9 um at 45.36 um
    Power grid: 31 VSS straps on Metal5, each centred on a VSS rail
    Power grid: 31 VDD straps on Metal5, each centred on a VDD rail
    Power grid: 2270 TopVia1 arrays dropped beside a larger one of their net, 14433 left
    Power grid: VDD has 5 pins

Every dropped array was a rail's, and every strap array stayed. check_power_grid found all
shapes of both nets connected. The centring check stops the grid script if the old offset is
given back:

::

    Power grid: VSS Metal5 strap at y = 1374.02 to 1375.92 um, x = 56.295 to 5585.205 um, is not centred on a VSS rail

The kit's KLayout deck was run with the back-end tables metal1, via1, metaln, vian, topvia1 and
topmetal1 on a GDS of the grid alone. That GDS was streamed from each floorplan's DEF with the
platform's layer map and every cell emptied. The two-way layout's floorplan gave exactly the
router's count from that layout. On the final GDS, the topvia1, topmetal1 and metaln tables
(Metal2 to Metal5) found no marker, with 41,307 TopVia1 cuts. The router's checker went from
6,101 markers to none.

========================================  ==========  ======  =====  =====
Layout checked                            straps      TV1.a   TV1.b  total
========================================  ==========  ======  =====  =====
two-way floorplan, grid as before         2.3 um      8       6,093  6,101
two-way floorplan, grid now               2.3 um      0       0      0
current floorplan, grid as before         1.9 um      4       0      4
current floorplan, grid now               1.9 um      0       0      0
final GDS, three tables                   1.9 um      0       0      0
========================================  ==========  ======  =====  =====

Scan port buffers
-----------------

The ports are buffered before global placement, and the scan chains are stitched afterwards.
So each scan input reached its first flop directly, which the electrical check fails. The
stitch step now puts a buffer between each scan input and its chain, as it did for the scan
outputs. Placement repair removes buffers that a script placed, and on a first try it took out
9 of the 16 scan input buffers, so all 32 scan port buffers are now set dont_touch. In the final
layout every scan port has its sg13g2_buf_4. Hold repair put a delay cell ahead of the buffers
of ``scan_in[2]`` and ``scan_in[6]``. The floorplan check traced all 16 chains through the
buffers in this run's placement, and the scan shift check passed on the final layout.
``signoff run --only electrical`` on the final layout passed all 28 items, the port buffers
among them:

::

    chains         PASS  16 chains of 2432 2433 2432 2433 2432 2433 2432 2433 2432 2433 2432 2433 2432 2433 92 97 flops, 34244 scan flops, clk chains within 0.0%
    port_buffers   0 ports meet logic with no buffer or pad between

Stages
------

Placement met setup with 0.135 ns to spare. The clock tree has the skew of the earlier layouts,
and every SRAM is clocked ahead of its capture flops:

::

    [INFO CTS-0901]  Latency 2597.7 - 2978.1 ps, skew 380.3 ps, largest slew at a register 118.6 ps, wire 1239407 um
    Clock tree: SRAM clocks lead their capture flops by 0.107 to 0.225 ns

Global routing had no overflow (3,909 gcell edges over their adjusted capacity, all within
their tracks). Hold repair on the global routes added 4,294 cells. Setup read -1.907 ns there,
on two endpoints only. Both go through one net, on which an sg13g2_a22oi_1 drives an inverter
552 um away, across the LAN B buffer's band to the reframe registers. The routed wire carries
0.345 pF, and the gate's output slews over 4.4 ns:

::

         1    0.345    4.439    3.181    8.541 ^ _144445_/Y (sg13g2_a22oi_1)
     2    0.016    0.752    1.312    9.853 v _144446_/Y (sg13g2_inv_1)
                                    -1.907   slack (VIOLATED)

The net was as long after placement, where the estimate did not show it. Detailed routing left
no marker. Extracted, the routed layout read -0.847 ns of setup and +0.013 ns of hold. The ECO
added, resized or moved 1,267 cells, 1,175 of them hold cells, and routed 162 nets again. The final
layout meets setup with 58 ps to spare, at the LAN table's way choice
(``u_ddt_lan.w_slot[0]`` to ``w_tag[0]``).

=============  =========  ========  =========  ========  ====  ============
Stage          WNS (ns)   TNS (ns)  hold (ns)  overflow  DRC   area (um2)
=============  =========  ========  =========  ========  ====  ============
placement      +0.135     0.000     -0.623                     5,142,714
clock tree     +0.025     0.000     +0.051                     5,292,390
global route   -1.907     -2.910    +0.035     0               5,335,957
detail route   -0.847               +0.013     0         0
final          +0.058     0.000     +0.096     0         0     5,344,859
=============  =========  ========  =========  ========  ====  ============

The DRC column is the router's checker, run on the final database too. The layout picture in
the README was drawn again from this run.

What failed or went unchecked
-----------------------------

- The long net of the LAN B reframe was left unbuffered by placement repair and read 1.9 ns
  short at global route. The ECO mended it, but a larger miss of this kind would not close
  there.
- The clock tree's skew, 380 ps, is over its 300 ps bound, as in the earlier layouts.
- The false capacitance misses on the table SRAMs' read data (256) remain.
- The grid script's stop for TopVia1 arrays of two nets that meet was never seen to trip,
  because the grid generator keeps one net's stack off the other net's strap by itself.
- The kit's deck ran only its back-end tables on the grid, and its TopVia1, TopMetal1 and
  Metal2 to Metal5 tables on the final GDS. Of the sign-off command only the electrical check
  ran. The full deck, LVS, the drop analysis and the timing checks were not run on this layout.
