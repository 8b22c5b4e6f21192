Release 1.1 sign-off
====================

The layout of release 1.1 is built by the flow of commit edf717c from the netlist of release 1.0
(final DEF md5 5e26ee63e89ac992...; the hand-off views of commit f553fc8 come from it). These runs
judged it.

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - Run
     - Commit
     - Gave
   * - ``make finish gds views picture THREADS=8``, from the placement on
     - edf717c
     - the layout, its views and picture; stage figures below
   * - ``signoff run signoff/thomsonite_rbx.toml --record --only
       placement,slack,power,routing,constrained,exceptions,size -j 6``
     - edf717c
     - ``SIGNOFF PARTIAL``: 6 passed, slack open (pending); setup -0.0206 ns, hold +0.0673 ns, 267.4 mW in the line-rate window, 3.505 mm2 of cells, 14.75 m of wire, 13 figures written to ``runs/signoff.csv``
   * - ``signoff run signoff/thomsonite_rbx.toml --only drc -j 4``, every rule set of the kit
     - edf717c
     - started at -j 4; its outcome is below
   * - ``bash .ci/run`` from a clean clone, empty HOME
     - the commit of this record
     - see Landing checks below

``signoff run signoff/thomsonite_rbx.toml --only parasitics,power,ir -j 6`` on commit 3701a1b
(about 44 minutes) passed: 267.4 mW in the line-rate window, worst drop 5.07 mV on VDD and 4.95
mV on VSS (0.42% and 0.41%), so 6.34 mV at 1.25 times against 24 mV. On its current files
``make check-em`` passed (worst Metal1 rail 0.561 mA/um at 1.25 times, 56.1% of the LEF limit and
80.2% of the 0.700 mA/um bar, every cell-pin row judged by its rail) and ``make tap-currents``
gave 222.8 mA a rail, 61.9 and 62.0 mA at the west taps at 1.25 times.

Not run on this layout: the whole sign-off run with ``--record``, the release run and ``make
signoff SIGNOFF_FLAGS=--release`` from a clean checkout. The release run allows nothing open,
and the pending list holds the setup miss below; the whole run's other checks are those that the
landing checks and the runs above make, each named with its result.

Timing along the flow
---------------------

Worst setup and hold slack at the slow corner by the flow's own timing (the stage reports), with
release 1.0's layout of commit d557ba4 beside it. The estimates before routing now take the
extraction rules and the LEF's via resistances.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Stage
     - Release 1.0 (setup, hold)
     - Release 1.1 (setup, hold)
   * - Placement, after repair
     - +0.312, -0.641 ns
     - -0.207, -0.653 ns
   * - Clock tree, after repair
     - +0.211, +0.050 ns
     - 0.000, +0.051 ns
   * - Routing stage, after global route and after its repair
     - +0.111 and -0.586, -0.136 and +0.051 ns
     - -1.056 and -0.398, -0.024 and +0.052 ns
   * - Routed layout, extracted, before the first ECO
     - -1.196, -0.018 ns
     - -0.314, +0.015 ns
   * - First ECO round
     - 3,086 cells new, resized or moved
     - 2,455 cells
   * - Later rounds
     - 446 cells
     - 365, 78, a hold stage with nothing to mend, 43 cells
   * - Final, flow's timing
     - +0.076, +0.071 ns
     - -0.047, +0.068 ns

From the tree stage to the extracted routed layout release 1.1 loses 0.314 ns, against 1.407 ns
in release 1.0, and 0.398 ns to the routing stage after its repair, against 0.797 ns: the aim of
0.25 ns is not met. The tree stage itself ends at 0.000 ns, where release 1.0's ended 0.211 ns
over, so part of the gain is a tree stage that now reads its wires as extraction will.

The setup miss
--------------

Sign-off's slack check finds two endpoints short, in the func and mbist modes at slow: the ring B
receive path from ``ring_b_rx_tdata[21]`` through the lookup compare to
``u_ingress_ring_b.lookups_open[1]`` and ``[2]``. Its delay lies in two repeated wires of about a
millimetre each, before and after the compare; the port's budget (2.3 ns) counts from the register
nearest the mean clock arrival, which sign-off and the flow pick differently on their own
extractions (the flow's last ECO round read the path 86 ps over with scan_en free, 13 ps short
with 150 ps of extra margin, and its final report 47 ps short). No ECO round shortened the wires.
The miss stands in ``signoff/pending`` for both modes. Placement must bring the lookup compare
nearer the pins to close it.

DRC with every rule set
-----------------------

``signoff run signoff/thomsonite_rbx.toml --only drc -j 4`` on commit edf717c, started at 01:24,
was still running its longest extra rule set (``extra0``, one core) after 2 h 45 min, when this
record was last written, and had given no verdict. The rule databases of the parts already done
held no marker: the main deck's ``front``, ``back`` and ``wells`` parts and the extra sets 1 to 5
(0 items in each ``.lyrdb``, counted in the run's folder). The extra set 0 and the verdict are
open.

Landing checks
--------------

``bash .ci/run`` from a clean clone of commit 03ff1cf with an empty HOME rebuilt the layout bit
for bit (final DEF md5 5e26ee63...) and ended ``14 passed, 1 failed`` in about 52 minutes (the
flow alone 1,273 s, with its four timing rounds). The failed item was the routed layout's sign-off
checks, which found two misses besides the pending setup miss:

::

    FAIL  electrical   25 of 28 items passed, 691 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_reset_east.u_scan_bypass/S 1.711 ns (at most 1.5)
    FAIL  clocks       30 of 33 items passed, 1382 s
            fail slew/func/typ_1p20V_25C: 232.62 ps (at most 150), u_read_xbar.u_lan_a_from_ring_b.g_word[1].entry[19]$_DFF_P_/CLK; 1 of 34402 pins over

Both stand open in ``signoff/pending`` with the setup miss (each in the func, shift and mbist
modes). ``signoff run signoff/thomsonite_rbx.toml --only clocks,electrical -j 6`` on commit
3701a1b then ended ``SIGNOFF PARTIAL`` with both checks ``OPEN`` and exit status 0, which the
landing checks accept. The first is the scan_mode select of the east reset stage's bypass multiplexer, a net that
crosses the block and that the timing rounds, which hold scan_mode constant in the functional
mode, leave unbuffered; the ECOs reported this one slew unmended in every round. The second is a
single clock pin at the typical corner, which the ECO's clock upsizing, timed at slow and fast,
does not see. Every other landing check passed: the flow, the floorplan check, the early sign-off
on the placement, equivalence of the final netlist to the RTL, the scan shift through every chain,
the four-state reset check, the model tests, the five unit benches and the function checks
(``lock``, ``design``, ``bench``, ``coverage``, ``mutants``).
