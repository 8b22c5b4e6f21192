==================================
Thomsonite-RBX integration notes
==================================

Thomsonite-RBX is a hard block, a 4:1 strip of 5806.08 x 1451.52 um
(8,427,641 um2), placed between the ring MAC block to the north and the
interlink MAC block to the south. These notes give what the chip must provide
and what it receives. The outline, the signal pins, the supply pins and the
grid come from the floorplan and power grid stages on the outline of commit
04f4c44, and the placed, clock tree and ECO databases of that layout keep the
same pins. Unless a figure names another run, every other
figure comes from the final layout of commit d557ba4, whose clock tree is
buffered every 350 um. That layout was built on the earlier outline of
5745.60 x 1436.40 um, from the floorplan, power grid and placement of the
layout of commit 853ba1c, and its figures have not been measured again on the
present outline. Positions are in um from the block's lower left corner, as
in its LEF.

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
core is 376, which gave the outline fixed at RTL freeze, 5745.60 x 1436.40
um (8,252,980 um2). The repairs after release 1.1 raised the placed cells to
64.3% of the area that the SRAMs leave in it, so the die takes the 2.5% that
the locked limits allow for later changes (8,450,000 um2). Its width is now
fixed at 5806.08 um, which gives 380 rows, the largest 4:1 outline within
that area, the die above and a core of 5786.88 x 1436.40 um (8.312 mm2). The
placed cells take 62.2% of the 5.423 mm2 that the SRAMs and halos leave. The
regions inside were planned on a trial outline of 5000 x 1250 um and are
scaled to this one by 1.161. The allowance is spent, so a later netlist must
fit this outline, and the pins and taps below stay where they are. The
floorplan check finds this outline at 4.000:1 (run record Wider outline and
clock nets split on routes, section Outline).

The chip places the block as drawn (R0), with its north edge against the ring
MAC block, its south edge against the interlink MAC block and its west end,
which carries the control, test and scan ports, towards the rest of the chip.
The LEF declares no symmetry, so the block must not be flipped or rotated.
The pin orders below hold for this orientation only.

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
     - Ring A over x 418 to 1884 um, ring B over x 3923 to 5388 um
   * - South
     - Metal2
     - LAN A over x 418 to 1884 um, LAN B over x 3923 to 5388 um, ``clk``
       and ``rst_n`` at the centre (x 2893 and 2913 um)
   * - West
     - Metal3
     - From north to south: AXI4-Lite over y 1391.46 to 422.52 um, TAP over
       413.28 to 367.92 um, scan over 359.10 to 60.06 um

Each stream port keeps its MAC's pin order, with the receive group first and
then the transmit group. Each group runs ``tdata[0]`` to ``tdata[63]``,
``tkeep[0]`` to ``tkeep[7]``, ``tlast``, ``tuser``, ``tvalid``, ``tready``,
bit 0 westmost, and the 152 pins of a port are spread evenly, 9.60 or
10.08 um apart (9.70 um on average) on the 0.48 um sites. On the west edge the
order is ``axil_clk``, ``axil_rst_n``, the write address, write data, write
response, read address and read data channels (each bus bit 0 first), then
``tap_tck``, ``tap_tms``, ``tap_tdi``, ``tap_tdo``, ``tap_tdo_en``,
``tap_trst_n``, then ``scan_en``, ``scan_mode``, ``scan_in[0]`` to
``scan_in[15]`` and ``scan_out[0]`` to ``scan_out[15]``. These 148 pins are
8.82 or 9.24 um apart (9.06 um on average).

The block has 758 signal pins, 304 on the north edge, 306 on the south edge
and 148 on the west edge, and none on the east edge. Each is a 0.20 x 0.72 um
shape at the die edge, on Metal2 at the north and south edges and on Metal3 at
the west edge. These are the pins of the floorplan on the present outline,
and the power grid, placed, clock tree and ECO DEFs of that layout give the
same shapes, every edge in the order above. The floorplan check's pin rows
were last recorded on the earlier outline, where every edge was in order.
The LEF committed
under ``views/`` comes from the layout of commit 2d1b86c on this outline.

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

Routing layers
==============

Metal1 to Metal5 carry the block's signals, and its clock nets run on Metal3
to Metal5. No signal wire of the final layout of commit d557ba4 uses
TopMetal1 or TopMetal2 (its DEF has none in its NETS section). The
grid uses Metal1 rails in every row, Metal5 straps east to west (63 VDD and 64
VSS straps of 3.1 um, every six rows at 22.68 um), and TopMetal1 straps north
to south in pairs of 2.2 um every 116.12 um (W/50), with the supply pins on
TopMetal1 as given under Supply. Via stacks join the rails to TopMetal1 and
the Metal5 straps to the SRAMs' Metal4 supply pins. These are the figures of
the power grid stage on the present outline.

The LEF obstructs Metal1 to TopMetal1 over the whole outline, so the chip must
route nothing over the block below TopMetal2. TopMetal2 is the chip's, and its
supply straps cross the block over the taps. The chip may route its own
signals on TopMetal2 over the block, but the block's parasitics hold nothing
above TopMetal1, so the coupling of such wires is in neither its SPEF nor its
Liberty.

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

``clk`` enters at the middle of the south edge, beside ``rst_n``.
``axil_clk`` enters at the north end of the west edge (y 1391.46 um) and
``tap_tck`` on the west edge at y 413.28 um, at the head of the TAP's pins.

The 150 ps skew limit is part of the block's timing, since it is added to the
setup and hold uncertainty of every path between ``clk`` and ``axil_clk``,
which gives 0.35 ns for setup and 0.20 ns for hold on those paths. If the chip
cannot meet it, the block must be signed off again with the larger figure.
``tap_tck`` needs no relation to the other two, because every path between
the TAP and the core crosses through a synchronizer or a handshake.

The table gives the insertion delay from each clock port to the clock pins of
each region, as the clock tree stage of the layout of commit ea470fb reports
it from its wire estimates (run record Clock taps of the table column). No
wire of the tree runs more than 350 um without a buffer, and no net of the
table column's tree has pins on both sides of a table way. The timing model
gives the latency of each clock pin at each corner on the extracted layout.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 30 22

   * - Clock
     - Region
     - Clock pins
     - Insertion delay
     - Skew
   * - ``clk``
     - West
     - 11,621
     - 2.824 to 2.987 ns
     - 163 ps
   * - ``clk``
     - Table
     - 7,238
     - 2.809 to 2.958 ns
     - 149 ps
   * - ``clk``
     - East
     - 14,720
     - 2.804 to 3.043 ns
     - 239 ps
   * - ``clk``
     - Control
     - 1,353
     - 2.843 to 2.916 ns
     - 73 ps
   * - ``axil_clk``
     - Control
     - 92
     - 2.933 to 2.938 ns
     - 5 ps
   * - ``tap_tck``
     - Control
     - 77
     - 0.421 to 0.426 ns
     - 5 ps

Over the whole block ``clk`` arrives within 239 ps, with a mean of 2.891 ns.
A chain of 18 buffers at the ``axil_clk`` port delays it until it reaches
its registers no earlier than 60 ps before the mean arrival of ``clk``, so
that paths between the two need no hold delay. The last buffer can overshoot
by up to its own delay, and on this layout ``axil_clk`` reaches its
registers 44 ps after the mean arrival of ``clk`` (2.935 against 2.891 ns).
Sign-off times that offset with the propagated clocks, on top of the 150 ps
that the chip may add at the ports, so the chip has only the 150 ps limit to
meet. ``tap_tck`` has a small tree of its own.

Every clock pin of the final layout sees a slew within 150 ps, the limit that
each mode sets on its clock paths. The clock-slew check on the layout of
commit ea470fb, on sign-off's parasitics, found the worst at 0.139 ns at the
slow corner, 0.106 ns at typical and 0.085 ns at fast, alike in the func,
shift and mbist modes (run record Clock taps of the table column).

Resets
======

``rst_n``, ``axil_rst_n`` and ``tap_trst_n`` are active low and may be
asserted at any time. Each is released through a synchronizer in the block,
so its release needs no timing against the clock. The three are independent
and may be released in any order. Hold each reset for at least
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
``rx_tready`` rises within 320 cycles. In every gate-level run on the final
netlist of commit d557ba4 it rose 279 cycles after ``rst_n`` (run record
Gate-level runs on the final netlist). The RTL gives the same count in that
four-state simulator and 278 cycles in the testbench's own two-state runs,
because the two simulators apply the bench's release of ``rst_n`` one cycle
apart. A transmit port that is inside a frame when ``rst_n`` falls
ends it with one beat that has ``tlast`` and ``tuser`` set, so the MAC sees a
bad frame rather than a cut one. A ring MAC should keep
``tx_tready`` high whenever it can take a frame, because a cut-through frame
whose first beat it holds is ended the same way.

Scan test
=========

The block is full scan with 16 chains, each within one clock domain and
stitched by location after placement. Chain n runs from ``scan_in[n]`` to
``scan_out[n]``. The table gives the chains as the scan stitch step of the
placed layout and the floorplan check report them, 34,402 scan flops in all.
The final netlist of commit d557ba4 holds the same 34,402 scan flops.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Chains
     - Clock
     - Flops in each chain
   * - 0 to 13
     - ``clk``
     - 2,443 in the even chains and 2,444 in the odd ones
   * - 14
     - ``axil_clk``
     - 92, the whole AXI-side domain
   * - 15
     - ``tap_tck``
     - 101, the whole TAP domain, with its 2 falling-edge flops first

For shift, hold ``scan_mode`` and ``scan_en`` at 1 and the three resets high,
and run every clock at 25 MHz from its own port. A load of the longest chain
then takes 2,444 cycles, 97.8 us. The scan ports of each chain are timed
against that chain's clock, with the budget that the table under Pins gives.

``scan_mode`` holds the SRAM enables off, bypasses the reset synchronizers and
the core's region stages, so that every reset follows its port, and lets the
test clocks through. ``scan_en`` selects shift at every scan flop and is the
test enable of every clock gate. It reaches 35,036 pins through a buffer tree,
and every mode holds it constant, so no mode times a change of ``scan_en``.
Change it only while the clocks are stopped. Capture cycles, with ``scan_en``
low, have no constraint mode of their own. Both pins must be 0 in functional
operation and during MBIST.

Power
=====

Sign-off's power check in the release run puts the block at 222.7 mW in the
func mode at the typical corner (1.20 V, 25 C), the default corner of the
check (`Release sign-off <../runs/signoff_release.rst>`__). It reads the
activity of every pin from the workload run on the final netlist of commit
d557ba4, which offers minimum-size frames at line rate on all four receive
streams, and the wires extracted from that layout. The activity is averaged
over the whole run of 4,169 ``clk`` cycles (26.7 us). That run includes the
reset, the table clear and the drain after the traffic besides its 2,400
cycles at full line rate, so the power at full line rate alone is somewhat
higher. The groups below are the check's own.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Group
     - Power
   * - Sequential cells (34,402 flops)
     - 109.5 mW
   * - Clock network (tree buffers and clock gates)
     - 50.4 mW
   * - SRAMs (22)
     - 38.5 mW
   * - Combinational logic
     - 24.3 mW
   * - Total
     - 222.7 mW

Of the total, 170.8 mW is internal power, 51.8 mW is switching power and
0.05 mW is leakage. Each rail carries 222.7 mW / 1.20 V = 185.6 mA, the
peak that the figures under Supply take.

Supply
======

Supply enters only at five VDD and five VSS taps under the chip's TopMetal2
straps. At each tap the block has one VDD and one VSS pin on TopMetal1, VDD to
the west with 4 um between them, each 10 um wide and 20 um at the centre tap.
The VDD pins run from y 10.71 to 1440.81 um and the VSS pins from y 6.93 to
1444.59 um, nearly the full core height. A pair lies 5 um west of W/10, 3W/10,
7W/10 and 9W/10 of the die width W, and 10 um west of W/2, measured to the
middle of its gap. The pin places below are those of the power grid stage on
the present outline.

The table gives each pin's place and the current that enters at it. The
currents were not measured on the present outline. They come from sign-off's
static drop analysis of the layout of commit d557ba4 on the earlier outline,
whose pins stood from 6.05 um (tap 1) to 54.43 um (tap 5) west of these. That
analysis puts the block at 222.7 mW with the activity of the workload run on
its final netlist and feeds each rail at its five pins. Each current is the
sum of the currents through the TopVia1 cuts under its pin, as ``make
tap-currents`` adds them, and for each rail the five add up to 185.6 mA, the
whole supply current. The last two columns scale them by 1.25 (run record
Supply drop and current density at 1.25 times peak, section Layout of commit
d557ba4).

.. list-table::
   :header-rows: 1
   :widths: 8 19 19 13 13 14 14

   * - Tap
     - VDD pin x (um)
     - VSS pin x (um)
     - VDD, d557ba4 (mA)
     - VSS, d557ba4 (mA)
     - VDD at 1.25 times (mA)
     - VSS at 1.25 times (mA)
   * - 1
     - 563.61 to 573.61
     - 577.61 to 587.61
     - 40.0
     - 40.0
     - 50.0
     - 50.1
   * - 2
     - 1724.82 to 1734.82
     - 1738.82 to 1748.82
     - 33.9
     - 34.0
     - 42.3
     - 42.6
   * - 3
     - 2871.04 to 2891.04
     - 2895.04 to 2915.04
     - 44.6
     - 45.0
     - 55.7
     - 56.2
   * - 4
     - 4047.26 to 4057.26
     - 4061.26 to 4071.26
     - 35.4
     - 34.9
     - 44.2
     - 43.6
   * - 5
     - 5208.47 to 5218.47
     - 5222.47 to 5232.47
     - 31.7
     - 31.6
     - 39.7
     - 39.5
   * - All
     -
     -
     - 185.6
     - 185.6
     - 232.0
     - 232.0

The chip's TopMetal2 straps must lie over these pins and connect to them with
TopVia2 along their length. A strap need not cover the whole width of its pin.
The kit's TM2.bR asks for 5 um between TopMetal2 lines wider than 5 um that
run side by side for over 50 um, and the two pins of a pair are only 4 um
apart. The chip must therefore draw the two straps of a pair at least 5 um
apart, which leaves at least 1 um of the pins' inner edges uncovered.
``VDDARRAY!`` of the SRAMs is joined to VDD inside the block.

The block's static drop is held to 1.6% of 1.20 V (19.2 mV) per rail at peak
power, measured from these pins. The same drop analysis, on the earlier
outline and not repeated on the present one, finds at most 4.06 mV
(0.34%) on VDD and 4.13 mV (0.34%) on VSS, which become 5.08 and 5.17 mV at
1.25 times the power, against 24 mV (2%) there. The chip's own grid down to
the pins adds to this drop, so the two shares must together stay within the
chip's budget.

Metal fill
==========

The block carries no metal fill on any layer. The chip's fill must cover the
block's area too, so that the chip meets the kit's density rules with the
block in it. The block was timed without fill, so the wire capacitance that
fill adds is in neither its SPEF nor its Liberty.

The table gives the block's own drawn metal as a share of its die area, from
the GDS of the final layout of commit d557ba4 on the earlier outline (``make
density``), not measured on the present one. The windows are the kit's 800 x
800 um windows at 400 um steps, 42 of them in that die. The last two columns
give what fill must add over the block, in points of its area, to reach the
global minimum (M1.j and M2.j to M5.j 35%, TM1.c and TM2.c 25%) and the window
minimum (M1Fil.h to M5Fil.h 25%) in the sparsest window. No layer is over a
maximum (M1.k and M2.k to M5.k 60%, TM1.d and TM2.d 70%, M1Fil.k to M5Fil.k
75% in a window). TopMetal2 is left to the chip.

.. list-table::
   :header-rows: 1
   :widths: 16 14 22 24 24

   * - Layer
     - Die
     - Windows
     - Fill to the global minimum
     - Fill to the window minimum
   * - Metal1
     - 30.82%
     - 29.21 to 32.80%
     - 4.18
     - 0
   * - Metal2
     - 17.38%
     - 13.67 to 24.89%
     - 17.62
     - 11.33
   * - Metal3
     - 24.95%
     - 19.11 to 33.73%
     - 10.05
     - 5.89
   * - Metal4
     - 17.30%
     - 11.82 to 29.93%
     - 17.70
     - 13.18
   * - Metal5
     - 33.92%
     - 28.61 to 39.94%
     - 1.08
     - 0
   * - TopMetal1
     - 5.92%
     -
     - 19.08
     -
   * - TopMetal2
     - 0
     -
     - 25.00
     -

Hand-off views
==============

``make views`` builds every view from the final layout in
``build/thomsonite_rbx/views``, and the GDS beside it. The LEF, the three
timing models and the nine constraint files are committed under ``views/``,
and sign-off's rebuilt check compares each with the one just built. The
committed files come from the final layout of release 1.1, on the earlier
outline of 5745.60 x 1436.40 um, and do not yet match the present outline.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - View
     - Content
   * - GDS
     - The routed block, merged with the kit's cells and SRAMs
   * - LEF
     - ``views/thomsonite_rbx.lef``: outline, signal pins, the VDD and VSS
       pins on TopMetal1 at the five taps, and obstructions on Metal1 to
       TopMetal1
   * - Netlist
     - Scan-inserted, with the 16 chains stitched
   * - SDC
     - ``views/thomsonite_rbx_MODE_CORNER.sdc``, one for each of the func,
       shift and mbist modes at each of the slow, typical and fast corners
   * - Liberty
     - ``views/thomsonite_rbx_slow.lib``, ``views/thomsonite_rbx_typical.lib``
       and ``views/thomsonite_rbx_fast.lib``, the func mode at each corner
   * - SPEF
     - Parasitics of the routed block at each corner

The timing models cover the func mode at the slow (1.08 V, 125 C), typical
(1.20 V, 25 C) and fast (1.32 V, -40 C) corners. Each holds every one of the
758 signal pins and is written with only its own corner's libraries and
parasitics loaded. The driving cells of the constraints are left out of them,
so the chip's own drivers apply. No model covers the shift and mbist modes, so
the chip times the scan ports in shift against the budgets under Pins, which
``views/thomsonite_rbx_shift_*.sdc`` also give.

Each constraint file holds one mode at one corner, with no other file sourced,
and gives the port budgets as numbers. A budget counts from the clock pin of
the register nearest that corner's mean clock arrival (``-reference_pin``), a
different register at each corner, so read the file of the corner that you
time. ``make views`` writes each file with only its corner loaded, reads it
back alone, and fails unless every port's setup and hold slack, and the
block's worst, is within 1 ps of the project's own constraints of that mode.
On the layout of commit d557ba4 all nine agreed to within 0.1 ps, where the
single file written at slow differed by up to 118.7 ps at typical and 60.0
ps at fast. Sign-off picks its reference register in its own way, and on that
layout its pick moved single port slacks by up to 165 ps at slow (28 ps at
typical, 25 ps at fast), so a port slack read with these files can differ
from sign-off's report by that much.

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

MBIST runs March C- on all 22 SRAMs at once, at the core rate, so ``clk``
must run at 6.4 ns throughout, as in the mbist mode's constraints. Start it
through the TAP with an Update-DR of 1 in MBIST_START, or through the
registers by writing 1 to MBIST_CTRL (0x018) bit 0 with ``axil_wstrb[0]``
set. Each port finishes the frame it is on and then closes. Frames still
queued for transmit are lost, and the tables are cleared before the ports
reopen. Read the result from STATUS (0x008), where bit 2 is MBIST_BUSY, bit 3
MBIST_DONE and bit 4 MBIST_FAIL, and the fail bits from MBIST_FAIL, or capture
MBIST_STATUS through the TAP.

A run closes the ports, runs the March test for 5,152 ``clk`` cycles
(33.0 us) and reopens the ports 283 cycles after MBIST_DONE rises. With idle
ports it takes about 5,460 cycles (34.9 us) from the start to the ports
reopening, and frames in flight can add up to one maximum frame (191 cycles)
to the closing. The gate-level runs on the final netlist of commit d557ba4
gave the 5,152 and 283 cycles exactly in every MBIST run (run record
Gate-level runs on the final netlist). Their ``mbist`` run started MBIST
three times in mid-traffic, twice through MBIST_CTRL and once through the
TAP.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Start
     - MBIST_DONE after the start
     - Ports open after MBIST_DONE
     - Ports open after the start
   * - MBIST_CTRL
     - 5,179 cycles
     - 283 cycles
     - 5,462 cycles
   * - MBIST_CTRL, stuck cells in four SRAMs
     - 5,174 cycles
     - 283 cycles
     - 5,457 cycles
   * - TAP, with a TAP reset during the run
     - 5,195 cycles
     - 283 cycles
     - 5,478 cycles

The run with stuck cells read exactly the four faulty SRAMs' fail bits
(MBIST_FAIL 0x00140204) through the registers and the TAP. The ``tap_regs``
run read IDCODE 0x10A5D0C3 and the register lengths in the table above.
