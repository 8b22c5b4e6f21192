==================================
Thomsonite-RBX integration notes
==================================

Thomsonite-RBX is a hard block, a 4:1 strip of 5745.60 x 1436.40 um
(8,252,980 um2), placed between the ring MAC block to the north and the
interlink MAC block to the south. It uses Metal1 to Metal5 for signals and
Metal5 and TopMetal1 for its grid, and leaves TopMetal2 to the chip. These
notes give what the chip must provide and what it receives. The LEF gives the
exact pin and tap positions.

Outline
=======

The outline was derived from the netlist of the frozen three-way RTL and is
now fixed. The cells of that netlist, every flop at its scan size, take
3.053 mm2, and placement adds 6% for port buffers, the scan enable tree and
repair. The 22 SRAMs with their 20 um halos take 2.889 mm2. At 62%
utilization of the area that the SRAMs leave, the core needs
2.889 + 1.06 x 3.053 / 0.62 = 8.109 mm2. The core is inset 9.6 um from the
die at each end and 7.56 um at top and bottom, and the die is four times as
wide as it is high. The smallest whole number of 3.78 um rows that holds the
core is 376, which gives the die above and a core of 5726.40 x 1421.28 um.
The regions inside were planned on a trial outline of 5000 x 1250 um and are
scaled to this one by 1.149. A later
netlist must fit this outline, so the pins and taps below stay where they
are.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Edge
     - Layer
     - Pins
   * - North
     - Metal2
     - Ring A over x 414 to 1879 um, ring B over x 3866 to 5332 um
   * - South
     - Metal2
     - LAN A over x 414 to 1879 um, LAN B over x 3866 to 5332 um, ``clk``
       and ``rst_n`` at the centre (x 2863 and 2883 um)
   * - West
     - Metal3
     - From north to south, between y 1376 and 60 um: AXI4-Lite, TAP, scan

Each stream port keeps its MAC's pin order, with the receive group first and
then the transmit group. Each group runs ``tdata[0]`` to ``tdata[63]``,
``tkeep[0]`` to ``tkeep[7]``, ``tlast``, ``tuser``, ``tvalid``, ``tready``,
bit 0 westmost, and the 152 pins of a port are spread evenly, about 9.7 um
apart. On the west edge the order is ``axil_clk``, ``axil_rst_n``, the write
address, write data, write response, read address and read data channels (each
bus bit 0 first), then ``tap_tck``, ``tap_tms``, ``tap_tdi``, ``tap_tdo``,
``tap_tdo_en``, ``tap_trst_n``, then ``scan_en``, ``scan_mode``,
``scan_in[0]`` to ``scan_in[15]`` and ``scan_out[0]`` to ``scan_out[15]``.

The block's timing assumes these budgets outside it.

.. list-table::
   :header-rows: 1
   :widths: 24 16 20 40

   * - Ports
     - Clock
     - Outside, in and out
     - Load on outputs
   * - Ring A and B
     - ``clk``
     - 2.3 ns
     - 10 fF (the MAC abuts)
   * - LAN A and B
     - ``clk``
     - 2.6 ns
     - 20 fF
   * - AXI4-Lite
     - ``axil_clk``
     - 7.0 ns of 12.8
     - 20 fF
   * - TAP
     - ``tap_tck``
     - 20 ns
     - 20 fF
   * - Scan, in shift
     - each chain's
     - 10 ns of 40
     - 20 fF

Every input is taken as driven by ``sg13g2_buf_4``.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Clock
     - Period
     - Requirement
   * - ``clk``
     - 6.4 ns
     - The 10GBASE-R word clock of all four MACs
   * - ``axil_clk``
     - 12.8 ns
     - Divided by 2 from the source of ``clk``, rising on every other
       rising edge of ``clk``. At the block's ports its skew against ``clk``
       must stay within 150 ps either way
   * - ``tap_tck``
     - 50 ns or more
     - Asynchronous to both

The 150 ps skew limit is part of the block's timing, since it is added to the setup
and hold uncertainty of every path between ``clk`` and ``axil_clk``. If the
chip cannot meet it, the block must be signed off again with the larger
figure. In scan shift every clock runs at 25 MHz from its own port.

Inside the block ``clk`` reaches its registers 2.32 to 2.45 ns after its port,
and ``axil_clk`` is delayed to the same mean arrival (2.36 ns), so the two stay
as related at the registers as at the ports. ``tap_tck`` arrives after about
0.49 ns. These are the clock tree stage's figures for the layout of commit
853ba1c (runs/three_way_layout.rst). The timing model gives the latency of
each clock pin at each corner.

Resets
======

``rst_n``, ``axil_rst_n`` and ``tap_trst_n`` are active low and may be
asserted at any time. Each is released through a synchronizer in the block,
so its release needs no timing against the clock. Hold each reset for at least
its minimum length, with the clocks that the table names running.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Reset
     - Minimum length
     - Clock that must run
   * - ``rst_n``
     - 8 cycles of ``clk``
     - ``clk`` and ``axil_clk``
   * - ``axil_rst_n``
     - 4 cycles of ``axil_clk``
     - ``axil_clk`` and ``clk``
   * - ``tap_trst_n``
     - 50 ns
     - None, ``tap_tck`` need not run

Because ``tap_trst_n`` is released through two flops on ``tap_tck``, the TAP
may leave reset at either of the first two ``tap_tck`` rising edges after the
release. Hold ``tap_tms`` high at both edges, and the TAP then follows
``tap_tms`` from the third.

After ``rst_n`` rises the core's release passes a retiming stage in each
region of the strip, west, table and east, with the control column last, 18
``clk`` cycles in all. The block then clears its tables for 256 cycles, and
``rx_tready`` rises within 320 cycles (278 in the testbench's resets run). A transmit port that is inside a frame
when ``rst_n`` falls ends it with one beat that has ``tlast`` and ``tuser``
set, so the MAC sees a bad frame rather than a cut one. A ring MAC should keep
``tx_tready`` high whenever it can take a frame, because a cut-through frame
whose first beat it holds is ended the same way.

Supply
======

Supply enters only at five VDD and five VSS taps under the chip's TopMetal2
straps, at x = W/10, 3W/10, 5W/10, 7W/10 and 9W/10 of the die width W, which
is x = 563.95, 1691.86, 2819.76, 3947.66 and 5075.57 um. At each tap the block
has one VDD and one VSS pin on TopMetal1 over the full core height, VDD to the
west with 4 um between them, each 10 um wide (20 um at the centre tap). The
chip's TopMetal2 straps must cover these pins and connect to them with TopVia2
along their length. The LEF shows the pins. ``VDDARRAY!`` of the SRAMs is
joined to VDD inside the block.

The block's static drop is held to 1.6% of 1.20 V (19.2 mV) per rail at peak
power, measured from these pins. The chip's own grid down to the pins adds to
it, so the two shares must together stay within the chip's budget. At an
estimated 270 mW peak each tap carries about 45 mA per rail, 56 mA at 1.25
times peak.

Metal fill
==========

The block carries no metal fill on any layer. The chip's fill must cover the
block's area too, so that the chip meets the kit's density rules with the
block in it. The block was timed without fill, so the wire capacitance that
fill adds is in neither its SPEF nor its Liberty.

The table gives the block's own drawn metal as a share of its die area, from
the GDS of the routed three-way layout of commit 853ba1c (``make density``).
The windows are the kit's 800 x 800 um windows at 400 um steps, 42 of them in
the die. The last two columns give what fill must add over the block, in
points of its area, to reach the global minimum (M1.j and M2.j to M5.j 35%,
TM1.c and TM2.c 25%) and the window minimum (M1Fil.h to M5Fil.h 25%) in the
sparsest window. No layer is over a maximum (M1.k and M2.k to M5.k 60%, TM1.d
and TM2.d 70%, M1Fil.k to M5Fil.k 75% in a window). TopMetal2 is left to the
chip.

.. list-table::
   :header-rows: 1
   :widths: 16 14 22 24 24

   * - Layer
     - Die
     - Windows
     - Fill to the global minimum
     - Fill to the window minimum
   * - Metal1
     - 30.7%
     - 29.1 to 32.7%
     - 4.3
     - 0
   * - Metal2
     - 17.4%
     - 13.4 to 25.0%
     - 17.6
     - 11.6
   * - Metal3
     - 25.0%
     - 19.1 to 33.9%
     - 10.0
     - 5.9
   * - Metal4
     - 17.3%
     - 11.8 to 29.8%
     - 17.8
     - 13.2
   * - Metal5
     - 33.9%
     - 28.6 to 39.9%
     - 1.1
     - 0
   * - TopMetal1
     - 5.9%
     -
     - 19.1
     -
   * - TopMetal2
     - 0
     -
     - 25.0
     -

Hand-off views
==============

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - View
     - Content
   * - GDS
     - The routed block, merged with the kit's cells and SRAMs
   * - LEF
     - Outline, pins, supply taps and obstructions on Metal1 to TopMetal1
   * - Netlist
     - Scan-inserted, with the 16 chains stitched
   * - SDC
     - One per mode: ``func``, ``shift`` and ``mbist``
   * - Liberty
     - Timing model of the block at slow, typical and fast, one per corner
   * - SPEF
     - Parasitics of the routed block

The scan chains run from ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 13
are on ``clk``, chain 14 on ``axil_clk`` and chain 15 on ``tap_tck``.

Test access
===========

The block's TAP serves its own MBIST only, so the chip's TAP keeps the
boundary-scan instructions. If the chip reaches the block's TAP through its
own, it must know the lengths below. The block has three ways in each
duplicate-discard table (``TABLE_WAYS`` = 3), so 22 SRAMs and 22 fail bits.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Register
     - Length
     - Content
   * - Instruction
     - 4
     - Captures 0b0001. IDCODE 0x1, MBIST_START 0x8, MBIST_STATUS 0x9,
       BYPASS for every other code
   * - IDCODE
     - 32
     - 0x10A5D0C3
   * - MBIST_START
     - 1
     - Update-DR with 1 starts MBIST
   * - MBIST_STATUS
     - 19 + 2 ``TABLE_WAYS``, so 25
     - [24] busy, [23] done, [22] fail, [21:0] fail bits. In general, with
       F = 16 + 2 ``TABLE_WAYS`` fail bits, [F + 2] busy, [F + 1] done,
       [F] fail and [F - 1:0] the fail bits

Fail bit 4 p + k is SRAM k of the buffer of port p (ring A, ring B, LAN A,
LAN B for p = 0 to 3), bit 16 + w is way w of the ring-side table, and bit
16 + ``TABLE_WAYS`` + w (19 + w as built) is way w of the LAN-side table. The
MBIST_FAIL register at 0x01C holds the same bits. The interface specification
gives the full register set.
