Release 1.1: the three sign-off misses
======================================

The release 1.1 layout of commit edf717c missed sign-off in three places (see the release 1.1
sign-off record): setup by 21 ps on the ring B receive path into
``u_ingress_ring_b.lookups_open``, a 1.711 ns edge on the east reset stage's scan_mode select
(limit 1.5 ns) and a 232.6 ps edge at the typical corner on one crossbar register's clock pin
(limit 150 ps). This record follows the flow changes that mend them, run by run. Every run
below is ``make finish THREADS=8`` from the routed layout of the same placement, which the
changes do not touch; the figures named "slow alone" come from a session that reads the slow
corner's views, the final SPEF and then the func constraints, as sign-off reads a corner.

Causes found
------------

* **scan_mode.** Every mode's constraints hold scan_mode by case analysis, and the repair passes
  over nets whose value is constant. Sign-off judges their edges all the same. With the case
  analysis lifted, the flow's own timing read the select at 1.69 ns.
* **The clock pin.** The register ``u_read_xbar.u_lan_a_from_ring_b.g_word[1].entry[19]`` lies
  208 um from its leaf inverter, already the largest; the upsizing saw no stronger driver.
* **The setup path.** Its two repeated wires of about 1 mm each stay. The registers at its end
  come before the mean clock arrival, and the paths they launch keep about 1 ns.
* **The timing rounds read other parasitics than the final stage.** The stage extraction ran in a
  session without the cells' views, and gave the same routed wires other distributed networks
  (the slow SPEF of one stage 345 MB against 367 MB from the final stage): the tree net
  ``clknet_13_42__f_clk_table60883`` read 156 ps at its far pin in the rounds and 212 ps in the
  final stage, and two register paths (one launched behind that net) read 0.12 and 0.13 ns over
  in a round's reading and 10 and 29 ps short in the final stage's. Part of the difference that earlier records put down to the
  reference register's pick may come from here; it was not measured apart.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Run
     - Change
     - Outcome
   * - A
     - The clock upsizing moved ahead of the repairs; the scan_mode nets repaired at the margin of
       the rest (50%), which on the first layout changed 136 nets (189 buffers); one routing call
     - The first round's routing left 60 violations (shorts) between the facing pin edges of the ring table's ways 0 and 1
       (x 2,460 to 2,600 um, y 1,060 and 1,180 um); extraction refused the layout (RCX-0577)
   * - B
     - As A, the scan_mode nets repaired to 10% inside their limits; a routing call that leaves
       violations followed by another, up to three
     - 87, 64 and 54 violations after three calls; refused
   * - C
     - The clock upsizing after the repairs again, as in release 1.1
     - Routed clean, but a tree net over the aim was split in every round: four buffers in a chain
       put 0.7 ns before ``clkbuf_leaf_313_clk_table60883``, and setup missed by 0.106 ns on the
       paths its registers launch
   * - D
     - Only registers are split off a clock net; the last round delays port registers with up to
       400 ps of setup to spare in its reading instead of 250
     - First round clean after three calls (68, 1, 0). Slow alone: setup -0.006 ns
       (``u_read_xbar.u_ring_b_from_lan_b.word_credit``), hold +0.069 ns at fast; clock pins at
       typical 138 ps at most; the scan_mode select 0.03 ns; the lookup compare over
   * - E
     - A plain round after the last (``5_8_eco``)
     - Slow alone -0.010 ns; the round read +0.08 ns and changed 6 cells
   * - F
     - The extra round as the last one, scan held
     - Slow alone -0.029 ns; the round read +0.08 ns again, which led to the extraction above
   * - G
     - Stage extraction reads the cells' views first, as the final stage does
     - The rounds read -0.31 and -0.38 ns at their start, and the first inserted 2,091 hold
       buffers (1,104 in D); the second round's routing left 56, 38, 27 and 9 violations after four
       calls and some after the fifth; refused
   * - H
     - As G, with one site of padding beside each cell that a round places or resizes, and up to
       eight routing calls
     - Every round routed clean (2, 6, 5, 2 and 1 calls); the first round took 15 minutes and
       the second 35. The rounds inserted 2,091, 266, 150, 55 and 26 hold buffers, and the
       round with scan held delayed the clocks of 32 port registers. Final flow timing -0.158
       ns (``u_buffer_ring_a.g_sram[2]``'s read capture to
       ``u_buffer_ring_a.u_collar.fail[2]``), total -0.539 ns; final DEF md5 768b6b1e...
   * - H'
     - As G, without the padding; after a call that leaves violations the wires of the nets they
       name are taken off before the next
     - First round clean in 2 calls (75, 0), second in 4 (120, 55, 62, 0); stopped in the third
       once H's outcome was known
   * - I
     - D's flow again, with up to eight routing calls; no round needed more than three
     - The final stage reads D's figures (setup -0.006 ns, hold +0.068 ns, 5,604,705 um2 of
       cells); final DEF md5 d3137238... (D's was not taken). Sign-off's verdict is below

With the views loaded, extraction made the rounds repair far more, and the layout read 0.158 ns
short where D's read 6 ps short, both in the final stage's own extraction. Which of the two
extractions is nearer sign-off's was not measured: on the first release 1.1 layout, sign-off
read the ring B path 21 ps short, the final stage's extraction 29 ps and the rounds' over. The
flow keeps the rounds' extraction; the difference stands open in the design review (R41).

Sign-off on the layout of run I
-------------------------------

``signoff run signoff/thomsonite_rbx.toml --only placement,macros,grid,routing,antenna,slack,
clocks,electrical,sdc,constrained,exceptions,structure,crossings -j 10`` (the landing checks'
list), on the layout of run I with the pending list of the first layout still in place, about 35
minutes, ended ``SIGNOFF FAIL`` with 10 checks passed:

::

    PASS  placement    3 of 3 items passed
    PASS  structure    7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  antenna      1 of 1 items passed
    PASS  macros       11 of 11 items passed
    PASS  crossings    9 of 9 items passed
    FAIL  electrical   28 of 31 items passed
            fail pending/slew/func/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
    FAIL  slack        57 of 59 items passed
            fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  26 of 26 items passed
    FAIL  clocks       33 of 36 items passed
            fail pending/slew/func/typ_1p20V_25C: nothing fails under the pending row ...: remove the row
    PASS  sdc          34 of 34 items passed
    PASS  routing      6 of 6 items passed

Every item failed only because its pending row named a miss that is gone (two slack rows, three
electrical rows and three clocks rows, in each mode that they listed), so the rows were removed
and ``signoff/pending`` is empty. The slack check's reports give setup +0.0096 ns at slow (func
and mbist; shift +5.638 ns) and hold +0.0673 ns at fast. A DRC run of every rule set (``--only
drc -j 4``) on this layout's GDS was started beside it and stopped after about ten minutes, with
no verdict, to give the landing checks from a clean clone the machine.

Not run on this layout: the whole run with ``--record``, the release run, the power, drop and
grid current runs, LVS and the project's gate-level, clock-slew and density checks.
