Two-way layout from clock tree to GDS
=====================================

These two runs took the placement of the full RTL with two table ways (20 SRAMs, placement
run rtl_place_7, +0.159 ns with ideal clocks, 66% utilization) to GDS and the hand-off views.
They differ only in the ECO: the first repaired setup to zero on the extracted layout, the
second 50 ps past it. Timing is read as in the first layout's record.

Clock tree
----------

The core clock's tree has 32,983 sinks in 16 to 22 levels, with 118.5 ps of edge at the
worst register at the slow corner:

::

    [INFO CTS-0901]  Latency 2062.8 - 2423.1 ps, skew 360.3 ps, largest slew at a register 118.5 ps, wire 1122453 um

As in the first layout, the skew serves the SRAM reads. Every SRAM is clocked 150 to 300 ps
before its capture flops. The stage met setup with 32 ps to spare after 1,707 hold cells.

Routing
-------

Global routing had no overflow (7,025 gcell edges over their adjusted capacity, all within
their tracks), but hold fell below zero on the global routes, and the incremental repair
there added 4,184 hold cells. Detailed routing took 68 s and left the signal nets clean.
The grid's TopVia1 markers grew with the die, to 6,101 (6,093 cut spacing, 8 cut shorts),
for the cause given in the first layout's record.

ECO
---

Extracted, the routed layout missed setup by 376 ps. In the first run the ECO's repair left
every endpoint at +5 ps or better by its own timing, which counts the rerouted nets by
estimate. Extraction then showed one table path at -10 ps:

::

    Startpoint: u_ddt_ring.rd2_slot[0]$_DFF_P_
    Endpoint: u_ddt_ring.slot_state[3][0]$_DFFE_PN0P_
                                    -0.010   slack (VIOLATED)

That path runs through 25 gates, well over the RTL's aim of 12 to 15. The second run's
ECO aims setup 50 ps past zero, and its final layout meets setup with 43 ps to spare.

=============  =========  ========  =========  ========  =======  ============
Stage          WNS (ns)   TNS (ns)  hold (ns)  overflow  DRC      area (um2)
=============  =========  ========  =========  ========  =======  ============
placement      +0.159     0.000     -0.637                        5,052,702
clock tree     +0.032     0.000     +0.050                        5,177,449
global route   -0.334     -1.468    +0.034     0                  5,218,252
detail route   -0.376               +0.022     0         6,101
final, run 1   -0.010     -0.010    +0.099     0         6,101    5,223,221
final, run 2   +0.043     0.000     +0.099     0         6,101    5,223,243
=============  =========  ========  =========  ========  =======  ============

Sign-off on the second run
--------------------------

``signoff run --only slack,electrical,clocks`` on the final layout passed all 57 slack items
in the three modes at every corner, and all 33 clock items. Its own extraction read setup
26 ps better than the flow's final timing:

==================  ==========  ==========
Figure              Flow        Sign-off
==================  ==========  ==========
setup slack (ns)    +0.043      +0.069
hold slack (ns)     +0.099      +0.077
clock skew (ns)                 0.370
port skew (ns)                  0.131
clock slew (ps)     152 (slow)  85.6 (typical)
==================  ==========  ==========

Electrical failed one item, outside the layout stages: scan_in[15] reaches its first flop
with no port buffer, since the chains are stitched after the ports are buffered.

``--only routing,antenna,placement,grid,macros`` then passed all five checks. Sign-off's
router checker does not count the grid's TopVia1 markers, but the kit's KLayout deck does.
On a 40 um clip around one TopMetal1 strap it reported the cut spacing rule at the crossing
where the rails' stack meets the Metal5 strap's array, 0.31 um apart:

::

    TV1.b  edge-pair: (58.77,33.5;59.19,33.5)|(59.19,33.81;58.77,33.81)

so the drc check will fail on the whole layout until the grid is mended.

What failed or went unchecked
-----------------------------

- The grid's TopVia1 spacing, as in the first layout.
- The false capacitance misses on the table SRAMs' read data (256 here).
- The hold repair on global routes added 4,184 cells, and the final layout keeps 99 ps of
  hold where sign-off needs none. Whether a smaller margin there would serve was not tried.
- The sign-off command's drc, lvs, power and ir checks were not run.
