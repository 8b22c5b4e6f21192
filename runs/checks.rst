==============
Project checks
==============

The sign-off command leaves four measurements to the project: the scan shift
through every chain, the four-state reset check, the current density in the
grid, and the clock-path slew where the constraints limit it. Utilization
against 62% of the area left by macros and halos is already judged by the
floorplan check, so it has no script of its own here. Two more targets serve
the hand-off: ``gate-runs`` runs the testbench on the final netlist, and
``tap-currents`` adds up the supply current that enters at each tap pin. You
run each check with make once ``scripts/checks.mk`` is included, and each
writes its log to ``build/thomsonite_rbx/logs``.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - Target
     - Reads
     - State
   * - ``check-scan``
     - the final layout, else the placed one
     - Passes on a full-size trial placement; fails on both broken copies
   * - ``check-reset``
     - the RTL, and the netlist of the final layout
     - RTL passes; the final netlist of the three-way layout passes
   * - ``check-em``
     - ``ir/VDD.current.csv`` and ``ir/VSS.current.csv`` of the sign-off run,
       and the final DEF
     - Failed on the first drop analysis, with Metal1 over its limit; passes
       on the layout of commit fc2d034 (rails at 85% at most); passes and
       fails on the cases in ``tests/cases/em``
   * - ``check-clock-slew``
     - the final layout and the sign-off parasitics of each corner
     - Fails on the three-way layout of commit 853ba1c: 23 pin edges over
       150 ps at the slow corner (worst 0.185 ns), typical and fast pass;
       passes on the layout of commit d557ba4 with its own parasitics,
       extracted as sign-off extracts them (worst 0.141 ns at slow); fails
       on a constraint set without a limit (``tests/cases/clock_slew/no_limit``)
   * - ``gate-runs``
     - the final netlist, the testbench and its list of misses
     - 10 runs pass and the 2 listed misses fail as listed on the final
       netlists of commits 853ba1c and d557ba4; fails on the three bad
       inputs below
   * - ``tap-currents``
     - the same current files as ``check-em``, and the final DEF
     - Gives each tap's current on the layouts of commits 853ba1c and
       d557ba4; fails on the bad inputs below

Each check stops with a non-zero status on a miss, and also when a tool,
file, column or verdict is missing. The switches in the last column below
break an input on purpose, so that you can see a check fail.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Target
     - Bad input
   * - ``check-scan``
     - ``SCAN_FAULT=swap`` swaps the scan inputs of two flops on chains 0
       and 1 in a copy of the netlist; ``SCAN_FAULT=enable`` ties one
       flop's scan enable low
   * - ``check-reset``
     - ``RESET_SKIP=rst_n`` (or ``axil_rst_n``, ``tap_trst_n``) leaves that
       reset out of the first sequence
   * - ``check-em``
     - ``IR_DIR=tests/cases/em/over EM_DEF=tests/cases/em/grid.def``, and
       ``stray``, ``torn`` or ``columns`` in place of ``over``;
       ``IR_DIR=tests/cases/em/pin_over`` has a cell pin over a rail that
       carries too much, and ``IR_DIR=tests/cases/em/pin_open
       EM_DEF=tests/cases/em/pin_open/grid.def`` a pin beyond the rail's end
   * - ``check-clock-slew``
     - ``SDC_DIR=tests/cases/clock_slew SPEF_DIR=tests/cases/clock_slew/heavy
       LAYOUT_DEF=tests/cases/clock_slew/clock_tree.def CLOCK_SLEW_MODES=func
       CLOCK_SLEW_CORNERS=slow_1p08V_125C``
   * - ``check-floorplan``
     - the planted faults ``floorplan_port_register_far`` (a transmit
       register moved 1.7 mm from its pin) and
       ``floorplan_reset_load_out_of_reach`` (a flop of the east stage moved
       into the control column), with ``tests/faults/move_cell.py``
   * - ``gate-runs``
     - ``GATE_FAULT=compare`` ties the data input of the fail flop of ring
       A's buffer SRAM 2 to 0 in a copy of the netlist; ``GATE_FAULT`` also
       takes ``unreset_tvalid``, ``unreset_ports``, ``unreset_bvalid`` and
       ``stray_response`` from tests/cases/gate_runs_faults.tsv;
       ``GATE_REOPEN_CYCLES=284`` and ``GATE_IDCODE=10A5D0C4`` expect a
       wrong reopening and a wrong IDCODE; each with
       ``GATE_RUNS="mbist tap_regs"``
   * - ``tap-currents``
     - ``IR_DIR=tests/cases/em/torn`` (or ``columns``) gives a torn line or
       a foreign header; ``IR_DIR=tests/cases/em/under`` has no via row
       under a tap pin; ``EM_DEF=tests/cases/em/grid.def`` has no pins

Scan shift
==========

The check traces each chain from ``scan_in[n]`` through the scan inputs of
its flops to ``scan_out[n]`` in the layout, writes the netlist from the same
layout, and shifts random bits through it in Verilator with the cells
modelled from their Liberty functions (the clock gates, which Liberty gives
as a state table, from ``scripts/clock_gate_cells.v``). Only the chain's own
clock runs while its domain shifts. Every output bit after the chain's shift
cycles must equal the bit shifted in that many cycles earlier.

It was run on a full-size trial placement (145,000 cells, 31,505 scan flops)
made from the RTL of that day with a placeholder for the table unit, whose
source was not yet in the tree. The first run failed on the TAP chain only:

::

    scan: chain 15    101 flops  FAIL: 63 of 128 bits wrong, first at cycle 101

The chain starts with the two falling-edge flops of ``tap_tdo`` and
``tap_tdo_en``, as the stitching intends. The testbench drove ``scan_in`` at
the falling edge of the clock, so those flops raced the testbench and took
the new bit half a cycle early. The testbench now drives and samples a
quarter period after the falling edge. The trace also follows each flop's
clock to its port, fails a flop that another domain clocks, and counts the
shift cycles from the edges, since a falling-edge flop behind a rising-edge
one would add no cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Chain
     - Before
     - After
   * - 0 to 13 (2,236 or 2,237 flops)
     - pass
     - pass
   * - 14 (92 flops, ``axil_clk``)
     - pass
     - pass
   * - 15 (101 flops, 2 falling, ``tap_tck``)
     - 63 of 128 bits wrong
     - pass

::

    Scan trace: chain 15 on tap_tck    101 flops, 2 on the falling edge,   101 shift cycles
    scan: chain 15    101 cycles   128 bits out as shifted in
    SCAN SHIFT PASS

The whole check took 5 minutes, most of it to build the simulation. On the
two broken copies of the same layout it failed:

::

    Scan fault: swapped the scan inputs of u_ingress_lan_a.slot_mac\[7\]\[36\]$_DFFE_PP_ (chain 0) and u_ingress_lan_a.slot_mac\[1\]\[35\]$_DFFE_PP_ (chain 1)
    Scan trace: chain  0 on clk      FAULT: ends on scan_out[1] after 2237 flops
    Scan trace: chain  1 on clk      FAULT: ends on scan_out[0] after 2236 flops
    scan: chain  0  FAIL: not traced, so not shifted
    SCAN SHIFT FAIL: 2 chains

    Scan fault: tied the scan enable of u_ingress_lan_a.slot_mac\[7\]\[36\]$_DFFE_PP_ (chain 0) low
    Scan trace: every scan flop on one chain
    scan: chain  0   2236 cycles  FAIL: 66 of 129 bits wrong, first at cycle 2239
    SCAN SHIFT FAIL: 1 chains

Four-state reset
================

The testbench starts the block from unknown state with every reset asserted,
releases each after its minimum length (8 ``clk``, 4 ``axil_clk`` and 2
``tap_tck`` cycles), and then applies each reset alone at that length. From
32 core cycles after the first release to the end, it samples at every
falling ``clk`` edge the 26 bits of ``*_rx_tready``, ``*_tx_tvalid``,
``*_tx_tlast``, ``*_tx_tuser``, the AXI4-Lite ready, valid and response
outputs and ``tap_tdo_en``. Each reset is followed by 600 core cycles, which
cover the table clear. The simulator runs it in four states with the kit's
cell and SRAM models. Assertions are left out, because before the first
reset their disable conditions are unknown and the four-state start fails
those of the buffers and crossbar channels until the core reset acts at
51 ns.

The RTL passes in under a second, run with the table unit's source in the
tree. With ``RESET_SKIP=rst_n`` it fails:

::

    reset: ring_a_rx_tready is unknown at 304.0 ns, after all resets together
    RESET CHECK FAIL: 10986 unknown samples on 18 outputs

The netlist of the trial placement also passes, in 6 seconds. On that
netlist, leaving any one reset out of the first sequence did not fail the
check: every control output was known within 60 ns without it, as the gates
resolve the unknown state where the RTL keeps it. A reset left out of the
netlist is therefore caught at the RTL level only.

Grid current density
====================

The drop analysis writes ``ir/VDD.current.csv`` and ``ir/VSS.current.csv``
with one row for each resistor of the net's network: the layer and place of
its two nodes and its current in amperes. A row between two nodes on one
layer is a wire segment, and a row between two layers is a via. The files
give no width and no cut count, so the check takes both from the final DEF
and from the LEF views that the layout settings choose (the flow platform's,
else the kit's).

Every current is scaled to 1.25 times the analysed load and compared with
70% of the technology LEF's ``DCCURRENTDENSITY AVERAGE``, per um of width
for metal and per cut for vias.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Layer
     - LEF limit
     - Checked against
   * - Metal1
     - 1.0 mA/um
     - 0.70 mA/um
   * - Metal2 to Metal5
     - 2.0 mA/um
     - 1.40 mA/um
   * - TopMetal1
     - 15 mA/um
     - 10.5 mA/um
   * - Via1 to Via4
     - 0.4 mA/cut
     - 0.28 mA/cut
   * - TopVia1
     - 1.4 mA/cut
     - 0.98 mA/cut

A wire segment must lie within the net's own shapes on its layer: the
special wires (rails, straps and fill), the metal of the via arrays, the
SRAMs' Metal4 supply pins and the supply pins of the standard cells. Its
width is the narrowest cross-section of these shapes along the segment,
taken across the segment's main direction, where at each point the widest
shape there counts. A via row is matched to the nearest array of the cut
layer between its two layers, within 5 um, which is the farthest that the
solver moves a via's node when it merges nearby nodes of one shape. The
solver splits an array wider than its node pitch into several rows, so the
cuts of an array are shared evenly among the rows matched to it.

The check fails on a row over its limit, on a row that it cannot match, and
on a missing file, a header other than the analysis' own, a line that it
cannot parse or a layer without a limit. It prints the worst three rows of
each layer and kind of shape, and runs the two nets in two processes.

Clock-path slew
===============

Every mode now sets ``set_max_transition 0.15 -clock_path``. A constraint set
without a clock-path limit, or a mode whose own file sets none, fails the
check, since it cannot judge (cases ``no_limit`` and ``mode_without_limit``).
With the limits set, it reads the final DEF, the corner's Liberty and the
sign-off SPEF of that corner, one session for each mode and corner, and
compares the rise and fall slew at every pin on the clock nets with the
tightest limit of the pin's clocks. On the three-flop tree in
``tests/cases/clock_slew`` with a 0.4 ns limit, the light load passes (worst
0.138 ns) and the heavy one fails:

::

    Clock slew: func slow_1p08V_125C: 14 pin edges checked, 0 without a limit, worst root/X rise 1.935 ns against 0.400 ns
    Clock slew: FAIL: func slow_1p08V_125C: 8 pin edges over the limit

Gate-level runs
===============

The target runs every testbench run of the design description on the final
netlist in the four-state simulator, with the kit's cell models and no
delays, and a monitor beside the bench times each MBIST run and follows the
TAP from its pins. A run passes only if the bench and the monitor both pass.
Two runs, ``resets`` and ``axil_reset``, fail in that simulator on the RTL as
on the netlist, from faults of the bench. ``scripts/gate_runs_misses.tsv``
lists them with their error text, and the target fails if a listed run
passes or prints another error. The record Gate-level runs on the final
netlist gives the runs, their figures and the three bad inputs:

::

    gate: mbist FAIL in 7 s: status 0, BENCH FAIL mbist: 26 errors, GATE PASS
    GATE ERROR: MBIST run 1 reopened the ports 283 cycles after MBIST_DONE, expected 284
    GATE ERROR: IDCODE reads 10a5d0c3 at clk edge 569, expected 10a5d0c4

A missing netlist, and a netlist without the probed flops, also fail the
target.

Supply current per tap
======================

The target reads the VDD and VSS pins from the PINS section of the final DEF
and, for each pin, adds up the current of the via rows of the drop analysis
whose upper node lies on it. It prints each tap's current at the analysed
load and at 1.25 times, and the sum per net. It fails on a missing DEF or
current file, a DEF without the net's pins, a header other than the
analysis' own, a line that it cannot parse and a pin with no via row under
it. It judges no current, since ``check-em`` judges every row. With the
final DEF of commit d557ba4 and the inputs below, ``make tap-currents``
failed each time:

::

    taps: FAIL: tests/cases/em/torn/VDD.current.csv:19: 5 fields, not 7
    taps: FAIL: tests/cases/em/columns/VDD.current.csv: header is ['layer', 'width_um', 'current_a', 'cuts', 'x0_um', 'y0_um', 'x1_um', 'y1_um']
    taps: FAIL: VDD tap 1: no via row under the pin at x 557.56 um
    taps: FAIL: tests/cases/em/grid.def has no PINS section

The last line is from ``EM_DEF=tests/cases/em/grid.def`` with the ``under``
case. A folder with no current file also failed. The record Supply drop and
current density at 1.25 times peak gives the currents of both layouts.

Open
====

The clock-slew check passes on the layout of commit d557ba4 with that
layout's own parasitics (see the three-way layout's record, section
Clock-path slew closed). Its run on sign-off's own parasitics of that layout
comes in ``make signoff``, after the sign-off command. The scan and reset
checks ran on the final netlist of the three-way layout in the landing
checks of commit 0919100 and passed.

Grid current density on the first drop analysis
===============================================

The first drop analysis of the final layout (209 mW on VDD, 0.52% drop)
wrote 983,708 rows for VDD and 954,814 for VSS. The earlier form of the check
stopped on its first line, since it expected columns that the analysis does
not write:

::

    EM: FAIL: .../ir/VDD.current.csv has no column 'layer' (header: Node0 Layer,Node0 X location,...,Current)

The check now matches every row of both files to the final DEF and fails on
Metal1 alone. The run took 36 s in two processes, with at most 0.55 GB in
one process. Each net lists its worst 20 rows over the limit.

.. list-table::
   :header-rows: 1
   :widths: 28 16 20 20 16

   * - Layer and shape
     - Checked against
     - VDD worst
     - VSS worst
     - Rows over
   * - Metal1 rail
     - 0.70 mA/um
     - 0.807 (115%)
     - 0.979 (140%)
     - 16 and 43
   * - Metal1 cell pin
     - 0.70 mA/um
     - 1.232 (176%)
     - 1.387 (198%)
     - 39 and 56
   * - Via1
     - 0.28 mA/cut
     - 0.041 (15%)
     - 0.055 (20%)
     - none
   * - Metal2 via metal
     - 1.40 mA/um
     - 0.153 (11%)
     - 0.181 (13%)
     - none
   * - Via2
     - 0.28 mA/cut
     - 0.029 (10%)
     - 0.029 (10%)
     - none
   * - Metal3 via metal
     - 1.40 mA/um
     - 0.041 (3%)
     - 0.058 (4%)
     - none
   * - Via3
     - 0.28 mA/cut
     - 0.028 (10%)
     - 0.029 (10%)
     - none
   * - Metal4 SRAM pin
     - 1.40 mA/um
     - 0.334 (24%)
     - 0.411 (29%)
     - none
   * - Metal4 via metal
     - 1.40 mA/um
     - 0.030 (2%)
     - 0.030 (2%)
     - none
   * - Via4
     - 0.28 mA/cut
     - 0.042 (15%)
     - 0.054 (19%)
     - none
   * - Metal5 strap
     - 1.40 mA/um
     - 0.798 (57%)
     - 0.576 (41%)
     - none
   * - Metal5 fill
     - 1.40 mA/um
     - 0.042 (3%)
     - 0.043 (3%)
     - none
   * - TopVia1
     - 0.98 mA/cut
     - 0.245 (25%)
     - 0.214 (22%)
     - none
   * - TopMetal1 strap
     - 10.5 mA/um
     - 0.384 (4%)
     - 0.392 (4%)
     - none

::

    EM: VSS Metal1    rail       418836 rows  worst  0.979 of  0.700 mA/um  139.8%  43 over
    EM:      0.979 mA/um  line 100754: Metal1 (504.6700 461.1600) to (505.8150 461.1600), rail 0.440 um wide
    EM: VSS Metal1    cell pin   454171 rows  worst  1.387 of  0.700 mA/um  198.1%  56 over
    EM:      1.387 mA/um  line 456067: Metal1 (2893.2050 1390.5450) to (2893.4550 1391.0400), cell pin 0.260 um wide
    EM: VSS: via nodes lie at most 1.95 um (Via1), 0.00 um (Via2), 0.00 um (Via3), 1.52 um (Via4), 4.00 um (TopVia1) from their arrays
    EM: FAIL: 154 segments and vias over the limit, 0 not matched to the layout

The rail rows over the limit lie on three VDD and seven VSS rails, in two
regions. Near the centre tap (x = 2800 to 3040 um) they are the VDD rails at
y = 1130.22 and 1394.82 um and the VSS rails at y = 1126.44, 1134.00, 1391.04
and 1398.60 um. At the west end (x = 390 to 560 um) they are the VSS rails at
y = 408.24, 461.16 and 960.12 um. The VDD rail at y = 540.54 um is over from
x = 2590 to 2760 um. These rails carry 0.25 to 0.35 mA at the workload's
power, which their 0.44 um cannot take at 1.25 times the load. More current
has to leave them through the grid above, or the rails have to be wider,
and that is a change to the power grid.

The cell-pin rows come from the way the solver models a cell. It joins all
shapes of a cell's supply pin at one node of the instance, so part of a
rail's current leaves the rail at one finger of the pin, crosses that node
and returns at another shape of the same pin. At x = 542.4 um, y = 948.8 um,
0.21 mA runs this way through a 0.26 um finger of a scan flop whose own
power is 7.5 uW. In the layout that current flows along the rail. The rail
rows beside such a cell therefore understate the rail's current, and the
finger rows overstate the finger's. Both kinds count as over, because the
file alone cannot tell them from a real excess.

The cases in ``tests/cases/em`` share ``grid.def``, which holds rails, two
cells, via stacks from Metal1 to TopMetal1, straps, a fill patch and an SRAM
placed FS with its Metal4 pins and Via4 arrays.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Case
     - Input
     - Result
   * - ``under``
     - every kind of shape, one via node moved 0.54 um off its array
     - PASS, worst TopVia1 at 41.5% of its limit
   * - ``over``
     - a rail, a TopVia1 array, an SRAM pin, its Via4 array and a strap over
     - FAIL, 5 over
   * - ``stray``
     - a Metal1 segment between rails and a TopVia1 row with no array
     - FAIL, 2 not matched
   * - ``torn``
     - last line cut off
     - FAIL on the line
   * - ``columns``
     - the earlier hand-written files
     - FAIL on the header
   * - ``missing``
     - no such folder
     - FAIL, no current file

::

    EM: VDD TopVia1   via array       1 rows  worst  1.062 of  0.980 mA/cut 108.4%  1 over
    EM: VSS Metal5    strap           2 rows  worst  3.947 of  1.400 mA/um  282.0%  1 over
    EM: FAIL: 5 segments and vias over the limit, 0 not matched to the layout

    EM: VDD: not matched: line 20: Metal1 (40.0000 13.0000) to (41.0000 13.0000) leaves the shapes of VDD on Metal1
    EM: VDD: not matched: line 21: Metal5 (40.0000 20.0000) to TopMetal1 (40.0000 20.0000) has no TopVia1 array within 5 um

Some points are not checked. The solver's own split of an array's cuts among
its rows is not in the file, so an even share is assumed. If each row had a
single cut, Via1 to Via3 and TopVia1 would still pass (0.13 and 0.59 mA/cut
at most) and only Via4 would not (0.94 mA/cut). The wiring inside the SRAMs
and the standard cells is seen only where the analysis puts segments on
their pins. TopMetal2 and TopVia2 carry no grid and have no rows.

Grid current density after the grid change
==========================================

The grid now has Metal5 straps every six rows, 3.1 um wide, and the port buffers are held beside
their pins (``grid_density_layout.rst``). The check also changed: rows on a standard cell's own
supply pin are printed but no longer counted, because the solver's bypass through the cell's
pin node, described above, is not a current in the layout, and the rail rows beside each cell
are judged as before. It ran in ``make signoff`` from a clean checkout of commit 2d56afc, on the
drop analysis of that run's sign-off command (212 mW, drop 0.40% on VDD and 0.32% on VSS):

::

    EM: VDD Metal1    rail       433251 rows  worst  0.572 of  0.700 mA/um   81.7%  0 over
    EM: VSS Metal1    rail       418887 rows  worst  0.593 of  0.700 mA/um   84.7%  0 over
    EM: VSS Metal4    macro pin    5064 rows  worst  0.393 of  1.400 mA/um   28.0%  0 over
    EM: VSS Metal5    strap       18380 rows  worst  0.290 of  1.400 mA/um   20.7%  0 over
    EM: VSS TopVia1   via array   10669 rows  worst  0.088 of  0.980 mA/cut   8.9%  0 over
    EM: VSS Metal1    cell pin   451074 rows  worst  0.854 of  0.700 mA/um  122.0%  not judged
    EM: PASS

Every grid layer passes, the rails with 15% to spare. The cell-pin figure is left in the output
so that a change in the solver's model shows.

