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
