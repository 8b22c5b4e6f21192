=============================
Clock taps of the table column
=============================

The layout of commit 2d1b86c (flow of 223744e, final DEF md5 75fd3ebc) broke the 150 ps limit
that every mode's constraints set on clock paths (``set_max_transition 0.15 -clock_path``) at
three clock buffer inputs of the table tree. Sign-off's ``electrical`` check of this machine
passed it, but a stricter reading of the same check names the misses so::

    thomsonite_rbx:electrical:slew/func/slow_1p08V_125C    3 pins over; worst clkbuf_9_25_0_clk_table60467/A 0.2161 ns
    thomsonite_rbx:electrical:slew/func/typ_1p20V_25C      2 pins over; worst clkbuf_9_25_0_clk_table60467/A 0.176 ns
    thomsonite_rbx:electrical:slew/shift/slow_1p08V_125C   3 pins over (the same pins)
    thomsonite_rbx:electrical:slew/shift/typ_1p20V_25C     2 pins over (the same pins)

with two more items of the same check, which the mbist mode's slow and typical corners give on
the same pins by ``make check-clock-slew``. This record gives the cause, the change of commit
ea470fb and the runs that judged the new layout.

Cause
=====

The tree stage of the flow of 223744e was read again from synthesis at eight threads (placement
and tree stage equal to that layout's: placement setup -0.209 ns, hold -0.657 ns, 5,486,899 um2;
tree stage setup -0.083 ns, 5,663,618 um2). A script outside the repository listed every clock
net with its driver and pins and the placement estimate of its worst edge.

* The three nets (``clknet_8_12_0``, ``clknet_11_89__f`` and ``clknet_8_10__f`` of the table tree)
  join a driver on one side of a table way to pins on the other, within the way's 784 um width.
  ``clknet_8_12_0`` runs from its driver at (2737.4, 122.8) um, below the LAN table's way 0, to
  ``clkbuf_9_25_0`` at (2889.0, 289.0) um, in the rows between ways 0 and 1.
* The clock layers are Metal3 to Metal5, and none of them runs upright over a way, so such a net
  is routed round one end of the way. The placement estimate, which takes the straight way,
  read 0.090, 0.102 and 0.104 ns on these nets, each behind an ``sg13g2_buf_16``: the drivers were
  already the largest, and the ECO rounds found no room to split the routes at the column's
  side.
* Ten nets of the table tree had pins on both sides of a way within its width.

Change
======

``flow/cts.tcl`` of commit ea470fb gives the table column's sinks several taps in place of one:
each band of rows between the ways, below the lowest way and above the highest has a tap at the
column's side nearer its sinks, and the region's rows west and east of the column a tap each. The
other regions keep one tap on the axis. The tree stage printed::

    Clock tree: tap table_band0  at 2488.9 63.7 um, 163 sinks
    Clock tree: tap table_band1  at 2488.9 327.8 um, 158 sinks
    Clock tree: tap table_band3  at 2488.9 732.2 um, 125 sinks
    Clock tree: tap table_band5  at 2488.9 1136.7 um, 54 sinks
    Clock tree: tap table_band6  at 2488.9 1394.3 um, 119 sinks
    Clock tree: tap table_east   at 3462.2 725.8 um, 325 sinks
    Clock tree: tap table_west   at 2344.1 725.8 um, 1516 sinks

Bands 2 and 4, the 4 um of rows between the ways that face away from each other, have no sinks.
On the new tree stage no net of the table trees has pins on both sides of a way within its width
(10 on the tree of one tap). The tree is about 220 ps deeper: by the tree stage's own timing
``clk`` arrives at 2.804 to 3.043 ns (mean 2.891 ns), against 2.567 to 2.791 ns (mean 2.667 ns)
with one table tap, and the ``axil_clk`` chain has 18 buffers against 16. The table region's
skew fell from 205 to 149 ps; the east region's rose from 207 to 239 ps. The tree stage written from the committed file
equals the one that the layout took (DEF md5 b5a4881a): only a comment changed after the run.

Layout of ea470fb
=================

``make finish THREADS=8``, then ``make gds views picture``, in the main work tree; the RTL is that
of 2d1b86c (``synth.v`` md5 34dce9a0 as before). The stages read, on the flow's own estimates and
extraction:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage
     - Setup (ns)
     - Hold (ns)
     - Cell area (um2)
   * - Placement
     - -0.209
     - -0.657
     - 5,486,899
   * - Clock trees
     - -0.008
     - +0.050
     - 5,673,454
   * - Global route, after its repair
     - +0.003
     - +0.051
     - 5,719,139
   * - Final
     - +0.082, TNS 0
     - +0.079
     - 5,753,114

The router left no violation (final DEF md5 0b3b66b6). The first ECO round upsized nine clock
drivers and split none; from then on two nets stayed at the aim of 135 ps on the round's
extraction with the views, ``clknet_14_9_0_clk_east60466`` at 0.136 ns and a gated net at
0.135 ns, and no table-tree net was over it.

Sign-off and project checks
===========================

``signoff run signoff/thomsonite_rbx.toml --only parasitics,electrical,slack,clocks -j 8 --out
build/signoff/slew`` on commit ea470fb's layout took 2,065 s::

    PASS  electrical   28 of 28 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        57 of 57 items passed
    PASS  clocks       33 of 33 items passed
    figures: period_ns=6.4 setup_slack_ns=0.098784 hold_slack_ns=0.078471
    SIGNOFF PARTIAL thomsonite_rbx (not signed off): 4 passed; not run: ...

``make check-clock-slew SIGNOFF_OUT=build/signoff/slew``, on those parasitics, every mode and
corner::

    Clock slew: func slow_1p08V_125C: 114398 pin edges checked, 0 without a limit, worst clkbuf_15_40__f_clk_east60466/A rise 0.139 ns against 0.150 ns
    Clock slew: func typ_1p20V_25C: ... worst clkbuf_15_40__f_clk_east60466/A rise 0.106 ns against 0.150 ns
    Clock slew: func fast_1p32V_m40C: ... worst clkbuf_15_40__f_clk_east60466/A rise 0.085 ns against 0.150 ns
    (shift and mbist: the same figures at the same pin)
    clock slew: PASS

The worst clock pin is now in the east buffer block, 11 ps inside the limit at the slow corner;
the three table-tree pins are no longer among the worst. The flow's own parasitics of the final
stage read 0.136, 0.102 and 0.082 ns there (``make check-clock-slew-flow``).

``make check-floorplan`` on the placement, which is that of 2d1b86c's layout, passes every item:
utilization 62.5%, port registers with ``axil_wdata[8]`` at 151 um listed, reset stages with 5
listed groups. ``make views`` wrote the nine constraint files, each read back alone within 0.0 ps
of the block's own port slacks, and the three timing models; the committed views and picture are
these.

Whole sign-off run
==================

``signoff run signoff/thomsonite_rbx.toml --record -j 8`` then ran alone on commit 6be7066 with
this layout, from 17:20 to 19:56 (about 2 h 36 min), and wrote ``runs/signoff.csv``::

    PASS  lock, rebuilt 13/13, design 14/14, size, structure 7/7, antenna, placement, grid 7/7
    PASS  equiv 6/6, drc 3/3, lvs 11/11, bench 17/17, coverage 3/3, macros 11/11, crossings 10/10
    PASS  parasitics, electrical 28/28, corners 15/15, slack 57/57, gatesim 24/24, exceptions
    PASS  constrained 26/26, clocks 33/33, sdc 34/34, power 5/5, ir 2/2, rtl 7/7, routing 6/6, goals
    ERROR faults       5 of 7 items passed
    OPEN  mutants      1 of 2 items passed
    SIGNOFF FAIL thomsonite_rbx (not signed off): 29 passed; failed: faults; open: mutants

Its figures: setup +0.0988 ns, hold +0.0785 ns, 330.48 mW in the workload's line-rate window,
128,988 synthesized cells, 15.18 m of wire. ``faults`` failed on two items,
``clock_buffer_weakened`` and ``grid_current_tripled``, because their runs without the fault
failed: ``make check-clock-slew`` found no parasitics at ``build/faults/signoff/parasitics`` and
``make check-em`` no current file at ``build/faults/signoff/ir``. Those are the results that the
run of ``parasitics`` and ``ir`` into ``build/signoff/fault_inputs`` and
``tests/faults/keep_signoff_results.sh`` keep for the planted faults, which ``make signoff`` runs
first; they were not made for this layout. The planted faults of both checks were therefore not
judged on it, and the run is a failure until they are.

Not run
=======

On this layout the check of current density and the tap currents, ``make gate-runs``,
``make check-scan``, ``make check-reset``, the run that keeps the faults' inputs, the release
run, ``make signoff`` and the landing checks from a clean clone were not run.
