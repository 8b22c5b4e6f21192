A 4:1 outline at 62% utilization
================================

The block is a 4:1 strip, and its outline is fixed by 62% utilization of the area
that the macros and their 20 um halos leave. Run 7 of the first RTL placements kept the
die 1250 um high and widened it until the cells fitted, which gave 6260 x 1250 um, a
strip of 5:1. Run 8 places the same netlist (119,246 cells, two table ways) on an outline
that keeps the 4:1 aspect. Slacks are functional mode at the slow corner with scan
flops, 5% derates and uncertainty, ideal clocks and estimated wires.

Outline and regions
-------------------

The floorplan now adds rows until the core holds the cells at 62%, with the die width
kept at four times the height and rounded to the sites. The cell area is summed with
every flop at its scan size and grown by 6% for the port buffers and repair, as before:

::

    Floorplan: cells 2959666 um2 with scan, macros and halos 2626982 um2
    Floorplan: 7687055 um2 of core needed at 62% utilization
    Floorplan: die 5594.40 x 1398.60 um, 366 rows, core 7713178 um2
    Floorplan: buffers at x = 402.8 and 3725.9 um, bands 235.0 um
    Floorplan: buffer channel 120.0 um, table channel 304.6 um, 2 ways

The regions scale from the trial outline of 5000 x 1250 um by 1.119, while the macros
keep their size. The buffer blocks stand 403 um from each end, the bands are 235 um
tall (110 um over and under the table column), and the table column stays at the
centre. The ring and LAN blocks are now 143 um apart instead of 42 um, and the side
channels of the table column are 537 um wide instead of 912 um. The pins follow their
blocks, and the supply taps stand at x = 559.44, 1678.32, 2797.20, 3916.08 and 5034.96 um.
Metal5 for static drop falls from 60.4 to 54.0 um per rail, because each tap now feeds
560 um of strip either side instead of 626 um. It is drawn as 30 straps of 1.9 um.

The TopMetal1 pitch of W/50 came to 111.888 um, off the manufacturing grid, and the
grid generator stopped with PDN-0191. The pitch and the tap places are now rounded to
0.01 um.

Timing
------

Run 8 met setup with 0.315 ns to spare, against 0.159 ns in run 7. The shorter strip
shows most clearly before repair. The die is 666 um narrower, and the block's long nets
run east-west: ring A to ring B, both tables to all four ports, and the counters to the
registers at the west end. Wirelength after global placement fell by 6%, and before
setup repair run 7 missed on 356 endpoints and run 8 on 34:

::

    run 7:  0 | ... |   -2.899 |      -99.8 |    356 | u_ddt_ring.slot_eq\[6\]\[7\]$_DFFE_PP_/D
    run 8:  0 | ... |   -0.792 |       -9.2 |     34 | u_egress_lan_b.u_reframe.b_data\[22\]$_DFF_P_/D

After repair, run 7's three worst paths all gained. The BIST data net of LAN B's collar
to 256 SRAM pins went from +0.159 to +0.641 ns. The block around it has the same shape
in both runs, and the gain comes from repair, which built a buffer chain of 27 stages
instead of 30, so it can vary from run to run. The table's commit path (u_ddt_lan.commit_ptr
to xo_entry) went from +0.229 to +2.019 ns and the register read mux from +0.232 to
+1.498 ns, both with fewer buffers on their select nets. Every one of the 20 worst paths
is now an SRAM read into its capture flop (+0.315 to +0.322 ns), which the outline does
not change:

::

    0.315     0      u_buffer_ring_b.g_sram[3].u_sram.u_macro/B_DOUT[22] -> u_buffer_ring_b.g_sram[3].u_sram.b_q[22]$_DFF_P_/D
    0.318     0      u_ddt_ring.g_way[1].u_sram.u_macro/A_DOUT[57] -> u_ddt_ring.g_way[1].u_sram.q[57]$_DFF_P_/D

======================  =====================  ======================
Figure                  run 7                  run 8
======================  =====================  ======================
die (um)                6260 x 1250, 5.01:1    5594.40 x 1398.60, 4:1
die area (um2)          7,825,000              7,824,328
utilization             62.0%                  61.8%
HPWL after global (um)  11.04e6                10.39e6
WNS before repair (ns)  -2.899                 -0.792
WNS (ns)                +0.159                 +0.315
TNS (ns)                0.000                  0.000
hold (ns)               -0.637                 -0.633
design area (um2)       5,052,702              5,058,798
======================  =====================  ======================

Floorplan check
---------------

The floorplan check now holds the die height to within one row of a quarter of the
width, and the flow's settings to 4:1 and 62%. Run 8 passed every item of it:

::

    outline        PASS  die 5594.40 x 1398.60 um, 7824328 um2, 4.000:1 against 4:1 (settings 4:1), height +0.00 um off width / 4
    utilization    PASS  61.8% of 5086196 um2 left by 20 macros and halos, target 62% +-2 (settings 62%)

It was seen to fail on three bad inputs, each run with ``PLACED_DEF`` set and the
script started directly. On run 7's placed DEF, only the outline failed:

::

    outline        FAIL  die 6260.00 x 1250.00 um, 7825000 um2, 5.008:1 against 4:1 (settings 4:1), height -315.00 um off width / 4
    Floorplan check: 1 failed

With a copy of the settings naming 5:1 and 57%, read against run 8's DEF, both items
failed. On run 8's floorplan DEF, before scan swap and placement, the utilization was
48.7% and failed, as did the capture, chain and scan enable items. Each run ended with
status 1.

What was not run
----------------

Synthesis was not run again. Run 8 placed run 7's netlist, so that the two runs differ
only in the outline. The early sign-off run, the clock tree, routing and the drop
analysis were not run on the new outline. The 256 table SRAM DOUT pins over their
capacitance limit are the same in both runs. Hold is left to the clock tree stage.
