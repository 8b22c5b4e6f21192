Sign-off from a clean checkout
==============================

``make signoff`` ran in a fresh clone of commit 2d56afc, with an empty HOME and no build folder.
It rebuilt every stage from synthesis to GDS, the three corners' timing views, the LEF with the
tap pins, the netlist, parasitics and constraints, and the layout picture, then ran the sign-off
command and the project's own checks. The layout came out bit for bit as in the main build of
commit fc2d034 (same synthesized netlist and final DEF), since the flow runs at a pinned eight
threads. The build took 14 minutes.

The sign-off command in that call was killed by the kernel for lack of memory after 16 minutes,
with the checks below already reported. At its default job count it ran the kit's DRC rule sets,
LVS extraction and the drop analysis side by side, and with its own 14.6 GB these outgrew the
machine's 47 GB. The project's checks then ran to the end and passed. A second attempt on the
same build was killed the same way, since a DRC process of the first had outlived it. The
Makefile now passes ``-j 8`` (``SIGNOFF_JOBS``) to the sign-off command, and the whole run was
started a third time on the same build with that setting (see the last section).

Sign-off checks reported in ``make signoff``
--------------------------------------------

===========  ======  ===================================================================
Check        Result  Figures and notes
===========  ======  ===================================================================
lock         N/A     the clone has no copy of the locked limits beside it to compare
design       PASS
size         PASS    120,909 synthesized cells
placement    PASS
structure    PASS    4 constant outputs and 13 unread inputs, all listed
antenna      PASS
bench        PASS    17 items, line_rate_pct 100, passthrough_cycles 10
grid         PASS
equiv        PASS
crossings    PASS    9 of 9
coverage     PASS    3 of 3
macros       PASS
parasitics   PASS
electrical   PASS    28 of 28
slack        PASS    57 of 57; setup +0.033 ns (func and mbist, slow), hold +0.063 ns (fast)
corners      PASS
gatesim      PASS    24 of 24, synthesized and final netlists
power        PASS    212 mW at the typical corner on the workload run
mutants      PASS    26 of 30 and 15 of 20
===========  ======  ===================================================================

The drop analysis had written its files before the run was killed: 0.40% on VDD and 0.32% on
VSS at 212 mW, against the 1.6% limit.

Project checks in ``make signoff``
----------------------------------

::

    outline        PASS  die 5639.52 x 1409.94 um, 7951385 um2, 4.000:1 against 4:1 (settings 4:1), height +0.06 um off width / 4
    utilization    PASS  62.0% of 5212353 um2 left by 20 macros and halos, target 62% +-2 (settings 62%)
    chains         PASS  16 chains of 2432 2433 2432 2433 2432 2433 2432 2433 2432 2433 2432 2433 2432 2433 92 97 flops, 34244 scan flops, clk chains within 0.0%
    SCAN SHIFT PASS
    reset: rtl PASS
    reset: netlist PASS
    EM: VSS Metal1    rail       418887 rows  worst  0.593 of  0.700 mA/um   84.7%  0 over
    EM: PASS
    clock slew: constraints/*.sdc set no set_max_transition -clock_path, so there is no clock-path slew limit to measure

The floorplan check passed all its items (halos, macros, capture flops, pin sides and order,
layers, scan enable tree). ``make equiv`` on the same layout, run apart, proved the final netlist
equal to the synthesized one and that equal to the RTL in 32 s.

Whole run on the same build, with eight jobs
--------------------------------------------

``signoff run signoff/thomsonite_rbx.toml -j 8`` on the clean build reported every check but DRC
in 52 minutes, all PASS, in at most 40 GB:

===========  ======  ===================================================================
Check        Result  Figures and notes
===========  ======  ===================================================================
lock         N/A     no locked limits beside the clone
design       PASS    14 of 14
size         PASS
structure    PASS    7 of 7
equiv        PASS    6 of 6, scan_en held at 0
bench        PASS    17 of 17
placement    PASS
antenna      PASS
crossings    PASS    9 of 9
coverage     PASS    3 of 3
grid         PASS    7 of 7
parasitics   PASS
electrical   PASS    28 of 28
corners      PASS    15 of 15
slack        PASS    57 of 57
power        PASS    5 of 5
macros       PASS    11 of 11
exceptions   PASS
constrained  PASS    26 of 26
clocks       PASS    33 of 33
sdc          PASS    34 of 34
ir           PASS    2 of 2
gatesim      PASS    24 of 24
lvs          PASS    11 of 11
routing      PASS    6 of 6
mutants      PASS    26 of 30 and 15 of 20
rtl          PASS    7 of 7, with the ``[[retimed]]`` entries; 2,026 of 100,858 points on random cycles
drc          open    front-end deck, maximal set and latch-up set unfinished when stopped
===========  ======  ===================================================================

By then the kit's back-end and well rules and extra rule sets 1, 2, 4 and 5 had each written a
marker database with no item. The front-end deck (tiled) had run 10 minutes, the latch-up set 6
and the maximal set 49. The run was stopped after 67 minutes so that the work could land within the session, with the DRC
part unfinished, so it did not give a verdict and is no sign-off. The kit's maximal rule set is
what keeps a whole run from ending here; on this 7.95 mm2 die it has not finished in any run.
