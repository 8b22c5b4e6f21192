==============
Project checks
==============

The sign-off command leaves four measurements to the project: the scan shift
through every chain, the four-state reset check, the current density in the
grid, and the clock-path slew where the constraints limit it. Utilization
against 62% of the area left by macros and halos is already judged by the
floorplan check, so it has no script of its own here. You run each check
with make once ``scripts/checks.mk`` is included, and each writes its log to
``build/thomsonite_rbx/logs``.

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
     - RTL passes; the netlist level waits for a final layout
   * - ``check-em``
     - ``ir/VDD.current.csv`` and ``ir/VSS.current.csv`` of the sign-off run
     - Waits for a drop analysis; passes and fails on the hand-written cases
   * - ``check-clock-slew``
     - the final layout and the sign-off parasitics of each corner
     - Passes: the constraints set no clock-path limit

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
     - ``IR_DIR=tests/cases/em/over``
   * - ``check-clock-slew``
     - ``SDC_DIR=tests/cases/clock_slew SPEF_DIR=tests/cases/clock_slew/heavy
       LAYOUT_DEF=tests/cases/clock_slew/clock_tree.def CLOCK_SLEW_MODES=func
       CLOCK_SLEW_CORNERS=slow_1p08V_125C``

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

The check scales each row of the drop analysis' current files to 1.25 times
the workload and compares wires in mA per um of width and vias in mA per cut
with 70% of the technology LEF's ``DCCURRENTDENSITY AVERAGE`` (Metal1 0.70,
Metal2 to Metal5 1.40, TopMetal1 10.5 mA/um; Via1 to Via4 0.28, TopVia1
0.98, TopVia2 7.0 mA per cut). The sign-off documentation gives only the unit
of these files (amperes) and that each segment and via has a row. The check
therefore takes the columns ``layer``, ``width_um``, ``current_a`` and,
where present, ``cuts``, with vias named by their cut layer, and stops with
the header it found when one is missing. A via row without a cut count is
taken as one cut.

No drop analysis has run yet. On the hand-written files in
``tests/cases/em`` it passes on ``under`` (worst TopVia1 at 79.7% of its
limit) and fails on ``over``:

::

    EM: VDD line 4: Metal5 2.125 mA/um over 1.400
    EM: VDD line 5: TopVia1 1.562 mA/cut over 0.980
    EM: FAIL: 2 segments and vias over the limit

Clock-path slew
===============

The constraints in ``constraints/*.sdc`` set no ``set_max_transition
-clock_path``, so the check says so and passes:

::

    clock slew: constraints/*.sdc set no set_max_transition -clock_path, so there is no clock-path slew limit to measure

Where a limit is set, it reads the final DEF, the corner's Liberty and the
sign-off SPEF of that corner, one session for each mode and corner, and
compares the rise and fall slew at every pin on the clock nets with the
tightest limit of the pin's clocks. On the three-flop tree in
``tests/cases/clock_slew`` with a 0.4 ns limit, the light load passes (worst
0.138 ns) and the heavy one fails:

::

    Clock slew: func slow_1p08V_125C: 14 pin edges checked, 0 without a limit, worst root/X rise 1.935 ns against 0.400 ns
    Clock slew: FAIL: func slow_1p08V_125C: 8 pin edges over the limit

Not yet run
===========

* The scan and reset checks on the final, routed netlist, and the reset check
  on any netlist of the complete RTL.
* The current density check on a real current file, whose column names are
  an assumption until then.
* The clock-slew check on the real layout, which has no limit to measure.
