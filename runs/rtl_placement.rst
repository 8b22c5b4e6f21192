First placements of the full RTL
================================

These runs placed the whole design once every unit's RTL existed. Slacks are functional mode
at the slow corner (1.08 V, 125 C) with scan flops, 5% derates and uncertainty, ideal clocks
and estimated wires. Hold is left to the clock tree stage and was -0.64 ns throughout, on SRAM
data and address pins.

=====  ==========  =======  =======  =========  ====================================================
Run    ways        cells    WNS      TNS        change
=====  ==========  =======  =======  =========  ====================================================
1      3           118,000  --       --         capture bands as fences; legalization 261 sites short
2      3           118,000  +0.059   0.000      bands released after global placement
3      3           118,000  -0.326   -0.474     stitch order changed; capture flop far along its band
4      3           118,000  -0.732   -18.156    global placement kept from resizing (rejected)
5      2           117,318  +0.319   0.000      each capture flop placed beside its pin
6      3           117,940  +0.293   0.000      as run 5, three ways
7      2           119,246  +0.159   0.000      as run 5, later RTL
=====  ==========  =======  =======  =========  ====================================================

Legalization and the capture bands
----------------------------------

Run 1 failed in legalization:

::

    [ERROR DPL-0036] Detailed placement failed, 261 sites short: fixed cells, blockages and regions leave too few where these cells may stand.

The bands beside the table ways are two or three rows deep, and the repair buffers on the
capture flops' nets joined the flops' regions: one band held 312 cells in 8,900 um2. Run 2
released the bands once global placement had put the flops in them, and met setup.

A band is not near enough
-------------------------

Run 3, with only the chain order changed, missed on the ring table's way 2 reads:

::

    -0.326    0      u_ddt_ring.g_way[2].u_sram.u_macro/A_DOUT[50] -> u_ddt_ring.g_way[2].u_sram.q[50]$_DFF_P_/D
    u_ddt_ring.g_way\[2\].u_sram.q\[59\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 2797920 638820 ) FS ;

The flop stood in its band, but 720 um west of its pin at x = 3521 um, pulled towards its
readers. Run 4 tried global placement without its own buffering, which left the ports worse.
Run 5 placed each capture flop on the row site nearest its DOUT pin before global placement
and held it there, and every read then met with 0.32 ns to spare. The floorplan check now
holds each capture flop within 50 um of its SRAM.

What remains
------------

Run 7's worst paths are the BIST data net of each buffer's collar, one flop driving 256 SRAM
pins (+0.159 ns), and the table's slot state update, 15 gate levels (+0.308 ns). The core
reset from u_ctrl.u_core_sync reaches every register with 0.7 ns to spare before the tree.
The early sign-off run passed lock, sdc, constrained and exceptions on run 7 in all three
modes, and the floorplan check passed. Nothing after placement was run here: hold, the clock
tree, routing and extracted timing are the later stages' records.
