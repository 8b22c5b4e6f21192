Trial placements on a stand-in table
====================================

These runs took the layout scripts to placement before the duplicate-discard table's RTL
existed. The table was stood in by a module of the same ports that holds the three ways'
SRAMs and a register for each output, so the figures say little about the table but much
about the rest. Synthesis gave 146,341 cells, 31,051 of them registers, and the floorplan
derived a die of 6580 x 1250 um for 62% utilization. Slacks are functional mode at the slow
corner with scan flops, 5% derates and uncertainty, ideal clocks and estimated wires.

Read capture far from the SRAMs
-------------------------------

In the first run the worst paths were the SRAM reads, which leave about 0.25 ns for wire:

::

    -0.715    0      u_buffer_ring_a.g_sram[0].u_sram.u_macro/A_DOUT[4] -> u_buffer_ring_a.g_sram[0].u_sram.a_q[4]$_DFF_P_/D
    u_buffer_ring_a.g_sram\[0\].u_sram.a_q\[4\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 2055840 797580 ) FS ;

The placer had drawn the capture flops 1 to 1.6 mm away, towards their readers. The
floorplan now puts each SRAM's capture flops in a region on its pin side, just outside the
halo and at most 30 um deep (half the channel between two table ways). The read paths then
met timing.

Scan enable at the core rate
----------------------------

The second run's repair was spent on scan_en, which the flow leaves free so that shift paths
get hold repair. At a 3.2 ns input budget and the core period, its tree across the die
failed on 18,149 endpoints at -2.4 ns, and repair stopped with the rest unrepaired:

::

    [INFO RSZ-9960] The target was taken to be out of reach: at the pace of the first steps over 10 % of the period would stay missed.

The flow's functional constraints now leave out the setup check from scan_en, which shift
mode times at 40 ns. The third run met setup with 0.141 ns to spare.

Views of sign-off
-----------------

The early sign-off run could not read the third run's DEF, because the kit's technology LEF
names its TopMetal1 via rule viaTop1Array and the flow platform's, which sign-off reads,
viagen56. The flow and synthesis now read the platform's LEF and Liberty. The fourth run
read them, and the early run passed lock, sdc, constrained and exceptions in all three
modes. Its worst path was the stand-in table's way 2 read at -0.214 ns.

=======  =========  ========  =========  ==============================
Run      WNS (ns)   TNS (ns)  hold (ns)  change
=======  =========  ========  =========  ==============================
1        -0.715     -118.7    -0.620     first placement
2        -0.991     -61.1     -0.558     capture regions
3        +0.141     0.0       -0.558     scan_en setup at shift rate
4        -0.214     -7.6      -0.545     platform LEF and Liberty
=======  =========  ========  =========  ==============================

Hold is unrepaired before the clock tree. The fourth run's remaining misses were the core
reset's fan-out from u_ctrl.u_core_sync to every register, up to -0.41 ns of recovery in the
second run, and the stand-in's read.

Floorplan check on a bad input
------------------------------

The check was run on a copy of the fourth run's DEF with one SRAM of the ring A buffer turned
R0 and two ring A pins swapped. It failed on the three faults and exited 1:

::

    macros         FAIL  1 faults, first: u_buffer_ring_a.g_sram[2].u_sram.u_macro is R0, not MX
    capture        FAIL  64 flops away from their SRAM, first: u_buffer_ring_a.g_sram[2].u_sram.a_q[0]$_DFF_P_ at -164 um
    pins north     FAIL  1 faults, first: ring_a_rx_tdata[1] is out of order
    Floorplan check: 3 failed
