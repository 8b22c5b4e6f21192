Whole sign-off with every DRC rule set
======================================

``make signoff`` ran in one go in a fresh clone of commit 77136e6, with an empty HOME and no build
folder, and this time the sign-off command ran to its end. The flow rebuilt synthesis to GDS, the
views and the picture in 5 minutes, and the final DEF came out bit for bit as in the builds of
commits fc2d034 and 2d56afc. The whole call took 2 h 50 min, and its largest process held
16.6 GB. The clone lay beside the locked limits, so the lock check compared them.

Every check of the sign-off command passed except ``record``, which failed because the project
had no ``runs/signoff.csv`` of recorded figures yet, so the verdict was ``SIGNOFF FAIL``:

::

    PASS  drc          3 of 3 items passed, 9546 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked
    PASS  goals        2 of 2 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for thomsonite_rbx: run once with --record, and commit it
    figures: bench_line_rate_pct=100 bench_window_start_ns=4598.4 bench_window_end_ns=19958 bench_cycles=4161 bench_passthrough_cycles=10 synth_cells=1.2089e+05 die_area_um2=7.9514e+06 core_area_um2=7.8393e+06 cell_area_um2=3.4174e+06 wire_length_um=1.3375e+07 power_mw=211.58 period_ns=6.4 setup_slack_ns=0.032716 hold_slack_ns=0.062596 timed_endpoints=2.2378e+05 exceptions=12 excepted_endpoints=178 max_delays_ns=6.4
    SIGNOFF FAIL thomsonite_rbx (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The DRC rule sets all finished with no marker. The kit's maximal set, which had not finished in
any earlier run, ran on one core for 2 h 28 min, and was the last part of the run to end:

==============================  ==========  ========
Rule set                        Ran for     Markers
==============================  ==========  ========
extra set 1                     11 min      0
back-end deck                   17 min      0
extra set 2                     37 min      0
wells                           8 min       0
front-end deck (tiled)          14 min      0
extra set 5                     19 min      0
extra set 4                     52 min      0
latch-up set (extra set 3)      35 min      0
maximal set (extra set 0)       2 h 28 min  0
==============================  ==========  ========

The kit's density rules were not run, since the block carries no metal fill (the ``[decks]``
density setting is off), and the two SRAM macros are the kit's black boxes.

The other 28 checks gave the figures of the third run: setup +0.033 ns (func and mbist, slow),
hold +0.063 ns (fast), 57 of 57 slack items, 212 mW, drop within limits, LVS 11 of 11, mutants
26 of 30 and 15 of 20, rtl 7 of 7, gatesim 24 of 24. The project's checks in the same call
passed: floorplan (outline 4.000:1, utilization 62.0%, halos, macros, capture flops, pin sides,
layers, 16 chains, scan-enable tree), scan shift, four-state reset on RTL and netlist, grid
current density (rails 84.7% of the limit at most) and clock slew (no clock-path limit set).

The clock tree of this build reports for ``clk``::

    [INFO CTS-0901]  Latency 1876.5 - 2178.8 ps, skew 302.3 ps, largest slew at a register 119.3 ps, wire 1179428 um

so the register skew is 302 ps against the 300 ps that the tree builder was given.

Whole run that recorded the figures
-----------------------------------

``signoff run signoff/thomsonite_rbx.toml -j 8 --record`` then ran on commit 6fa8334, in the
working tree beside the locked limits, on a build whose synthesized netlist and final DEF are
bit for bit those above (placement rebuilt after the port-buffer script's change, with the same
DEF). The bench is that of commit 5962c46, which adds the reopening check to the ``mbist`` run
and the write-order check to the ``duplicates`` run. The run wrote its figures to
``runs/signoff.csv``, which later runs' ``record`` check holds them to, and ended in 2 h 33 min::

    PASS  drc          3 of 3 items passed, 9199 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS thomsonite_rbx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check gave the figures of the run above (setup +0.033 ns, hold +0.063 ns, 212 mW, the
same 18 recorded figures). The mutant check caught 26 of 30 and 17 of 20 with the new bench, and
all DRC rule sets were again clean, the maximal set last. The run's largest memory use left
4.4 GB of the machine's 47 GB free while the router's checker, LVS and four DRC sets ran side by
side, so a whole run must have the machine to itself.
