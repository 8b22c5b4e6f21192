Whole sign-off at three table ways
==================================

The whole sign-off command ran with ``--record`` and eight jobs on commit 90ec151, in a separate
checkout beside the locked limits, on the layout of commit 853ba1c (the same final DEF, checked
by its digest, as the landing checks of commit 0919100 rebuilt). Before it, a run of the
parasitics and drop items on the same layout filled ``build/faults/signoff`` for the planted
faults, as ``make signoff`` now does. The run started at 07:50 and ended at 10:43 with ``SIGNOFF PASS``: 30 checks passed, among them the kit's DRC deck with every extra rule set (10,002 s), LVS, the five planted faults and the goals.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 29 s
    PASS  structure    7 of 7 items passed, 88 s
    PASS  equiv        6 of 6 items passed, 310 s
    PASS  bench        17 of 17 items passed, 332 s
    PASS  placement    3 of 3 items passed, 354 s
    PASS  crossings    9 of 9 items passed, 430 s
    PASS  grid         7 of 7 items passed, 432 s
    PASS  coverage     3 of 3 items passed, 438 s
    PASS  antenna      1 of 1 items passed, 453 s
    PASS  parasitics   3 of 3 items passed, 1546 s
    PASS  electrical   28 of 28 items passed, 1546 s
    PASS  corners      15 of 15 items passed, 1548 s
    PASS  slack        57 of 57 items passed, 1550 s
    PASS  power        5 of 5 items passed, 1612 s
    PASS  macros       11 of 11 items passed, 1652 s
    PASS  lvs          11 of 11 items passed, 1690 s
    PASS  exceptions   3 of 3 items passed, 2333 s
    PASS  clocks       33 of 33 items passed, 2334 s
    PASS  constrained  26 of 26 items passed, 2335 s
    PASS  sdc          34 of 34 items passed, 2335 s
    PASS  ir           2 of 2 items passed, 2636 s
    PASS  gatesim      24 of 24 items passed, 2761 s
    PASS  routing      6 of 6 items passed, 3028 s
    PASS  mutants      2 of 2 items passed, 3556 s
    PASS  rtl          7 of 7 items passed, 3842 s
    PASS  drc          3 of 3 items passed, 10002 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       5 of 5 items passed, 357 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS thomsonite_rbx: 30 passed; not applicable: frozen, rebuilt, levels, record

Figures recorded in ``runs/signoff.csv``:

::

    bench_cycles = 4169
    bench_line_rate_pct = 100
    bench_passthrough_cycles = 10
    bench_window_end_ns = 20016
    bench_window_start_ns = 4656
    cell_area_um2 = 3.48545e+06
    core_area_um2 = 8.13882e+06
    die_area_um2 = 8.25298e+06
    excepted_endpoints = 190
    exceptions = 12
    hold_slack_ns = 0.063627
    max_delays_ns = 6.4
    period_ns = 6.4
    power_mw = 221.688
    setup_slack_ns = 0.056534
    synth_cells = 120872
    timed_endpoints = 225227
    wire_length_um = 1.39805e+07

Setup and hold by mode and corner, from the slack check's reports (ns):

=====  ===========  ===========  ===========
Mode   Slow setup   Slow hold    Fast hold
=====  ===========  ===========  ===========
func   +0.0565      +0.8118      +0.2882
mbist  +0.0565      +0.8118      +0.2882
shift  +5.6379      +0.2492      +0.0636
=====  ===========  ===========  ===========

Drop at the workload: 0.34% on VDD and 0.35% on VSS, with 221.7 mW at the typical corner.

Not covered by this run: the project's own checks. Of these, the floorplan, current-density,
scan and reset checks pass on this layout, and the clock-path slew check fails at the slow
corner (runs/three_way_layout.rst).
