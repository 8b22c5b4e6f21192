Release sign-off of the layout of commit d557ba4
================================================

Three runs of the sign-off command judged the final layout of commit d557ba4, whose clock tree
is buffered every 350 um and whose flow extracts the vias with the technology LEF's resistances
(see the layout record, section Clock-path slew closed). All ran in one clean clone, with
``build/`` a link to an empty folder at the start.

``make signoff`` from the clean checkout
----------------------------------------

``make signoff SIGNOFF_FLAGS="--release --record" THREADS=8`` ran on a fresh clone of commit
1cde081 from 12:57. It built every stage from synthesis to the final layout in 13 minutes, and
the final DEF equals the one of the main build bit for bit (md5 38ec6cea...). The views came
out equal to the committed ones. The run of the parasitics and drop items that the planted
faults read passed (``parasitics`` 513 s, ``ir`` 1,187 s, drop 0.34%, 4.13 mV). The sign-off
step then stopped at once:

::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The project's checks that followed passed where they had their inputs: floorplan, scan shift
(16 chains), four-state reset, metal density and the testbench runs on the final netlist. The
current-density and clock-slew checks failed, as they must, on the missing sign-off folder
(``no current file``, ``no parasitics``). The make target's flags now take ``--release`` alone,
and the record comes from a run of its own, as below.

Record
------

``signoff run signoff/thomsonite_rbx.toml --record --only
placement,slack,power,routing,constrained,exceptions,size -j 8`` in the same checkout renewed
the figures that the layout moves. All seven checks passed, and ``runs/signoff.csv`` was
committed as 9757c31:

=====================  ===========  ===========
Figure                 853ba1c      d557ba4
=====================  ===========  ===========
setup_slack_ns         0.056534     0.121894
hold_slack_ns          0.063627     0.071559
power_mw               221.688      222.687
cell_area_um2          3.48545e+06  3.49398e+06
wire_length_um         1.39805e+07  1.40093e+07
=====================  ===========  ===========

The figures of the bench, the outline and synthesis did not change.

Release run
-----------

The checkout moved to commit 9757c31, which adds only the record and documents, and
``signoff run signoff/thomsonite_rbx.toml --release -j 8`` ran from 14:03 to 15:00 (3,411 s)
on the same build. It ended ``SIGNOFF PASS`` with 32 checks passed, ``release`` true in its
report and nothing pending (``signoff/pending`` is empty):

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 3 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  size         2 of 2 items passed, 28 s
    PASS  structure    7 of 7 items passed, 98 s
    PASS  placement    3 of 3 items passed, 296 s
    PASS  equiv        6 of 6 items passed, 299 s
    PASS  grid         7 of 7 items passed, 372 s
    PASS  bench        17 of 17 items passed, 406 s
    PASS  antenna      1 of 1 items passed, 429 s
    PASS  crossings    9 of 9 items passed, 796 s
    PASS  coverage     3 of 3 items passed, 948 s
    PASS  parasitics   3 of 3 items passed, 1820 s
    PASS  electrical   28 of 28 items passed, 1821 s
    PASS  power        5 of 5 items passed, 1827 s
    PASS  corners      15 of 15 items passed, 1836 s
    PASS  slack        57 of 57 items passed, 1838 s
    PASS  macros       11 of 11 items passed, 1856 s
    PASS  lvs          11 of 11 items passed, 1860 s
    PASS  gatesim      24 of 24 items passed, 2158 s
    PASS  ir           2 of 2 items passed, 2311 s
    PASS  drc          3 of 3 items passed, 2380 s
    PASS  exceptions   3 of 3 items passed, 2478 s
    PASS  constrained  26 of 26 items passed, 2480 s
    PASS  clocks       33 of 33 items passed, 2480 s
    PASS  sdc          34 of 34 items passed, 2481 s
    PASS  mutants      2 of 2 items passed, 2858 s
    PASS  routing      6 of 6 items passed, 2963 s
    PASS  rtl          7 of 7 items passed, 3038 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       5 of 5 items passed, 352 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS thomsonite_rbx: 32 passed; not applicable: frozen, levels

At a release of over 10,000 cells sign-off runs the kit's main DRC deck and leaves out its extra
rule sets (``note: the kit's extra rules were not run``). Mutants: 26 of 30 (86.7%) and 17 of 20
(85%) with the seven survivors argued in the mutant record. Coverage: 99.0% of lines and 97.0%
of branches. The rebuilt check found the committed LEF, three timing models and three SDCs equal
to the ones built from this layout, and the record check found every figure within 2% of
``runs/signoff.csv``.

Setup and hold by mode and corner, from the report's figures (ns):

=====  ===========  ===========  ===========
Mode   Slow setup   Slow hold    Fast hold
=====  ===========  ===========  ===========
func   +0.1219      +0.2633      +0.0716
mbist  +0.1219      +0.2633      +0.0716
shift  +5.6627      +0.2633      +0.0716
=====  ===========  ===========  ===========

Power 222.7 mW at the typical corner over the workload run (clock 50.4 mW, macros 38.5 mW,
leakage 0.05 mW), drop 0.34% (4.13 mV), router violations 0, 1,454,347 vias and 14.0 m of wire
with none on TopMetal1 or TopMetal2.

Project checks after the release run
------------------------------------

``make -k check-floorplan checks`` then ran in the same checkout on the release run's folder,
from 15:00 to 15:20, and passed every target:

========================  ======  ==================================================================
Check                     Result  Figures
========================  ======  ==================================================================
``check-floorplan``       PASS    all passed (62.6%, 4.000:1, pins, macros, keep-outs, chains)
``check-scan``            PASS    16 chains, 2,443 or 2,444 cycles each for chains 0 to 13, 92 and
                                  101 for chains 14 and 15, every bit out as shifted in
``check-reset``           PASS    RTL and final netlist, release order as specified
``check-em``              PASS    judged rows at most 78.4% of the 0.700 mA/um bar (VDD Metal1
                                  rails); cell-pin rows not judged, worst 0.735 mA/um on VSS
``check-clock-slew``      PASS    on sign-off's parasitics, every mode: worst 0.141 ns at slow,
                                  0.111 ns typical, 0.100 ns fast
``density``               report  Metal1 30.8%, Metal2 17.4%, Metal3 25.0%, Metal4 17.3%, Metal5
                                  33.9%, TopMetal1 5.9%, TopMetal2 0% of the die
``gate-runs``             PASS    ten runs pass, ``resets`` and ``axil_reset`` fail as listed
========================  ======  ==================================================================

``make signoff`` as one piece
-----------------------------

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` then ran on a fresh clone of commit 9a1281d,
with ``build/`` a link to an empty folder, from 15:46 to 17:31. It built every stage in
10 minutes, with the final DEF again equal to the main build's (md5 38ec6cea...), ran the
parasitics and drop items for the planted faults, then the release run (3 of 3 DRC items,
SIGNOFF PASS, 32 checks passed, 53 minutes), then the project's checks, and the target ended
with status 0:

::

    SIGNOFF PASS thomsonite_rbx: 32 passed; not applicable: frozen, levels
    Floorplan check: all passed
    scan: PASS
    reset: PASS (rtl netlist)
    EM: PASS
    clock slew: PASS
    gate: PASS

Its figures equal the README's: setup +0.122 ns, hold +0.072 ns, power 222.7 mW, drop 0.34%,
clock-path slew 0.141, 0.111 and 0.100 ns, and the record check found every figure within 2%
of ``runs/signoff.csv``.

Not run on this layout
----------------------

The release leaves out the kit's extra DRC rule sets, and no whole run with them was made on this
layout. The earlier layout of commit 853ba1c, with the same floorplan, grid and placement, passed
every set in the whole run on commit 90ec151. A run of the ``drc`` check alone with the extra
sets (``--only drc -j 2``) started on this layout at 14:45 beside the release run. At two jobs
it ran every extra set in one process, about 5 hours on one core by the earlier run's times, so
it was stopped at 15:25 with only the main deck's front and wells sets done, to leave the machine
to the landing checks.
