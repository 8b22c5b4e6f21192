Mutants and coverage
====================

The sign-off command draws 30 mutants over all modules (26 must be caught) and 20 more in
control logic (14 must be caught), and measures line and branch coverage of the RTL over all
bench runs. Both were run with ``signoff run signoff/thomsonite_rbx.toml --only
coverage,mutants`` on the RTL of commit 9291cb4, before and after the bench was extended.

First run
---------

The bench's twelve runs passed, and coverage passed at once: 98.9% of lines (2,437 of 2,464)
and 96.9% of branches (970 of 1,001). The mutant check caught 20 of 30 in the whole draw and 14
of 20 in control logic. Among the survivors were a BIST write enable inverted in a collar, the
MBIST controller's DONE state decoded wrongly, a LAN table sweep that never cleared, and a buffer
writer that missed the end of a frame starting in a shared word. The bench could not see an
SRAM fault at all, because the SRAM models have none.

Better tests
------------

The bench gained its own behavioural SRAM models, written from the kit's documented behaviour,
with a stuck bit that a bench package variable switches on at one address of one named SRAM.
They are named as both macros' models in the sign-off configuration, so the bench, the gate
simulation and the mutant check all use them. The ``mbist`` run now plants stuck bits in three
SRAMs and checks that STATUS, MBIST_FAIL and the TAP's MBIST_STATUS name exactly those three,
that DONE falls during the test, and that traffic works again once the fault is off. The
``latency`` run sends 9- and 139-beat frames so that a long frame starts in the word where the
last one ended, the ``overflow`` run fills the LAN A buffer while ring A's MAC holds a long
frame, and the ``returning`` run sends copies again past the 4-bit age stamp's wrap.

============  ==============  =====================
Run           whole draw      control draw
============  ==============  =====================
first         20 of 30        14 of 20
second        25 of 30        15 of 20 (4 proved)
third         25 of 30        15 of 20 (4 proved)
bar           26              14
============  ==============  =====================

Survivors
---------

The five survivors of the whole draw were each worked through, and none could be caught at the
ports, so the check stays open with them:

- The transmit port reports idle one cycle early, while its last beat is still in the output
  register and the MAC must take it in that cycle. MBIST entry only begins a cycle sooner.
- A wrong index into the cut-through path's saved answers: only fragments under three beats
  save an answer, and they are all ineligible, so every entry reads the same.
- The TAP's data register length compare off by one in bit 0: the length-minus-one branch comes
  first, so the mutated compare differs only at a length that branch already covers.
- The table's sweep-cleared flag without a reset: the table clear that follows every reset sets
  it before the table runs.
- A reader's frame credit inverted: the crossbar's word credits already stop a third descriptor,
  so the mutant only delays some first-word requests by one cycle, which the reader absorbs.

Whether a test could still be found for any of them was not settled. The check stays in the
pending list until it passes.

Survivors worked through
------------------------

Each of the five was then followed through the RTL around its change and run on the bench built
from the mutant check's own mutated design. None changes anything that the interface
specification states at the ports, so no check was added and the bench is as it was. The mutant
check, run again on that bench, gave the third row of the table above.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Survivor
     - Difference at the ports
   * - Transmit port idle with its last beat shown (``u_egress_ring_b``)
     - MBIST entry begins one cycle earlier when that port is the last unit to go idle. A held
       first beat keeps the port's frame open, so the change shows only while a last or closing
       beat is shown, and the MAC must take that beat in the same cycle.
   * - Saved cut-through answers read at a wrong index
     - None. An answer is saved only if it arrives before its head reaches delay stage 6, or
       while an older saved answer is still unused. Lookup answers arrive at stage 6 at the
       earliest and one per cycle in request order, so only the NULL answers of fragments under
       three beats are ever saved, and they are never eligible.
   * - TAP data register length compare
     - None. The changed compare (``7 < length`` for ``7 < length - 1``) differs only at a
       length of 8, where the branch before it decides. The selected length is always 1, 23 or
       32.
   * - Sweep-cleared flag without reset
     - None. The flag is loaded on every clock edge, with 0 while the reset holds the sweep
       idle, and it is read only in the sweep's clear state.
   * - Reader frame credit inverted (ring A buffer, LAN A reader)
     - A first-word request now and then waits one cycle. The six word credits still keep a
       third descriptor out, because two frames of 8 beats or more fill them.

For the first survivor, a test that holds ``tx_tready`` low on a last beat would break the
transmit rules of the interface specification, which let a MAC hold only a first beat, and the
block's answer to that is not specified. The entry time itself is given nowhere to the cycle.

For the last survivor, single frames from ring A on an idle block were timed from the last beat
taken at ring A to the first beat shown at LAN A. All 200 took 29 cycles, and with the mutant
147 took 29 and 53 took 30. The specifications give a latency only for cut-through (10 cycles,
11 with a late answer) and give no figure or bound for a stored frame, so a check of 29 cycles
would test a number of the bench's own. Under load the figure is not fixed even without the
mutant. With ring A at line rate and mixed lengths (64 to 200 bytes), the unmutated design took
28 to 30 cycles and left a few idle cycles at LAN A, and the mutant left about as many. With a
single frame length, LAN A sent a beat in every cycle with and without the mutant.

The two survivors that change timing could be caught only if the interface specification stated
the store-and-forward latency of an idle path or the MBIST entry time after the last transmit
beat. The other three are equivalent at the ports. The whole draw therefore stays one short of
its bar with the default seed.

Store-and-forward latency
-------------------------

The specification now gives the latency of every buffered path on an idle
block, from the last word taken to the first word shown: 29 cycles from a ring
port to each LAN port, 31 from a LAN port to ring A, 31 or 32 to ring B by
the half of the buffer word in which the frame starts, and 29 for a ring frame
that waits for the other ring, with its LAN copies at 30 and 31. The figures
were measured over single frames of 64 to 1528 bytes on every path, and
they did not depend on length, VLAN tag or the bytes of the last beat. The
``latency`` run now sends 9 frames of 8 to 191 beats from each port and 4
waiting frames from each ring, with the buffer half of each frame's start
predicted from the beats stored since the reset, and fails on any figure that
differs. Its other checks and figures are as they were, and the run takes
under 3 s.

The reader mutant with its frame credit inverted is now caught by the
``latency`` run. Both draws were run again on the RTL of commit 9291cb4 and the
bench of commit bdca990 with
``signoff run signoff/thomsonite_rbx.toml --only mutants --out
build/signoff/mut_lat -j 4``::

    all      pass  86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
    control  pass  75 % (at least 70), 15 of 20 caught (4 others proved equivalent)
    27,all,caught,test=latency,"rtl/rbx_buffer_reader.sv:283: u_buffer_ring_a.g_reader[0].g_used.u_reader.frame_credit inverted in 'frame_credits + {1'd0, frame_credit}', in the logic of u_buffer_ring_a.g_reader[0].g_used.u_reader.frame_credits_up"

============  ==============  =====================
Run           whole draw      control draw
============  ==============  =====================
third         25 of 30        15 of 20 (4 proved)
fourth        26 of 30        15 of 20 (4 proved)
bar           26              14
============  ==============  =====================

Both draws now pass their bars. The check still reports a failure, because the
pending list holds a row for the whole draw that nothing fails under any
longer, and that row has to be removed before the check can pass.

The four survivors of the whole draw are those argued above: the transmit
port idle with its last beat shown, which is visible only if a MAC holds a
last beat against the transmit rules, and the saved cut-through answers, the
TAP length compare and the sweep-cleared flag, which are equivalent at the
ports. The five survivors of the control draw were not worked through:

- ``rbx_ctrl.sv:204``, the guard count's compare stuck at 0
- ``rbx_ingress.sv:237``, ``take`` stuck at 1 in the ring A ingress's last-beat term
- ``rbx_ddt.sv:349``, the LAN-side table's ``w_valid`` stuck at 0 in its load term
- ``rbx_egress.sv:182``, ring B's ``~flush`` stuck at 1 in the grant
- ``rbx_regs.sv:233``, ``core_fresh`` stuck at 1

The bench and coverage checks pass on the same bench (``--only
bench,coverage --out build/signoff/bench_lat``), with all twelve runs passing,
98.985% of lines (2,439 of 2,464) and 97.003% of branches (971 of 1,001).
The bench does not check the 30 cycles that a waiting frame and its copies
take before any frame from that ring has cut through after a reset, or the
figures after MBIST.

Control survivors
-----------------

The five survivors of the control draw were then worked through in the same
way, each tried by hand on a copy of the RTL with ``RBX_RTL`` (see the
testbench README). Two gained a test and three change nothing at the ports
under the interface rules.

The guard count's compare stuck at 0 (``rbx_ctrl.sv:204``) leaves the count
running out of the guard after the March test, so the datapath clear lasts 28
cycles instead of 4 and the ports reopen 24 cycles late (307 cycles after
MBIST_DONE rises instead of 283). The ``mbist`` run now reads STATUS back to
back while the March test runs, so that two reads 12 cycles apart bracket the
rise of MBIST_DONE. After each register start it fails if the ports reopen
more than 284 cycles after the end of the first read that shows MBIST_DONE.
That bound is the clear, guard and table clear of the specification's MBIST
steps (268 cycles) and 16 cycles that the bench allows for the control unit's
own guard and registers. The measured figure is 273 and 275 on the design and
297 and 299 with the mutant.

The LAN-side table's write register reloaded while it waits
(``rbx_ddt.sv:349``) lets a commit write jump ahead of a cross-insert that is
already waiting, against the table's write order (cross-insert first, then a
commit), so two new keys of one set land in the opposite ways. The
``duplicates`` run now times a ring A frame, a LAN A frame of the same set and
a LAN B frame so that the cross-insert and the LAN A commit wait together
while the LAN B lookup takes the SRAM, with the LAN B frame moved by one cycle
either way. One more insert into the set then overwrites the older entry. A
LAN B copy of the LAN A frame must be discarded, and a LAN frame with the ring
frame's key must reach both rings. With the mutant the copy is sent to both
rings again and the LAN RX_DUP counters come one short.

Both checks were seen to fail on their mutant and pass on the design. The
mutant check was run again with ``signoff run signoff/thomsonite_rbx.toml
--only mutants --out build/signoff/mut3_1 -j 2``::

    all      pass  86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
    control  pass  85 % (at least 70), 17 of 20 caught (4 others proved equivalent)
    93,control,caught,test=mbist,"rtl/rbx_ctrl.sv:204: the case match for 'if (count == 5'(GUARD_CYCLES - 1)) begin' stuck at 0, in the logic of u_ctrl.count"
    99,control,caught,test=duplicates,"rtl/rbx_ddt.sv:349: u_ddt_lan.w_valid stuck at 0 in '~w_valid', in the logic of u_ddt_lan.w_load"

============  ==============  =====================
Run           whole draw      control draw
============  ==============  =====================
fourth        26 of 30        15 of 20 (4 proved)
fifth         26 of 30        17 of 20 (4 proved)
bar           26              14
============  ==============  =====================

The bench and coverage checks pass on the same bench (``--only
bench,coverage --out build/signoff/bench3_1``), with all twelve runs passing
in 21.6 s of simulation, 98.985% of lines (2,439 of 2,464) and 97.003% of
branches (971 of 1,001). The bench figures are unchanged (line rate 100%,
pass-through 10 cycles).

The three control survivors that remain are these.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Survivor
     - Difference at the ports
   * - ``take`` stuck at 1 in ring A's last-beat term (``rbx_ingress.sv:237``)
     - None. ``r_last`` is then also set in a cycle with ``rx_tlast`` and no
       beat taken, but every reader qualifies it with a valid: the last-beat
       clock gate, the verdict and abort terms, the buffer writer's frame end
       and frame flag, and the cut-through path, whose output only reads the
       last flag of a valid delay stage.
   * - Ring B's grant without ``~flush`` (``rbx_egress.sv:182``)
     - None. Flush is high only from ``rst_req`` to the core reset and during
       the clear after MBIST. In the first case the same flush keeps the
       egress's ``ct_pending`` and ``ct_run`` clear, so a granted frame never
       reaches the port, and all that the grant changes in the cut-through
       path and ring A's ingress is reset 8 cycles later, before any port or
       counter sees it. In the second, ``close_req`` is still high and blocks
       the grant.
   * - ``core_fresh`` stuck at 1 (``rbx_regs.sv:233``)
     - Only for a core reset shorter than its minimum. The register side's
       ready then follows ``rst_req`` alone, which differs only if
       ``rst_req`` falls before the core reset is asserted 8 cycles after it
       rises, that is with ``rst_n`` low for 7 ``clk`` cycles or fewer. The
       specification's Resets section asks for 8.

The MBIST exit bound rests on an allowance of the bench's own, because the
interface specification gives no bound for the reopening after MBIST, and
the design's 283 cycles include a second 8-cycle guard after MBIST_DONE that
the specification's MBIST steps put before it. The write order test depends
on the block's fixed timing on an idle block. If that timing moved by more
than one cycle, the two writes would no longer wait together and the test
would pass without testing the order.

Three table ways
----------------

On the three-way RTL (commit adb1995) the sign-off run's mutant check passed
both bars with 26 of 30 in the whole draw and 15 of 20 in control logic (2
proved). Two control survivors were new, and both sit in the write register of
a duplicate-discard table.

Bit 1 of the ring-side table's write way stuck at 0 (``rbx_ddt.sv:837``)
sends every write meant for way 2 to way 0, and an insert there moves the
set's pointer to way 1. Each set then uses two of its three ways, so the third
new key in a set evicts the first. The specification's Capacity section keeps
an entry until the third insert after it, so a ring copy that follows its twin
after two other keys of its set is delivered to the LANs a second time. At two
ways the fault changes nothing, which is why it first survived here.

The LAN-side table's write register reloaded while its write waits
(``rbx_ddt.sv:354``) swaps the waiting cross-insert and a waiting commit in
every cycle that a lookup holds the SRAM. Since commit 5711ff4 a cross-insert
takes the register from a waiting commit in any case, so the fault shows only
when a lookup takes the SRAM while the cross-insert sits in the register and a
commit also waits. The register then takes the commit, which is written first
if the SRAM is free in the next cycle, against the table protocol's order, and
two new keys of one set land in the opposite ways. The ``duplicates`` run's two write-order sweeps never make that
case.

Both now have tests:

- The table unit testbench has a ``ways`` test. From every pointer start, a
  set must hold all its ways' keys, and each further insert must evict exactly
  the oldest key still held. ``run.sh --broken`` plants both faults. The
  ``ways`` test catches the first at three and four ways, where the first key
  of a filled set is already a miss, and the existing ``order`` test catches
  the second.
- The ``duplicates`` run fills one ring-side and one LAN-side set with three
  new keys, whose copies must all be discarded. A fourth key follows, after
  which a copy of the second key must still be discarded and one of the first
  must be new. A third write-order sweep places the ring frame at the turning
  offset and one cycle before it, where the cross-insert waits no later than
  the commit, and every LAN B offset from 0 to 14 must leave the cross-insert
  first.

On the design the third sweep gives ``xxxxxxxxxxxxxxx xxxxxxxxxxxxxxx``, and
with the second fault, on the mutant check's own mutated design, it gives
``xxxxxxxcxxxxxxx xxxxxxxxcxxxxxx``. With the first fault the three copies
in the ring-side set are delivered again. Planted in both tables through
``RBX_RTL``, the same fault also fails the LAN-side set. All twelve runs pass
with ``bash tb/run.sh`` in 23.3 s of simulation (the ``duplicates`` run takes
5.3 s, from 4.2 s), and the unit testbench passes with all seven planted
faults caught.

The mutant check was run again on commit cfbfb22 with ``signoff run
signoff/thomsonite_rbx.toml --only mutants -j 4 --out build/mutants4/so``::

    all      pass  86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
    control  pass  85 % (at least 70), 17 of 20 caught (2 others proved equivalent)
    92,control,caught,test=duplicates,"rtl/rbx_ddt.sv:837: u_ddt_ring.w_way[1] stuck at 0 (Yosys's $dff, pin Q, bit 1 of 2)"
    101,control,caught,test=duplicates,"rtl/rbx_ddt.sv:354: u_ddt_lan.w_valid stuck at 0 in '~w_valid', in the logic of u_ddt_lan.w_load"

================  ==============  =====================
Run               whole draw      control draw
================  ==============  =====================
three ways        26 of 30        15 of 20 (2 proved)
with the tests    26 of 30        17 of 20 (2 proved)
bar               26              14
================  ==============  =====================

The seven survivors that remain are the ones argued above for two ways. Since
then the RTL changed in the table's write register, the buffers' lag rule, the
control unit and the core reset tree. Of the modules that hold a survivor only
the table changed, in its write register, which the sweep-cleared flag does
not use. Each argument was checked again against the present RTL by reading
it, without a new simulation.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Survivor
     - Why the argument still holds
   * - Transmit port idle with its last beat shown (``rbx_egress_port.sv:231``)
     - Unchanged. It is visible only if a MAC holds a last beat, and the
       interface specification's transmit rules still let a MAC hold only a
       first beat.
   * - Saved cut-through answers (``rbx_pass.sv:157``)
     - Unchanged. The table's answer latency did not move, so only the NULL
       answers of fragments under three beats are saved.
   * - TAP length compare (``rbx_tap.sv:143``)
     - Unchanged. The changed compare still differs only at a length of 8,
       where the branch before it decides, and the lengths selected are now
       1, 25 and 32.
   * - Sweep-cleared flag without reset (``rbx_ddt.sv:900``)
     - In reset the sweep is idle and ``func_en_q`` is 0, so the flag still
       loads 0 at the first clock edge, and it is read only in the clear
       state.
   * - ``take`` stuck at 1 in ring A's last-beat term (``rbx_ingress.sv:237``)
     - The lag fix changed only the buffers' backlog, and every reader of
       ``r_last`` still qualifies it with a valid.
   * - Ring B's grant without ``~flush`` (``rbx_egress.sv:182``)
     - The region reset stages assert at once with the core reset, 8
       cycles after ``rst_req``, and delay only the release, so the granted
       frame is still reset before any port or counter sees it.
   * - ``core_fresh`` stuck at 1 (``rbx_regs.sv:233``)
     - The registers now take the control column's reset, which also asserts
       at once with the core reset, 8 cycles after ``rst_req`` rises. The
       mutant still differs only for ``rst_n`` low for 7 cycles or fewer,
       below the Resets section's minimum of 8.

No test was added for these seven. The check's whole draw stays exactly at
its bar, so one new survivor there would fail it.

Held heads at MBIST entry
-------------------------

The transmit port's idle report with ``~tx_tvalid`` stuck at 1 in
``~tx_tvalid | (show & trunc)`` (``rbx_egress_port.sv:232``, drawn in
``u_egress_ring_b``) still survived, so the ``mbist`` run gained a case for the
MBIST entry rules of the interface specification (D20). MBIST is started from
MBIST_CTRL while both ring MACs hold the first beat of one 400-byte LAN A
frame, with STALL at 400. Ring B takes its beat after 150 cycles, and its
frame must arrive whole while STATUS still shows the earlier run's
MBIST_DONE. Ring A holds its beat through MBIST, and the beat must stay shown
and end in one closing beat once taken.

The bench was built with ``RBX_RTL`` on a copy of the RTL in which that term
is ``1'b1`` in every transmit port, and the ``mbist`` run was run on both.

=============  ========  ===============================================
RTL            mbist     Difference in the run's log
=============  ========  ===============================================
design         PASS      none
mutant         PASS      the TAP-started run reopens at cycle 22952, not
                         22953
=============  ========  ===============================================

The case does not catch the mutant. A first version that held each of the
four MACs in turn, under and past STALL in eight MBIST runs, passed on the
mutant too, with the reopening one cycle early after the holds under STALL at
the ring ports. While a first beat is held, the rest of its frame stands in
the port's hold queue or is still being read, and either keeps the egress
from reporting idle, so the mutated term matters only while a last or closing
beat is shown. The MAC must take that beat in the same cycle, and MBIST entry
only begins one cycle sooner, which the interface specification does not
state to the cycle. The argument of the survivors above therefore stands. The
eight-run version cost about 49,000 cycles and was cut to the one MBIST run
above, about 7,900 cycles.

The case's own checks were seen to fail on a copy of the RTL whose control
unit ignores the transmit idle flags (``tx_idle`` replaced by ``4'hF`` in
``rbx_ctrl.sv``), where the run ends with 7 errors, among them::

    ERROR ... cycle 25621: held heads: MBIST_DONE fell (STATUS 00000004) before ring_b's held frame ended
    ERROR ... cycle 31066: held heads: ring_b sent 0 frames whole, expected its held one

With the case, the twelve sign-off runs pass in 32.7 s of simulation (mbist
4.4 s), and all 21 runs pass in 76.5 s. Sign-off's mutant check, run again with the
case on commit 56d08db, caught 25 of 30, with the same five survivors.
