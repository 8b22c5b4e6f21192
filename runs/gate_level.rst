Gate-level runs on the final netlist
====================================

The block's MBIST and TAP were run in simulation on the final netlist of the layout of commit
853ba1c (``build/thomsonite_rbx/final.v``, sha256 8f25fbcc7028ea0d..., from the final DEF
79afb795f80a7984... that the whole sign-off of commit 90ec151 judged). This is the scan-inserted
routed netlist with 34,402 scan flops and the 22 SRAM macros. You run it with::

    make gate-runs

The target runs every testbench run of the design description on that netlist in the
four-state simulator, with the kit's cell models, no cell delays and two threads, from an
unknown start. The SRAMs use the models that the sign-off configuration names, as in the
bench's own runs, and the bench holds ``scan_en`` and ``scan_mode`` at 0. A monitor
(``scripts/gate_runs_tb.sv``) wraps the bench without changing it. It times each MBIST run by
core clock edges from the netlist's own MBIST controller and control unit flops, follows the TAP
controller from the pins and reads every IDCODE scan, and checks that both scan pins stay 0. A
run passes only if the bench ends with ``BENCH PASS`` and the monitor with ``GATE PASS``. The
expected reopening (283 cycles) comes from the reference model and the IDCODE (0x10A5D0C3) from
the bench package.

The run below was made at commit 2b4c93a. All 12 runs took 63 s, each 2 to 10 s. Ten passed and
the two listed misses failed as listed (see Listed misses).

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

=================  =======  ======  =================================================
Run                Result   Time    Figures
=================  =======  ======  =================================================
``workload``       pass     3 s     line rate 100.00%
``latency``        pass     8 s     pass-through 10 cycles
``duplicates``     pass     10 s
``returning``      pass     6 s
``errors``         pass     4 s
``overflow``       pass     4 s
``stall``          pass     3 s
``third_reader``   pass     8 s
``resets``         miss     6 s     16 errors before the first reset, as listed
``axil_reset``     miss     3 s     2 errors, as listed
``mbist``          pass     5 s     see MBIST
``tap_regs``       pass     2 s     see TAP
=================  =======  ======  =================================================

After every core reset of every run the ports opened 279 cycles after ``rst_n`` rose. The RTL
and this netlist both give 279 in this simulator and 278 in Verilator, so the difference lies in
where each simulator applies the bench's release of ``rst_n``. Both figures are within the
interface specification's 256 to 320 cycles.

Listed misses
-------------

Two runs fail in the four-state simulator on the RTL as on the netlist, at the same cycles with
the same errors, so the netlist is not their cause. ``scripts/gate_runs_misses.tsv`` lists
each with its error text. A listed run counts as a miss only if every bench error it prints has
that text and the monitor passes, and the target fails if a listed run passes.

``resets`` prints 16 errors at cycles 234 and 235, before the first reset of the run:

::

    ERROR 1494.4 ns cycle 234: ring_a_rx_tready is unknown out of reset

The run starts without any reset, and the bench turns its checks on before ``rst_n`` falls at
the next ``axil_clk`` edge. Its check of unknown outputs counts from the last core reset, and
none has been asserted yet, so the unknown start state of the four-state simulator is reported
for two cycles. In two states the start is random but known and the check stays quiet.

``axil_reset`` prints 2 errors where the AXI reset is asserted at the edge that carries the
write response:

::

    ERROR 5046.4 ns cycle 789: AXI write response with no write outstanding
    ERROR 5724.8 ns cycle 895: AXI write response with no write outstanding

The bench's write task and its AXI checker both wake at that edge. The task clears
``write_open`` as it asserts the reset, and in this simulator it runs before the checker, which
then sees ``bvalid`` with no write open. In Verilator the checker evidently runs first, since
the run passes there. Both misses are faults of the bench, and sign-off's gatesim check passes
both runs on the same final netlist in Verilator from three random starts and from all ones.

The RTL was run with::

    tools/simulate_netlist.sh build/gatesim/rtl/files.f thomsonite_rbx_tb build/gatesim/rtl/resets.log +test=resets +period_ns=6.4

where ``files.f`` holds the RTL source list that ``tb/run.sh`` writes.

The check failing
-----------------

Each bad input below made ``make gate-runs GATE_RUNS="mbist tap_regs"`` fail.

=============================  ================================================================
Bad input                      Result
=============================  ================================================================
``GATE_FAULT=compare``         ``mbist`` fails with 26 bench errors. The copy of the netlist has
                               the D input of the fail flop of ring A's buffer SRAM 2 tied to
                               0, so the stuck-cell run reads MBIST_FAIL 00140200 and
                               MBIST_STATUS 0d40200. ``tap_regs`` passes.
``GATE_REOPEN_CYCLES=284``     ``mbist`` fails in the monitor on all three MBIST runs
``GATE_IDCODE=10A5D0C4``       ``mbist`` and ``tap_regs`` fail in the monitor on every IDCODE
                               scan
=============================  ================================================================

::

    gate: fault: \u_buffer_ring_a.u_collar.fail[2]$_DFFE_PN0P_ has its data input tied to 0
      ERROR 91875.2 ns cycle 14356: start with stuck cells: MBIST_DONE with fail bits lan_a buffer SRAM 1 ring table way 2 LAN table way 1 (MBIST_FAIL 1), expected ring_a buffer SRAM 2 lan_a buffer SRAM 1 ring table way 2 LAN table way 1
    gate: mbist FAIL in 7 s: status 0, BENCH FAIL mbist: 26 errors, GATE PASS
    GATE ERROR: MBIST run 1 reopened the ports 283 cycles after MBIST_DONE, expected 284
    GATE ERROR: IDCODE reads 10a5d0c3 at clk edge 569, expected 10a5d0c4

A missing netlist, and a netlist without the probed flops, also failed the target.

Layout of commit d557ba4
------------------------

The final layout was rebuilt from commit d557ba4, whose clock tree is buffered every 350 um and
whose ECO times the extracted vias. Its netlist (sha256 974aa280b832242f..., final DEF
d7b8d2fb77edc7b2...) has 169,095 cell instances against 168,329. ``make gate-runs`` on it at
commit 76b7a0c took 63 s and gave the same results and figures, cycle for cycle:

======================================  ===================  ===================
Figure                                  853ba1c              d557ba4
======================================  ===================  ===================
Runs passed, listed misses, failed      10, 2, 0             10, 2, 0
MBIST request to MBIST_DONE             5,179, 5,174, 5,195  5,179, 5,174, 5,195
March test                              5,152                5,152
``rx_tready`` after MBIST_DONE          283, 283, 283        283, 283, 283
MBIST_FAIL with stuck cells             00140204             00140204
MBIST_STATUS with stuck cells, at end   0d40204, 0800000     0d40204, 0800000
IDCODE reads in ``tap_regs``            4, 0x10A5D0C3        4, 0x10A5D0C3
Ports open after ``rst_n``              279 cycles           279 cycles
Line rate, pass-through                 100.00%, 10 cycles   100.00%, 10 cycles
======================================  ===================  ===================

Not checked
-----------

The runs have no cell or wire delays, so they show the function of the netlist, not its timing,
which sign-off's slack check judges with the extracted parasitics. Each run used seed 1 only.
Scan shift and capture are not exercised here: the scan check (``make check-scan``) shifts
every chain of the same netlist.
