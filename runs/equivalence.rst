Equivalence of the final netlist to the RTL
==========================================

``make equiv`` proved the final netlist of the layout built at commit fccbd1b equal to the RTL,
as recorded in "Grid via spacing and scan port buffers". The RTL was the same at that commit
and at the current one. The check ran on copies of the build's ``synth.v``, ``final.v`` and
synthesis stages, on two threads, and took 39 s.

The check is made of two proofs, which together carry the RTL's behaviour to the final netlist:

=============  ===============  ========================  ===================================  ======  ======
Proof          Golden           Candidate                 Registers                            Time    Memory
=============  ===============  ========================  ===================================  ======  ======
synthesis      RTL              ``synth.v``               matched freely, any power-up state   33 s    3.6 GB
layout         ``synth.v``      ``final.v``               paired one to one by name            5 s     0.6 GB
=============  ===============  ========================  ===================================  ======  ======

Both compared 347 outputs and 6,056 pins of the 20 SRAMs. The RTL has 36,744 storage bits and
both netlists 34,878. The 43 antenna diodes of the final netlist drive nothing and were left out.
In both proofs scan_en is held at 0, scan_out is taken off both sides, and the three clocks
(clk, axil_clk, tap_tck) are named. The project's script printed:

::

    equiv: netlist /var/cache/thomsonite_build/equiv/final_run/final.v
    equiv: synthesis: PASS after 33 s
    equiv: layout: PASS after 5 s
    equiv: PASS, final.v equals synth.v, which equals the RTL, 39 s

The same check passed in 47 s on a placement made at commit a6076de in a build folder of its
own (``make place BUILD_DIR=build/equiv/thomsonite_rbx THREADS=2``), with the netlist written
from ``3_place.def``.

A gate swapped
--------------

With ``EQUIV_SWAP=1`` the script swaps the A1 and B1 inputs of the first a21oi gate (``_088396_``)
in its copy of the final netlist. The layout proof then reported differences at the next
states of ``u_egress_lan_b.u_port.g_entry[0].stored`` bits, and ``make equiv`` failed after 38 s. The same swap in the copy of ``synth.v``, run by hand against the RTL, gave a
difference at ``lan_b_tx_tdata[36]`` in the second cycle after 4.5 minutes.

One proof from the RTL
----------------------

A single proof of the placed netlist against the RTL ended with no answer after 900 s, and
again after 864 s with ``synth.v`` given as a further hint. The checker could not relate the
registers of the two designs. The proof therefore goes through ``synth.v``, whose registers
and their names the layout keeps.

What the check does not cover
-----------------------------

- An unknown value of the RTL (reads past an array's end, x constants) may take any value in
  the netlist. When unknowns were required to match exactly, the synthesis proof ended with
  no answer after 21 minutes.
- Glitches on clocks and resets, and clock domain crossings, are not checked, because the
  design has three clocks.
- Scan mode with scan_en at 1, and the chains themselves, are left to the scan shift check.
- The synthesis stages only guide the proof. If they are missing or stale, the proof can end
  with no answer, which fails the target.
