Three-way layout to closure
===========================

These runs took the three-way block from its first placement to a final layout that the flow
and sign-off's timing pass. Each run is the whole flow at THREADS=8 from the netlist of the
commit named, and each change was made at the cause that the paths, the congestion map and the
reports of the run before it showed.

Outline
-------

Synthesis of commit 72d9bb8 (``TABLE_WAYS`` = 3) gave 120,799 cells and 3.053 mm2 with scan
flops. The floorplan's rule with ``DIE_WIDTH=auto`` gave 376 rows and a die of 5745.60 x
1436.40 um (8,252,980 um2, under the 8.45 mm2 ceiling), which the build now fixes:

::

    Floorplan: cells 3053267 um2 with scan, macros and halos 2888804 um2
    Floorplan: 8108905 um2 of core needed at 62% utilization
    Floorplan: die 5745.60 x 1436.40 um, 376 rows, core 8138818 um2
    Floorplan: buffer channel 120.0 um, table channel 119.4 um, 3 ways

Three pairs of table SRAMs leave each table channel 119.4 um tall, against 312 um at two ways.

Runs
----

=====  ================================================  =======  =======  =================  ================
Run    Change                                            Place    Tree     Global route       Final
=====  ================================================  =======  =======  =================  ================
w3     72d9bb8, the builder's default tree               +0.317   +0.017
wt1    all RTL fixes, tree built from the floorplan      +0.258   +0.221   -0.212 / -1.488    -0.326
wt3    clocks on Metal3-Metal5, setup repaired there               +0.153   -0.264 / -1.238    -0.215
wt4    a second ECO round                                                                     -0.216
wt5    limits in the SDC, data slews to half the limit   +0.275   +0.132   -0.466 / -0.832    +0.048
wt6    tie cells per load, ECO aims 100 ps                +0.293   +0.229   -0.445 / -0.381    -0.104
wtb2   reset stages held in their regions                +0.221   +0.122   -0.245 / -0.554    +0.102
wtb4   constants tied at their loads, tree aims at       +0.313   +0.171   -0.500 / -0.473    +0.090
       110 ps, ECO upsizes clock drivers
wtb5   loads within half the driver's limit, placement   +0.313            / -0.473           +0.098
main3  the same in every repair (853ba1c)                +0.312   +0.254   -0.170 / -0.756    +0.039
=====  ================================================  =======  =======  =================  ================

Setup slack in ns at the slow corner by the flow's own timing: placement and tree by estimate,
global route before and after its repair, final on the extracted layout. Hold ended between
+0.023 and +0.072 ns in every run from wt1 on.

Cause and fix
-------------

**Table column.** The congestion map of the global routes put nearly all of the over-capacity
gcell edges in the table column (x 2400 to 3600 um), where three SRAM pairs leave 23% less room
for east-west wires than two did, and in the gap inside the east blocks. Wires detoured there,
and the global routes fell 0.4 to 0.6 ns short of the placement estimate. On the extracted
layout of wt1, weak cells drove long detoured nets at 1.3 to 1.5 ns of slew, for example a
``nand2_1`` with 1.26 ns of delay on a table path. Repair now keeps data slews within half of
their 1.5 ns limit (wt5), which took the first ECO round from -0.892 ns to +0.013 ns.

**Hold cells on the global routes.** The route stage repaired hold alone, with about 4,000
cells, and setup then fell to -1.49 ns. It now repairs setup first, with 50 ps in hand, and the
ECO runs twice on the re-extracted layout.

**Clock nets on the lower layers.** At wt1 a clock net behind a gate took 0.9 ns on its global
route, and hold fell to -0.742 ns on the global routes. Clock nets now route on Metal3 to
Metal5, and the worst hold there became -0.253 ns.

**Reset stages.** Left free, the placer strung the region reset stages along their chain (the
east stage's flops at x 332 and 2002 um). Held in the middle of their regions they release only
their own region, and the final slack rose from -0.104 (wt6) to +0.102 ns (wtb2).

**Constant nets.** Sign-off's electrical check on wt5 found 58 reset pins at 1.873 ns of slew
against 1.5. They hung on a tie net that synthesis had buffered across the block, which the
flow never timed and repair never mended. The 20 buffers and inverters on constant nets are now
replaced by tie cells, and every tied pin gets its own (wtb4). The timing-driven placement
still buffered the tie nets of the 31,000 flops without reset into trees that the flow cannot
time, and sign-off found 6 reset pins at 1.64 ns (wtb4) and 1.718 ns (wtb5). Every repair now
keeps a driver's load within half of its capacitance limit, which catches those weak drivers by
load alone (main3).

**Clock-path slew.** At wt5 and wt6 the inner edges of the SRAM leaves and gate subtrees reached
0.18 to 0.20 ns at the slow corner against the 150 ps limit. The tree now aims at 110 ps, and
the ECO upsizes the driver of any clock net within 10% of the limit (16 drivers at wtb4). Two
nets stay at 0.143 and 0.148 ns, driven by a clock gate and a 16x inverter.

Clock tree of the final layout
------------------------------

::

    Clock tree: region control  tap at x 196.9 um, 2399 sinks
    Clock tree: region west     tap at x 1286.9 um, 2521 sinks
    Clock tree: region table    tap at x 2872.9 um, 2886 sinks
    Clock tree: region east     tap at x 4655.7 um, 2771 sinks
    [INFO CTS-0901]  Latency 2205.7 - 2331.2 ps, skew 125.4 ps, largest slew at a register 84.6 ps
    Clock tree: axil_clk delayed by 13 buffers, mean arrival 2.362 ns against clk 2.389 ns
    Clock tree: clk       west      10085 pins, insertion 2.332 to 2.448 ns, skew 0.116 ns
    Clock tree: clk       east      14165 pins, insertion 2.332 to 2.447 ns, skew 0.115 ns
    Clock tree: clk       table      6943 pins, insertion 2.316 to 2.446 ns, skew 0.130 ns
    Clock tree: clk       control    3054 pins, insertion 2.333 to 2.427 ns, skew 0.094 ns
    Clock tree: axil_clk  control      92 pins, insertion 2.361 to 2.364 ns, skew 0.002 ns
    Clock tree: tap_tck   control     101 pins, insertion 0.485 to 0.492 ns, skew 0.007 ns
    Clock tree: capture flops clocked -0.001 to 0.063 ns after their SRAM

The register skew of ``clk`` is 132 ps over the whole block, against 302 ps with the builder's
default tree at two ways, and every SRAM is within 63 ps of its capture flops, against 150 to
300 ps. The tree stage costs 0.058 ns of setup (placement +0.312, tree +0.254 ns), within the
0.1 ns aimed at. The ECO upsized 31 clock drivers in its two rounds. Sign-off on this layout
(``--only slack,electrical,clocks``) passed slack (57 of 57, +0.057 ns setup at func and mbist
slow, +0.064 ns hold at shift fast) and electrical (28 of 28).

Project checks on the final layout
----------------------------------

========================  ======  ==================================================================
Check                     Result  Figures
========================  ======  ==================================================================
``make check-floorplan``  PASS    62.6% of 5.250 mm2, 4.000:1, 1,408 capture flops within 50 um
``make check-em``         PASS    VDD Metal1 rails at 75.0% of the limit (0.525 of 0.700 mA/um) at
                                  1.25 times the workload, from the drop analysis of this layout
``make density``          report  see the integration notes, section Metal fill
clock-path slew           FAIL    23 pin edges over 150 ps at the slow corner in every mode, worst
                                  ``clkbuf_leaf_1__001970_/A`` 0.185 ns; typical worst 0.149 ns,
                                  fast 0.127 ns, both pass
scan shift, reset         PASS    in the landing checks of commit 0919100, whose flow builds this
                                  layout bit for bit
========================  ======  ==================================================================

The clock-path slew misses at the slow corner on five pins: the inputs of two trunk buffers of
``clk`` (``clkbuf_5_1_0_clk``, ``clkbuf_5_2_0_clk``), two leaves of the gate behind
``_001970_`` and one buffer behind ``_001717_``. The flow's own extraction put the same edges
under 137 ps, so the ECO's aim of 90% of the limit did not reach them. Two ECOs that aimed
lower were tried. Aiming at 70% and splitting the loads of the largest drivers changed 6,004
cells, and detailed routing then left 17 violations and the extraction refused the layout.
Aiming at 80% without splitting single loads routed clean and ended at +0.008 ns by the flow,
but its clock edges were not measured by the sign-off extraction. The miss is open. Sign-off's
own clock check (33 of 33) passes on this layout.

Not checked here: the layout's DRC, LVS, drop and the other sign-off checks, which the whole
run covers (see the sign-off record).

Clock-path slew closed (commit d557ba4)
---------------------------------------

The five pins that missed were all behind long clock wires, and the ECO had judged them on the
flow's extraction. That extraction took the vias' resistance from the platform's estimate
figures, which give each via 2 ohm against the technology LEF's 20 ohm (Via1 to Via4). The
trunk net ``clknet_4_1_0_clk`` came out at 475 ohm in the flow and 839 ohm in sign-off, with the
same capacitance. The flow's extraction now sets each cut layer's resistance from the
technology LEF first, as sign-off does, so the ECO sees the wires as sign-off will.

With the vias extracted, the ECO upsized 51 clock drivers, and eleven nets stayed over its aim
behind drivers already at full size: the trunk's runs of 700 to 900 um along the strip's axis,
up to 0.184 ns. Four trials from the same placement followed, each taken to the final layout
or stopped when it could not converge:

=====  ==========================================  ===========================================
Run    Change                                      Outcome
=====  ==========================================  ===========================================
a      extraction with the LEF's via resistances   30 pin edges over 150 ps at slow in func,
                                                   worst ``clkbuf_5_0_0_clk/A`` 0.201 ns;
                                                   setup +0.072, hold +0.027 ns (flow)
b      a, and the slow nets routed on a rule of    the widened nets came out slower after
       three times the width in the ECO            extraction (up to 0.524 ns); setup -0.179,
                                                   hold -0.096 ns after the first ECO; stopped
c2     a, and the tree built at a 0.1 ns slew aim  nine nets up to 0.221 ns behind full-size
                                                   drivers after the ECO's upsizing; stopped
c3     a, and no tree wire over 500 um             18 nets up to 0.212 ns after the second
                                                   ECO; stopped
c1     a, and no tree wire over 350 um             two nets at 0.140 and 0.141 ns after the
                                                   first ECO, none after the second
=====  ==========================================  ===========================================

Run c1 is now the flow (``-distance_between_buffers 350`` in ``flow/cts.tcl``), and ``make
finish`` on commit d557ba4 rebuilt its final DEF bit for bit (md5 38ec6cea...). Its stages:

=====================  ========  ========  ====================================================
Stage                  Setup     Hold      Notes
=====================  ========  ========  ====================================================
placement              +0.312    n/a       as before
clock tree             +0.211    +0.050    insertion 2.60 to 2.79 ns, skew up to 170 ps in a
                                           region, 188 ps over the block
routed                 -0.586    +0.051    flow extraction with the LEF's vias
first ECO              +0.019    +0.051    3,086 cells new or changed, 26 clock drivers upsized
final                  +0.076    +0.071    446 cells new or changed, 7 clock drivers upsized
=====================  ========  ========  ====================================================

::

    Clock tree: axil_clk delayed by 17 buffers, mean arrival 2.811 ns against clk 2.705 ns
    Clock tree: clk       west      10086 pins, insertion 2.598 to 2.768 ns, skew 0.170 ns
    Clock tree: clk       east      14165 pins, insertion 2.618 to 2.786 ns, skew 0.169 ns
    Clock tree: clk       table      6942 pins, insertion 2.637 to 2.778 ns, skew 0.141 ns
    Clock tree: clk       control    3054 pins, insertion 2.651 to 2.756 ns, skew 0.105 ns
    Clock tree: capture flops clocked 0.024 to 0.073 ns after their SRAM

The repeaters cost the tree depth and skew. The tree stage now costs 0.101 ns of setup (0.058
ns before), just over the 0.1 ns aimed at, and the last ``axil_clk`` delay buffer put its
registers 106 ps after the mean arrival of ``clk``, where the previous tree gave 27 ps.
Every SRAM is still within 73 ps of its capture flops.

The clock-slew check on run c1's final layout, with its own parasitics (the same extraction as
sign-off's), passed in all nine sessions:

::

    Clock slew: func slow_1p08V_125C: 107796 pin edges checked, 0 without a limit, worst clkbuf_15_7_0_clk_east57932/A rise 0.141 ns against 0.150 ns
    Clock slew: func typ_1p20V_25C: 107796 pin edges checked, 0 without a limit, worst clkbuf_5_4__f__001995_/A rise 0.111 ns against 0.150 ns
    Clock slew: func fast_1p32V_m40C: 107796 pin edges checked, 0 without a limit, worst clkbuf_2_1_0_clk_table57931/A rise 0.099 ns against 0.150 ns
    clock slew: PASS

Shift and mbist gave the same figures. The check on sign-off's own parasitics runs in ``make
signoff`` after the sign-off command (see the sign-off record of this layout).
