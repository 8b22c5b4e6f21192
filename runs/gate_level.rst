Gate-level runs on the final netlist
====================================

The block's testbench was run in simulation on the final netlist of the layout of commit d557ba4
(``build/thomsonite_rbx/final.v``, sha256 974aa280b832242f..., from the final DEF
d7b8d2fb77edc7b2...) and on the RTL. The netlist is the scan-inserted routed netlist with 169,095
cell instances, 34,402 scan flops among them, and the 22 SRAM macros. You run it with::

    make gate-runs
    make gate-runs GATE_LEVEL=rtl

The target runs every testbench run of the design description in the four-state simulator, with
the kit's cell models, no cell delays and two threads, from an unknown start. The first command
takes the final netlist and the second the RTL of the design description. The SRAMs use the
models that the sign-off configuration names, as in the bench's own runs, and the bench holds
``scan_en`` and ``scan_mode`` at 0. A monitor (``scripts/gate_runs_tb.sv``) wraps the bench
without changing it. It times each MBIST run by core clock edges from the MBIST controller and
control unit flops, which it probes by their flattened names in the netlist and by their
hierarchical names in the RTL. It follows the TAP controller from the pins, reads every IDCODE
scan, and checks that both scan pins stay 0. A run passes only if the bench ends with ``BENCH
PASS`` and the monitor with ``GATE PASS``. The expected reopening (283 cycles) comes from the
reference model and the IDCODE (0x10A5D0C3) from the bench package.

The runs below were made at commit 48b2a80. All 12 runs passed on the netlist and on the RTL, with
no listed misses, and the MBIST, TAP and reset figures below are the same on both, cycle for
cycle.

MBIST
-----

The ``mbist`` run starts MBIST three times in mid-traffic: from MBIST_CTRL, from MBIST_CTRL with
a stuck cell in four SRAMs, and from the TAP with a TAP reset while it runs. Edges are ``clk``
edges counted from the request, where STATUS.MBIST_BUSY rises.

==========================  ==========  ==============  ================  ===============
Start                       March test  MBIST_DONE      ``rx_tready``     Results
                            begins      rises           after MBIST_DONE
==========================  ==========  ==============  ================  ===============
MBIST_CTRL                  +27         +5,179          283               STATUS 00000009,
                                                                          MBIST_FAIL 0
MBIST_CTRL, stuck cells     +22         +5,174          283               STATUS 00000019,
                                                                          MBIST_FAIL 00140204
TAP, TAP reset in the run   +43         +5,195          283               MBIST_STATUS 0800000
==========================  ==========  ==============  ================  ===============

The March test, from the MBIST controller's start to MBIST_DONE with its guard and drain
cycles, takes 5,152 cycles in every run. What comes before it is the ports' closing, which
depends on the frames in flight. The three runs reopened the ports 5,462, 5,457 and 5,478 cycles
after the request, against the specification's 5,460 with idle ports and up to one maximum frame
more. MBIST_BUSY fell one edge before ``rx_tready`` rose in all three, as specified.

The fail bits 00140204 are bits 2, 9, 18 and 20: SRAM 2 of ring A's buffer, SRAM 1 of LAN A's,
way 2 of the ring-side table and way 1 of the LAN-side table, exactly the four faulty SRAMs. The
TAP's MBIST_STATUS read 0d40204 after that run (done, fail and the same bits), 1000000 (busy)
right after the TAP start, and 0800000 (done, no fail) at the end of the third run. The bench's
own check, which places MBIST_DONE between two STATUS reads, put it 269 to 289 and 276 to 296
cycles before ``rx_tready`` in the two register starts.

::

    GATE mbist 1: request at clk edge 1505, March start +27, MBIST_DONE +5179, rx_tready +283 cycles after MBIST_DONE, MBIST_BUSY falls 1 before rx_tready
    GATE mbist 2: request at clk edge 9161, March start +22, MBIST_DONE +5174, rx_tready +283 cycles after MBIST_DONE, MBIST_BUSY falls 1 before rx_tready
    GATE mbist 3: request at clk edge 17354, March start +43, MBIST_DONE +5195, rx_tready +283 cycles after MBIST_DONE, MBIST_BUSY falls 1 before rx_tready

TAP
---

The ``tap_regs`` run checks IDCODE after the TAP reset and after Test-Logic-Reset by TMS, the IR
capture, BYPASS on four unused codes, and the lengths of IDCODE, MBIST_START and MBIST_STATUS.
The monitor saw the scans below, every IR scan captured 0001, and the bench found each result
as specified.

==================  ==============  ========  ==========================================
Instruction         Register        Scans     Seen
==================  ==============  ========  ==========================================
0x1                 IDCODE          4         32 to 40 bits, 0x10A5D0C3 every time
0x8                 MBIST_START     1         33 bits, one bit of delay
0x9                 MBIST_STATUS    1         33 bits, 25-bit register then TDI
0xF, 0x0, 0x3, 0xC  BYPASS          1 each    33 bits, one bit of delay after a 0
==================  ==============  ========  ==========================================

In the ``mbist`` run the TAP took 14 IR scans and 13 MBIST_STATUS scans of 25 bits, and read
IDCODE at the third TCK edge after the TAP reset during MBIST. The ``resets`` run read IDCODE
four times, each 0x10A5D0C3.

Every run
---------

=================  =======  ===========  =====  =================================================
Run                Result   Netlist      RTL    Figures
=================  =======  ===========  =====  =================================================
``workload``       pass     3 s          2 s    line rate 100.00%
``latency``        pass     7 s          1 s    pass-through 10 cycles
``duplicates``     pass     9 s          3 s
``returning``      pass     6 s          3 s
``errors``         pass     3 s          1 s
``overflow``       pass     5 s          2 s
``stall``          pass     3 s          1 s
``third_reader``   pass     8 s          3 s
``resets``         pass     6 s          1 s
``axil_reset``     pass     3 s          2 s
``mbist``          pass     8 s          1 s    see MBIST
``tap_regs``       pass     4 s          2 s    see TAP
=================  =======  ===========  =====  =================================================

The whole target took about a minute on the netlist and 23 s on the RTL. After every core reset
of every run the ports opened 279 cycles after ``rst_n`` rose, 46 times at each level. The RTL
and the netlist both give 279 in this simulator and 278 in Verilator, so the difference lies in
where each simulator applies the bench's release of ``rst_n``. Both figures are within the
interface specification's 256 to 320 cycles.

Reset checks in four states
---------------------------

Before commit 0f754b2, ``resets`` and ``axil_reset`` failed in this simulator on the RTL and the
netlist alike and stood in ``scripts/gate_runs_misses.tsv`` as listed misses. Both were faults of
the testbench, and both are fixed there. The list now holds only its header. The target still
fails when a listed run passes, as the list of commit ae5fadd (given as ``GATE_MISS_LIST``) showed
on the fixed bench::

    gate: resets FAIL in 5 s: passes, but build/bench11/old_misses.tsv lists it as a miss; take it off the list

``resets`` starts without any reset and turns its checks on one ``axil_clk`` edge before
``rst_n`` falls. The bench's checks of unknown ``rx_tready``, ``tx_tvalid`` and AXI handshake
outputs counted from the last core reset, and the bench took the start of the run as a reset long
past, so the unknown start state was reported for two cycles. The check is now armed once the
first core reset has been released, and counts from the 13th cycle of the last core reset as
before, so every check after the first reset is unchanged. In two states the start is random but known, which is
why the run passed in Verilator::

    ERROR 1494.4 ns cycle 234: ring_a_rx_tready is unknown out of reset

``axil_reset`` asserts the AXI reset at the edge that carries a write response. The write task
and the AXI checker both wake at that edge, and the task cleared its open-write flag at once. In
this simulator the task ran first, so the checker saw ``bvalid`` with no write open. The task
now clears the open-transfer flags with nonblocking assignments, as it drives the pins, so the
checker at that edge reads the flags as they stood before the edge, whichever process the
simulator runs first::

    ERROR 5046.4 ns cycle 789: AXI write response with no write outstanding
    ERROR 5724.8 ns cycle 895: AXI write response with no write outstanding

===================================  ==========================  ==========================
Figure                               Commit ae5fadd              Commit 48b2a80
===================================  ==========================  ==========================
Runs passed, listed misses, failed   10, 2, 0                    12, 0, 0 (netlist and RTL)
``resets``                           16 errors at cycles 234     pass
                                     and 235
``axil_reset``                       2 errors at cycles 789      pass
                                     and 895
===================================  ==========================  ==========================

The runs of commit ae5fadd repeated the two misses with the same errors. Its other ten figures
are those of commit 76b7a0c, since neither the bench nor the RTL changed between the two. The
fixed bench also passed every run in Verilator (``tb/run.sh``, 12 passed in 26.1 s of
simulation), in sign-off's ``bench`` check (``signoff run signoff/thomsonite_rbx.toml --only
bench -j 2``, 17 of 17 items) and in its ``gatesim`` check (``--only gatesim -j 2``, 24 of 24
items in 1,202 s, every run on the synthesized netlist and on the final netlist of d557ba4 from
three random starts and from all ones).

The checks failing
------------------

Every bad input below is a fault that ``scripts/gate_runs.sh`` plants in a copy of the final
netlist, with one pin of one flop tied to a constant, as ``tests/cases/gate_runs_faults.tsv``
lists them. You plant one by its name, for example::

    make gate-runs GATE_FAULT=unreset_tvalid GATE_RUNS="workload resets"

Each made the target fail except ``unreset_ready``, which shows a limit of the check.

==================  ======================  ==================================================
Bad input           Runs                    Result
==================  ======================  ==================================================
``unreset_tvalid``  ``workload``,           Both fail. ``lan_b_tx_tvalid is unknown out of
                    ``resets``              reset`` at cycle 13 of ``workload``, the first
                                            edge at which the check is armed, and at cycle 248
                                            of ``resets``, 13 cycles after its first core
                                            reset fell. 47,750 and 100,498 errors.
``unreset_ports``   all 12                  All fail, with ``rx_tready`` unknown from cycle 22
                                            on ring A and LAN A and from cycle 26 on ring B
                                            and LAN B (257 and 261 in ``resets``). 2,016
                                            errors in each run, 12,620 in ``resets``.
``unreset_ready``   ``workload``,           Both pass. The flop loads 0 while ``port_open``
                    ``resets``              is in reset, so no unknown reaches the pin.
``unreset_bvalid``  ``workload``,           Both fail. ``AXI handshake output unknown`` at
                    ``resets``              cycle 13 and at cycle 249, 13 cycles after the
                                            first core reset of ``resets`` fell. 2,082 and
                                            1,576,957 errors.
``stray_response``  ``workload``,           Both fail with ``AXI write response with no write
                    ``axil_reset``          outstanding`` from cycle 17, the second edge after
                                            the AXI side leaves reset. 2,078 and 1,028 errors.
``compare``         ``mbist``,              ``mbist`` fails with 26 bench errors. Ring A's
                    ``tap_regs``            buffer SRAM 2 is missing from the fail bits, so
                                            the stuck-cell run reads MBIST_FAIL 00140200.
                                            ``tap_regs`` passes.
==================  ======================  ==================================================

The first lines of each::

    gate: fault: \u_egress_lan_b.u_port.tx_tvalid$_DFFE_PN0P_ has its RESET_B pin tied to 1'b1
      ERROR 80.0 ns cycle 13: lan_b_tx_tvalid is unknown out of reset
    gate: fault: \u_ctrl.port_open$_DFFE_PN0P_ has its RESET_B pin tied to 1'b1
      ERROR 137.6 ns cycle 22: ring_a_rx_tready is unknown out of reset
    gate: fault: \u_regs.axil_bvalid$_DFFE_PN0P_ has its RESET_B pin tied to 1'b1
      ERROR 80.0 ns cycle 13: AXI handshake output unknown (awready 0 wready 0 bvalid x arready 0 rvalid 0)
    gate: fault: \u_regs.axil_bvalid$_DFFE_PN0P_ has its D pin tied to 1'b1
      ERROR 105.6 ns cycle 17: AXI write response with no write outstanding
    gate: fault: \u_buffer_ring_a.u_collar.fail[2]$_DFFE_PN0P_ has its D pin tied to 1'b0
      ERROR 91875.2 ns cycle 14356: start with stuck cells: MBIST_DONE with fail bits lan_a buffer SRAM 1 ring table way 2 LAN table way 1 (MBIST_FAIL 1), expected ring_a buffer SRAM 2 lan_a buffer SRAM 1 ring table way 2 LAN table way 1

To show that the fixed checks are as strong as before, the same planted netlists were run with the
four bench files of commit ae5fadd in place of the fixed ones (``tools/simulate_netlist.sh`` on a
copy of each run's ``files.f``). The fixed bench gave the same first error after the first reset,
and the same error counts less the 16 unknown outputs before the first reset in ``resets`` and the
2 raced responses in ``axil_reset``.

==================================  ===============  ===============  ===================
Bad input and run                   Errors, ae5fadd  Errors, 48b2a80  First error, 48b2a80
==================================  ===============  ===============  ===================
``unreset_tvalid``, ``workload``    47,750           47,750           cycle 13
``unreset_tvalid``, ``resets``      100,514          100,498          cycle 248
``unreset_bvalid``, ``workload``    2,082            2,082            cycle 13
``unreset_bvalid``, ``resets``      1,576,973        1,576,957        cycle 249
``stray_response``, ``workload``    2,078            2,078            cycle 17
``stray_response``, ``axil_reset``  1,030            1,028            cycle 17
==================================  ===============  ===============  ===================

The monitor's own checks failed as before on the given figures, with ``GATE_RUNS="mbist
tap_regs"``. ``GATE_REOPEN_CYCLES=284`` failed ``mbist`` in the monitor on all three MBIST runs,
and ``GATE_IDCODE=10A5D0C4`` failed both runs in the monitor on every IDCODE scan::

    GATE ERROR: MBIST run 1 reopened the ports 283 cycles after MBIST_DONE, expected 284
    GATE ERROR: IDCODE reads 10a5d0c3 at clk edge 569, expected 10a5d0c4

A missing netlist (``FINAL_NETLIST=build/bench11/none.v``) and a netlist without the probed
flops (an empty ``thomsonite_rbx`` module) also failed the target.

Earlier runs
------------

The layout of commit 853ba1c and the rebuilt layout of commit d557ba4, whose clock tree is
buffered every 350 um and whose ECO times the extracted vias, were run with the bench as it was
at commit 76b7a0c. The netlist of d557ba4 has 169,095 cell instances against 168,329. Every
figure other than the two former misses is the same on both layouts and on the fixed bench, cycle
for cycle.

======================================  ===================  ===================  ===================
Figure                                  853ba1c, bench at    d557ba4, bench at    d557ba4, bench at
                                        76b7a0c              76b7a0c              48b2a80
======================================  ===================  ===================  ===================
Runs passed, listed misses, failed      10, 2, 0             10, 2, 0             12, 0, 0
MBIST request to MBIST_DONE             5,179, 5,174, 5,195  5,179, 5,174, 5,195  5,179, 5,174, 5,195
March test                              5,152                5,152                5,152
``rx_tready`` after MBIST_DONE          283, 283, 283        283, 283, 283        283, 283, 283
MBIST_FAIL with stuck cells             00140204             00140204             00140204
MBIST_STATUS with stuck cells, at end   0d40204, 0800000     0d40204, 0800000     0d40204, 0800000
IDCODE reads in ``tap_regs``            4, 0x10A5D0C3        4, 0x10A5D0C3        4, 0x10A5D0C3
Ports open after ``rst_n``              279 cycles           279 cycles           279 cycles
Line rate, pass-through                 100.00%, 10 cycles   100.00%, 10 cycles   100.00%, 10 cycles
======================================  ===================  ===================  ===================

Not checked
-----------

The runs have no cell or wire delays, so they show the function of the netlist, not its timing,
which sign-off's slack check judges with the extracted parasitics. Each run used seed 1 only.
Scan shift and capture are not exercised here. The scan check (``make check-scan``) shifts every
chain of the same netlist.

No output is judged for unknowns before the first core reset has been released, because nothing
defines them there. After it, the bench judges ``rx_tready``, ``tx_tvalid`` and the AXI handshake
outputs at the pins only, so a flop left without reset that loads a known value in reset passes
(``unreset_ready``). The four-state reset check (``make check-reset``) covers the other control
outputs.

At the edge that asserts a second or later core reset, the bench notes the reset in the same time
step in which the checkers run. Whether the unknown-output check looks at that one edge therefore
depends on the simulator's order. The outputs there are those that the earlier reset defined.

The faults were planted in the netlist only, and the RTL was run without a fault. Sign-off's
``mutants`` check was not run on the fixed bench. Its runs are two-state, so the unknown-output
check cannot fire there, but a mutant's verdict on the AXI checks was not measured.
