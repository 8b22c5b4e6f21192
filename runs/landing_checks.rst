Landing checks from a clean clone
=================================

``bash .ci/run`` ran on a fresh clone of commit 1e46d05 with an empty HOME, as the landing does,
beside no other heavy job. It ended ``15 passed, 0 failed`` in 43 minutes.

==================  ========  ==========================================================
Check               Time (s)  Result
==================  ========  ==========================================================
unit-buffer         86        pass, with the deliberate failures it requires
unit-control        15        pass
unit-ddt            64        pass
unit-egress         20        pass
unit-ingress        22        pass
flow                326       synthesis to the final routed layout
floorplan-check     20        pass
signoff-early       157       PARTIAL, nothing failed
signoff-layout      1386      13 checks pass; setup +0.075 ns, hold +0.074 ns
equivalence         35        the final netlist equals the RTL
scan-shift          225       16 chains
reset-four-state    11        RTL and final netlist
signoff-function    (beside)  lock, design, bench, coverage pass; mutants open (25 of 30)
==================  ========  ==========================================================

The routed layout came out the same as the one of commit fccbd1b (same slack to the picosecond),
since the flow runs at a fixed thread count. The mutant check's miss is the one that
``signoff/pending`` lists, so the function checks end PARTIAL with that item open.
