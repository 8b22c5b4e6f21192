Array reads past the end
========================

Three units read small arrays whose length is not a power of two, through an index with bits to
spare. A LAN ingress slice keeps 10 frame slots behind a 4-bit slot index (a ring slice has 8, so
it is not affected). Each duplicate-discard table keeps a compare set of 9 slots behind a 4-bit
index, and three port keys behind a 2-bit key source. Each buffer serves 3 readers behind a 2-bit
reader number. If such an index passed the last entry, RTL simulation would read x, the netlist
whatever its gates give, and another synthesis something else again, so the netlist could pass
a bench that the RTL fails, or the reverse. Synthesis warns of this 32 times, once for each
array.

Every index behind those 32 warnings now has an assertion in the RTL that it stays in range. The
testbenches evaluate them, none fails, and synthesis builds the same netlist as before.

The warned reads
----------------

The released build's synthesis log (``build/thomsonite_rbx/logs/1_synth.log``, the netlist of
the layout of commit d557ba4) prints 20 of the warnings and counts 12 more. Reading each module
alone gave all 32: 18 in the ingress slice, 8 in the table and 6 in the buffer. The warning names
only the first read of each array. To find every read that synthesis cannot bound, each warned
read was replaced by a constant in a copy of the RTL and the modules read again, until no warning
was left. That gave 55 reads through 12 index signals. Line numbers below are those of the
released RTL (commit 1d86b85). The assertions were added after all these reads, so only line 1204
of the ingress slice has moved since, to 1216.

.. list-table:: Ingress slice (``rtl/rbx_ingress.sv``), 10 slots on a LAN port
   :header-rows: 1
   :widths: 22 10 18 50

   * - Array
     - Warned at
     - Index
     - Further reads past the range
   * - ``head_ready``
     - 722
     - ``h_slot``
     -
   * - ``slot_lookup``
     - 733
     - ``h_slot``
     - 740, 791, 1204 (``h_slot``); 752, 753, 761, 762, 982 (``a_slot``)
   * - ``slot_fcs_bad``
     - 752
     - ``a_slot``
     - 992
   * - ``slot_length_bad``
     - 752
     - ``a_slot``
     - 990
   * - ``slot_malformed``
     - 752
     - ``a_slot``
     - 994
   * - ``slot_fwd_seen``
     - 753
     - ``a_slot``
     -
   * - ``slot_wait``
     - 754
     - ``a_slot``
     - 755, 989
   * - ``slot_stored``
     - 754
     - ``a_slot``
     - 757
   * - ``slot_room``
     - 754
     - ``a_slot``
     - 757 (twice), 986
   * - ``slot_cut``
     - 756
     - ``a_slot``
     -
   * - ``slot_gap``
     - 756
     - ``a_slot``
     -
   * - ``slot_delivered``
     - 757
     - ``a_slot``
     - 984
   * - ``slot_bytes``
     - 978
     - ``a_slot``
     -
   * - ``slot_seq``
     - 979
     - ``a_slot``
     - 824 (``read_slot``)
   * - ``slot_path``
     - 980
     - ``a_slot``
     -
   * - ``slot_vlan``
     - 981
     - ``a_slot``
     -
   * - ``slot_own``
     - 996
     - ``a_slot``
     -
   * - ``slot_mac``
     - 823
     - ``read_slot``
     -

.. list-table:: Duplicate-discard table (``rtl/rbx_ddt.sv``), both sides
   :header-rows: 1
   :widths: 22 10 18 50

   * - Array (entries)
     - Warned at
     - Index
     - Further reads past the range
   * - ``slot_set`` (9)
     - 289
     - ``skid_slot``
     -
   * - ``slot_tag`` (9)
     - 520
     - ``rd2_slot``
     -
   * - ``slot_marks`` (9)
     - 536
     - ``rd2_slot``
     -
   * - ``others_marks`` (9)
     - 536
     - ``rd2_slot``
     -
   * - ``slot_has_way`` (9)
     - 537
     - ``rd2_slot``
     -
   * - ``slot_eq`` (9)
     - 588
     - ``writer`` (``w_slot``)
     - 589
   * - ``port_eq_port`` (3)
     - 887
     - ``key_source[s]``, ``key_source[t]``
     -
   * - ``port_eq_slot`` (3)
     - 889
     - ``key_source[s]``
     - 891 (``key_source[t]``)

.. list-table:: Buffer (``rtl/rbx_buffer.sv``), 3 readers
   :header-rows: 1
   :widths: 22 10 18 50

   * - Array
     - Warned at
     - Index
     - Further reads past the range
   * - ``request``
     - 523
     - ``index``, ``turn`` plus 0 to 2, modulo 3
     -
   * - ``request_word``
     - 542
     - ``reader_b``
     - 585 (``reader_a``), 586 (``reader_b``)
   * - ``meta_wait``
     - 706
     - ``index``, ``meta_turn`` plus 0 to 2, modulo 3
     -
   * - ``meta_entry``
     - 737
     - ``meta_pick``
     -
   * - ``meta_shared``
     - 744
     - ``meta_pick``
     -
   * - ``meta_half``
     - 745
     - ``meta_pick``
     -

The same arrays are also read through indices that synthesis bounds itself and does not warn of:
the table's client slots (``alloc_slot``, ``commit_slot``, at most 7) and its write candidate
(``cand``, at most 8). Writes through the slot pointers are not warned of and carry no assertion.

The assertions
--------------

Each index signal has one assertion (the key source one for each slot), placed after the unit's
own contracts. The checks are armed by a flag that the reset sets, so they start once the reset
has acted, and an unknown start in the four-state simulator, where the flag is unknown too, arms
nothing. They also run in the cycles of
a table or port clear, because the arrays are read then as well. The ingress slice and the table
use immediate assertions in a clocked block, the buffer concurrent ones, as each file's other
checks do.

.. list-table::
   :header-rows: 1
   :widths: 14 22 34 30

   * - Unit, line
     - Index
     - Assertion
     - Why it holds
   * - Ingress, 1162
     - ``h_slot``
     - ``int'(h_slot) < SLOTS``
     - ``head_ptr`` steps only through ``slot_step``, which wraps after slot ``SLOTS - 1``
   * - Ingress, 1163
     - ``a_slot``
     - ``int'(a_slot) < SLOTS``
     - ``a_ptr`` steps the same way
   * - Ingress, 1164
     - ``read_slot``
     - ``int'(read_slot) < SLOTS``
     - it is ``h_slot`` or ``a_slot``
   * - Table, 1099
     - ``rd2_slot``
     - ``rd2_slot < SW'(SLOTS)``
     - it is a client slot, 0 to 7, two cycles late
   * - Table, 1100
     - ``skid_slot``
     - ``!skid_valid || skid_slot < SW'(SLOTS)``
     - client 1's slot, 4 to 7
   * - Table, 1101
     - ``w_slot``
     - ``!w_valid || w_slot < SW'(SLOTS)``
     - a write candidate, 0 to 8
   * - Table, 1103
     - ``key_source[s]``, every slot
     - ``key_source[s] == 2'd3 || key_source[s] < 2'd3``
     - the reads sit inside a test for a source other than 3
   * - Buffer, 806
     - ``turn``
     - ``turn < 2'd3``
     - it is set to the reader after the last one granted
   * - Buffer, 807
     - ``meta_turn``
     - ``meta_turn < 2'd3``
     - the same, for descriptors
   * - Buffer, 808 to 810
     - ``reader_a``, ``reader_b``, ``meta_pick``
     - each ``< 2'd3``
     - each is a loop index, or 0 when nothing is granted

Two checks wait for a valid flag. ``skid_slot`` and ``w_slot`` carry no reset, and what they
read counts only while ``skid_valid`` or ``w_valid`` is set. ``slot_set[skid_slot]`` is read in
the branch for a held lookup alone, and ``slot_eq[w_slot]`` reaches the slots only through
``write_now``, which needs ``w_valid``. Without the qualifier both checks would fail on the
unknown value that these registers hold until their first load. Every other check holds in
every cycle after the reset.

Two kinds of check are weaker than the rest, and you should read them as such. The key source
check restates the test that already surrounds the reads, so it can fail only where the source is
unknown. The loop indices ``index`` of the buffer's two round-robin loops are variables of the
loop and can't be named from outside it. They are checked through ``turn`` and ``meta_turn``,
and a turn in range gives every loop index in range (a turn of 3 would too, so the check is the
stronger one).

Which runs evaluate them
------------------------

Verilator 5.046, the installed release, evaluates assertions unless ``--no-assert`` is given.
Release 5.032 of the Debian package leaves them off unless ``--assert`` is given. A small module
with one failing assertion showed this. It failed under 5.046 with and without the flag, and under
5.032 only with it.
Of the Verilator builds that contain these units, only the top-level testbench lacked the flag,
so ``tb/run.sh`` now passes ``--assert``. The sign-off command builds its bench and coverage runs
itself, without the flag, and so depends on the installed release's default. The planted case
below shows that the sign-off bench check does fail on it.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Runs
     - Build
     - Units with the new checks
   * - Top-level testbench (``bash tb/run.sh``), 12 runs
     - Verilator, ``--assert``
     - four ingress slices, two tables, four buffers
   * - Sign-off ``bench`` and ``coverage``
     - Verilator, the installed release's default
     - the same
   * - Ingress unit testbench
     - Verilator, ``--assert``
     - ring A and LAN A slices
   * - Table unit testbench
     - Verilator, ``--assert``
     - ring and LAN sides at 2, 3 and 4 ways
   * - Buffer unit testbench
     - Verilator, ``--assert``
     - the four buffers
   * - Testbench runs on the RTL in the four-state simulator
     - the simulator evaluates immediate and concurrent assertions and exits 1 on a failure
     - the same as the top-level testbench

The control and egress unit testbenches contain none of these units. Gate-level runs, sign-off's
netlist simulations and the mutant check see no assertions, since the netlist has none and the
mutant check reads the RTL without them.

Planted out-of-range indices
----------------------------

Three patches in ``tests/cases/array_bounds/`` each force one index past its array:

- ``ingress_lan_no_wrap.patch`` lets the slot pointers of a LAN slice run past slot 9 instead of
  wrapping, so the 11th frame after a reset reads slot 10.
- ``ddt_lookup_slot_past_end.patch`` makes the table's read stage record slot 9 for every
  lookup.
- ``buffer_reader_past_end.patch`` grants port B of the buffer to reader 3.

``tests/cases/array_bounds/run.sh`` applies each patch to a copy of the RTL and the unit
testbenches, runs the unit's own testbench and the top-level ``workload`` run on the copy, and
fails unless each shows the expected assertion. You run it with
``bash tests/cases/array_bounds/run.sh``, which builds under ``build/array_bounds`` unless
``ARRAY_BOUNDS_BUILD`` names another folder. The run below used ``build/asserts/array_bounds``.

::

    case ingress_lan_no_wrap
      ingress unit bench: caught
        [8451000] %Error: rbx_ingress.sv:1162: Assertion failed in rbx_ingress_tb.lan_ingress: 'assert' failed.
      top-level +test=workload: caught
        [2640000] %Error: rbx_ingress.sv:1162: Assertion failed in thomsonite_rbx_tb.dut.u_ingress_lan_b: 'assert' failed.
    case ddt_lookup_slot_past_end
      ddt unit bench: caught
        [1712000] %Error: rbx_ddt.sv:1099: Assertion failed in rbx_ddt_tb.u_lan2.dut: 'assert' failed.
      top-level +test=workload: caught
        [2134000] %Error: rbx_ddt.sv:1099: Assertion failed in thomsonite_rbx_tb.dut.u_ddt_ring: 'assert' failed.
    case buffer_reader_past_end
      buffer unit bench: caught
        [342000] %Error: rbx_buffer.sv:809: Assertion failed in rbx_buffer_tb.g_buffer[0].dut_buffer: 'assert' failed.
      top-level +test=workload: caught
        [2262000] %Error: rbx_buffer.sv:809: Assertion failed in thomsonite_rbx_tb.dut.u_buffer_ring_b: 'assert' failed.
    6 caught, 0 missed

The script took 17 minutes, most of it in the three builds of the top-level testbench. To see the
script fail, it was run once more on a copy in which the first patch also disarmed the three
ingress checks, with that case alone. It reported ``0 caught, 2 missed`` and exited 1. The fault
itself still stopped both benches there, the top-level run at 3,088 ns through the buffer's check
of its status queue (``rbx_buffer.sv:798``), 448 ns after the range check had stopped it at its
cause, and the ingress unit testbench on its watchdog.

Sign-off's own bench check was run on a copy of commit 441387d with the first patch applied,
from the copy's root, with ``--out`` naming a folder outside the copy::

    signoff run signoff/thomsonite_rbx.toml --only bench -j 2 --out FOLDER

It failed every run at the same assertion, in one of the two LAN slices:

::

    FAIL  bench        0 of 12 items passed, 287 s
            fail run/test=workload: %Error: rbx_ingress.sv:1162: Assertion failed in thomsonite_rbx_tb.dut.u_ingress_lan_b: 'assert' failed.; see ...
            fail run/test=latency: %Error: rbx_ingress.sv:1162: Assertion failed in thomsonite_rbx_tb.dut.u_ingress_lan_a: 'assert' failed.; see ...
    SIGNOFF FAIL thomsonite_rbx (not signed off): 0 passed; failed: bench; ...

The same three patched copies failed the ``workload`` run in the four-state simulator
(``tools/simulate_netlist.sh`` on the file list that ``tb/run.sh`` writes), each with a failed
assertion at the same line (1162 of the ingress slice, 1099 of the table, 809 of the buffer) and
exit status 1.

Runs without a fault
--------------------

All runs were made on the RTL of commit e14e026 with the testbench change of the following
commit, and no assertion failed in any of them. The four-state runs on the RTL were made one at a
time with the file list that ``tb/run.sh`` writes, each in 1 to 3 s::

    tools/simulate_netlist.sh build/asserts/tb/files.f thomsonite_rbx_tb LOG +test=NAME +period_ns=6.4


.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Result
   * - ``bash tb/run.sh``
     - 12 passed, 0 failed, 27.5 s of simulation (built in 324 s); ``line_rate_pct`` 100.00,
       ``passthrough_cycles`` 10, as before the change
   * - Sign-off ``design``, ``bench``, ``coverage``
     - all passed, 17 of 17 bench items; lines 98.99%, branches 97.02% (97.00% before)
   * - Ingress unit testbench
     - PASS, and both of its own planted faults caught
   * - Table unit testbench
     - PASS, 7 tests at 2, 3 and 4 ways
   * - Buffer unit testbench
     - PASS, 9 tests, and its four expected failures failed for their own reasons
   * - Egress and control unit testbenches
     - PASS (no unit with the new checks)
   * - The 12 testbench runs on the RTL in the four-state simulator
     - 10 passed; ``resets`` and ``axil_reset`` failed with the bench's known errors (outputs
       unknown before the first reset, a write response raced at the AXI reset edge) and no
       failed assertion

No index left its range in any run, so no RTL fault was found. The ``resets`` run starts from
an unknown state with the resets released and reaches its first reset later, and the checks
stayed unarmed until that reset, as intended.

Synthesis
---------

The assertions change no logic. Synthesis of the new RTL in a build folder of its own::

    make synth BUILD_DIR=build/asserts/thomsonite_rbx THREADS=4

took 67 s and wrote a netlist byte for byte equal to the released one:

================================================================  ================================
Netlist                                                           md5
================================================================  ================================
released, ``build/thomsonite_rbx/synth.v``                        250c820446f5ded04198a44205b94460
with the assertions, ``build/asserts/thomsonite_rbx/synth.v``     250c820446f5ded04198a44205b94460
================================================================  ================================

The cell, area and timing reports are equal too. The register record differs only by the two new
arming flags of the tables (``u_ddt_ring.checks_on``, ``u_ddt_lan.checks_on``), listed as removed
because nothing reads them, as the ingress slices' and buffers' flags already were. The 32
warnings remain, because they are about the text, which still reads through indices with bits to
spare.

What this does not show
-----------------------

- The assertions are checked only on the stimulus of the runs above. No proof shows that the
  indices stay in range in every state. Each holds by construction, as the table of assertions
  says.
- The key source check can fail only on an unknown source, and the buffer's loop indices are
  checked through their turns.
- The mutant check was not run. It reads the RTL without assertions, so all that is new to it
  is the tables' two arming flags, which nothing reads.
