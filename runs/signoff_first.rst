First whole sign-off run
========================

This was the first run of ``signoff run signoff/thomsonite_rbx.toml`` with every check, in
the three modes (func, shift, mbist) at the slow, typical and fast corners. It judged the
layout of commit fccbd1b (record ``grid_fix_layout.rst``: RTL of commit 9291cb4, two table
ways, die 5639.52 x 1409.94 um), with the bench and the configuration as they stood at commit
b0fcfea plus the bench's SRAM fault models, which landed in the following commits. It ran on 8
cores beside other work and used up to about 13 GB in its own process.

Results
-------

===========  ======  ===================================================================
Check        Result  Figures and notes
===========  ======  ===================================================================
lock         PASS
design       PASS
size         PASS    120,909 synthesized cells against a ceiling of 300,000
structure    FAIL    constant AXI response codes and 13 unread AXI address and data bits
bench        PASS    17 items; line_rate_pct 100, passthrough_cycles 10
equiv        PASS    compared with scan_en at 0; scan outputs not compared
placement    PASS
crossings    PASS    9 of 9
antenna      PASS
grid         PASS
coverage     PASS    lines 98.9%, branches 96.9%
electrical   PASS    28 of 28
parasitics   PASS
corners      PASS    IHP's extraction rules are nominal only; max and min RC are scaled
slack        PASS    57 of 57; setup +0.075 ns (func and mbist, slow), hold +0.074 ns (fast)
macros       PASS
power        PASS    209 mW at the typical corner on the workload run
lvs          PASS    11 of 11
ir           PASS    worst drop 0.53% (VSS) and 0.52% (VDD) against 1.6%
gatesim      PASS    24 of 24, synthesized and final netlists
exceptions   PASS
constrained  PASS
clocks       PASS    33 of 33
sdc          PASS    34 of 34
routing      PASS    6 of 6, no router marker
drc          OPEN    the kit's main deck found nothing; five of its six extra rule sets did not finish
rtl          OPEN    did not finish
mutants      OPEN    did not finish here; ``mutants.rst`` gives 25 of 30 on the same RTL
===========  ======  ===================================================================

The slack figures are the worst over the modes' reports; setup binds at the LAN table's way
choice, as in the layout record, and hold at the fast corner. The power figure is the sum of
the instances in the power check's report, which is about 77% of the plan's estimate of 270 mW,
so the drop and the strap widths derived from that estimate have margin.

Causes and fixes
----------------

The structure check's misses are intended. The register map answers every access with OKAY,
ignores the byte offset of the address and has no field above bit 23, so the response codes
are constant and those inputs reach nothing. They are now listed under ``[[allow]]`` in the
sign-off configuration, each with its reason.

The project's own current-density check ran on this run's drop analysis (``checks.rst``). Metal1
rails near the centre tap and the west end carry up to 0.979 mA/um at 1.25 times the workload's
current, against the 0.70 mA/um allowed (70% of the LEF limit). Every other grid layer passes.
The miss is listed in ``signoff/pending``; closing it needs the grid near the taps to share
current over more rails, which was not tried.

What was not run or not finished
--------------------------------

- The run was stopped after 55 minutes to free the machine for the landing checks. By then the
  kit's main DRC deck had finished clean, but five of its six extra rule sets, the ``rtl`` check
  and the mutant check had not, so their verdicts are open, not passed.
- The ``record`` check has no ``runs/signoff.csv`` to compare with yet.
