# Thomsonite-RBX

Thomsonite-RBX is the HSR-PRP coupling RedBox of a substation redundancy gateway. It joins an
HSR ring (ring A and ring B) to the two LANs of a PRP network (LAN A and LAN B). Each of its four
Ethernet ports is a 64-bit AXI4-Stream per direction at 156.25 MHz, so each of the eight streams
moves 10 Gb/s. Ring frames pass on round the ring cut-through and are delivered once to each LAN
with their HSR tag replaced by a PRP trailer. LAN frames enter the ring once in each direction
with the trailer replaced by a tag. Two duplicate-discard tables, one for the ring side and one
for the LAN side, drop the later copies. The block also has AXI4-Lite registers and counters,
memory BIST on every SRAM and an IEEE 1149.1 TAP. It is built in IHP SG13G2 as one flat level,
`thomsonite_rbx`, of about 126,000 cells and 22 SRAMs (three table ways), on a 5745.60 x
1436.40 um strip.

![Layout of the routed block](doc/layout.png)

The picture shows the routed layout of flow commit e6e71c6: the four 2x2 buffer blocks, ring
buffers to the north and LAN buffers to the south, and the three table pairs in the centre column.

## Repairs after release 1.1

Nine faults at the block's ports were mended in the RTL after release 1.1: commits of frames that
took other frames' status after bursts of one-beat frames, the LSDU size (now n - 18, or n - 22
with a VLAN tag, as IEC 62439-3 counts it), a slow reader that made readers that keep up lose
frames (now a per-reader pin limit, design review R46), a cut-through head held right behind a
held frame, a TAP MBIST start that survived core resets, forgotten table entries that came back
with short age ticks, a duplicate without LAN room counted as an overflow, MBIST_STATUS mixing
two states at a core reset, and the buffer's collision assertion on legal traffic. Each has a
test that failed on the RTL before the repair and passes now; the causes, mends and tests are in
[runs/function_repairs.rst](runs/function_repairs.rst), and the documents were corrected with
them. The block was then laid out again from synthesis by the flow of commit 7ef5a28 (final DEF
md5 9d7dfe0a), whose timing rounds judge the clock nets, and in the last round the input-port
paths, also on wires extracted with the cells' views. The flow of commit e6e71c6 routes the
clock nets ahead of the signals, which ended a clock-path slew miss of 7ef5a28's layout, and its
layout (final DEF md5 c0815b8a, same netlist and placement) is the current one
([runs/clock_first_layout.rst](runs/clock_first_layout.rst)).

## Release 1.1

Release 1.1 re-lays the frozen netlist out with every port register beside its pin, the control
units held in the control column, placement and routing estimated as extraction measures, the
grid judged at the power of the workload's line-rate window with five-cut rail stacks under the
taps, hand-off constraints for every mode and corner, the four-state bench fixed and range
assertions on every array index that synthesis warned of. Its layout is built by the flow of
commit 53d64fd (final DEF md5 d3137238), whose timing rounds mend the three sign-off misses of
the first 1.1 layout (commit edf717c): the scan_mode nets, a register far from its clock leaf,
and the ring B lookup compare's input paths. What changed, why, and the figures before and after
are in the [release notes](doc/release.rst); the runs that judged it are in
[runs/signoff_release_1_1.rst](runs/signoff_release_1_1.rst) and
[runs/release_1_1_closure.rst](runs/release_1_1_closure.rst).

Release 1.0 is commit 9757c31, whose layout is that of commit d557ba4; its figures are in the
release notes and [runs/signoff_release.rst](runs/signoff_release.rst).

## Targets and results

Timing, power and grid figures come from the layout of flow commit e6e71c6 (final DEF md5
c0815b8a...), which routes the clock nets first: sign-off's checks run in parts on commit 08defef
after its whole run ran out of memory, the project's clock-slew, current-density and tap-current
checks on sign-off's files, and `make views`, recorded in
[runs/clock_first_layout.rst](runs/clock_first_layout.rst). Its netlist and placement are those
of flow commit 7ef5a28 bit for bit, so the floorplan figures of `make check-floorplan` on 7ef5a28
([runs/function_repairs.rst](runs/function_repairs.rst)) hold for it. Release 1.0's figures are
in the [release notes](doc/release.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at slow (1.08 V, 125 C), every mode, 0.2 ns uncertainty, 5% OCV | 6.4 ns, slack >= 0 | +0.026 ns (7ef5a28: +0.0056 ns) | sign-off `slack` on e6e71c6 |
| Hold at slow and fast, every mode, 50 ps | slack >= 0 | +0.0665 ns | sign-off `slack` on e6e71c6 |
| Transitions, every pin but clock paths, every mode and corner | 1.5 ns | passes | sign-off `electrical` on e6e71c6 |
| Clock-path slew at every clock pin, every corner and mode | 150 ps | 139 ps at slow, 107 ps at typical, 87 ps at fast, the same in every mode (7ef5a28: 445 ps at slow at one clock buffer input) | `make check-clock-slew` on sign-off's parasitics of e6e71c6 |
| Port register to its pin, every port | within 100 um (project bar) | median 28 um, worst 52 um, all 690 judged ports | `make check-floorplan` on 7ef5a28 |
| Reset stage loads in their region or the next | every load | all but 5 listed unit groups (201 flops) of the egress and ingress logic | `make check-floorplan` on 7ef5a28 |
| Ring-to-ring pass-through, first word in to first word out | at most 11 cycles | 10 cycles | bench run `latency` on the repaired RTL |
| Utilization of the area left by macros and 20 um halos | 62% | 63.1% | `make check-floorplan` on 7ef5a28 |
| Outline | 4:1, at most 8.45 mm2 | 5745.60 x 1436.40 um, 4.000:1, 8,252,980 um2 | `make check-floorplan` |
| Power at the typical corner, line-rate window of the workload | none (the plan estimated 270 mW) | 325 mW in the window (267.4 mW on the first 1.1 layout) | sign-off `power` on e6e71c6 |
| Static IR drop at 1.25 x the window's power | 2% | 0.76% at 1.25 x (0.61%, 7.27 mV, VDD, at the window's power; VSS 0.44%) | sign-off `ir` on e6e71c6 |
| Grid current density at 1.25 x the window's power, every wire, via and cell-pin row | 70% of the LEF limit | 0.533 mA/um at most (Metal1 rail, VDD) against the 0.700 mA/um bar; every row passes; 270.5 mA a rail, 51.4 to 55.7 mA a tap | `make check-em` and `make tap-currents` on sign-off's currents of e6e71c6 |
| DRC, every rule set of the kit | 0 | 0 markers in the main deck's three parts on the GDS of e6e71c6; the extra rule sets ended without a verdict (the process ran out of memory); on the first 1.1 layout 0 in the extra sets 1 to 5, extra set 0 unfinished | sign-off `drc` alone on 08defef, [runs/clock_first_layout.rst](runs/clock_first_layout.rst) |
| Synthesized cells | about 100,000 | 126,084 (120,872 at release 1.1) | sign-off `size` on 08defef |
| Array indices in range | every run | 12 index signals asserted, none fired | every bench run, [runs/array_bounds.rst](runs/array_bounds.rst) (the repaired RTL's runs included) |
| Testbench in four states, RTL and final netlist | pass | **11 of 12** on the final netlist of e6e71c6 (`returning` fails, 42 errors); `returning` passes on the RTL in four states; 12 of 12 on each at release 1.0 | `make gate-runs` on 08defef, [runs/clock_first_layout.rst](runs/clock_first_layout.rst) |
| Standalone SDC against the block's own port slacks | within 1 ps | 0.0 ps in all nine | `make views` on e6e71c6 |

## What is closed and what is open

The design is **not signed off**: neither release 1.1 nor the repaired design after it. Release
1.0 (commit 9757c31) stays the signed-off release: its release run gave `SIGNOFF PASS` with 32
checks and nothing pending ([runs/signoff_release.rst](runs/signoff_release.rst)), but its RTL
holds the nine faults above.

Closed after release 1.1:

- The clock-path slew: the flow of e6e71c6 routes the clock nets ahead of the signals, and the
  tree net that the router had led 2,201 um round a LAN B buffer SRAM now takes the channel
  between the SRAMs (547 um). The project's check on sign-off's parasitics reads at most 139 ps
  at slow, 107 ps at typical and 87 ps at fast in every mode, against 150 ps
  ([runs/clock_first_layout.rst](runs/clock_first_layout.rst)).
- The loss from the tree stage to the extracted routed layout is 0.205 ns on the layout of
  e6e71c6 (+0.069 ns after the tree, -0.136 ns routed, before the first ECO round), within the
  0.25 ns aimed at; release 1.1's layout lost 0.31 ns.
- The nine faults at the ports, each at its cause, with a test that failed before
  ([runs/function_repairs.rst](runs/function_repairs.rst)). The eight top-level runs that test
  them (`tb/repair_runs.txt`) run beside sign-off's twelve, which is as many runs as sign-off's
  bench takes.
- On the layout of 7ef5a28 sign-off's `slack` (57 of 57 items, setup +0.0056 ns, hold
  +0.0665 ns), `electrical` (28 of 28), `clocks` and the rest of the landing checks' layout list
  pass, every port register lies within 100 um of its pin, and `lan_b_tx_tready` and the B
  buffers' MBIST enable flops are no longer listed misses.
- The last timing round judges the input-port paths also on wires extracted with the cells'
  views and adds the difference to their margin, and may delay a port register's clock up to
  100 ps after the mean arrival: the ring B lookup compare's path, 24 ps short at sign-off on the
  first layout of this RTL, passes.

Closed in release 1.1:

- Every port register lies within 100 um of its pin (median 28 um), against 1.5 to 1.8 mm for the
  transmit registers of three ports in release 1.0; the control units stay in the control column
  and no table flop enters it. The floorplan check holds both, with two planted faults.
- The grid is judged at the power of the workload's line-rate window (the locked limits'
  `[power]` window); Metal5 is sized from it, the rails' stacks under the taps have five cuts, and
  `make check-em` judges every cell-pin row by the rail beside it
  ([runs/grid_at_peak.rst](runs/grid_at_peak.rst)).
- The testbench runs `resets` and `axil_reset` pass in four states on the RTL and the netlist,
  each check seen failing on a planted netlist fault ([runs/gate_level.rst](runs/gate_level.rst)).
- Every array index that synthesis warned of is asserted in range in every bench run; none fired,
  and a planted out-of-range index fires in unit, top-level, sign-off and four-state runs
  ([runs/array_bounds.rst](runs/array_bounds.rst)).
- The hand-off constraints are one file per mode and corner, each read back alone within 1 ps of
  the block's own port slacks ([views/](views/)).
- Placement and routing estimate wires as extraction does: the loss from the tree stage to the
  extracted routed layout fell from 1.41 to 0.31 ns, and the first ECO changes 2,455 cells
  against 3,086.
- `make signoff` leaves the layout picture unchanged (no time chunk).
- The three sign-off misses of the first 1.1 layout: sign-off's slack, electrical and clocks
  checks passed on the layout of 53d64fd (setup +0.0096 ns, hold +0.0673 ns). The timing rounds
  repair the scan_mode nets with their case analysis lifted, drive a register far from its clock
  leaf through a buffer, and delay the clocks of the ring B lookup compare's registers and other
  port registers with room on their other paths
  ([runs/release_1_1_closure.rst](runs/release_1_1_closure.rst)).

Open:

- **Sign-off runs**: the whole run with `--record` on 08defef ran out of memory after 85
  minutes, with eleven checks passed. Its other checks then passed in parts on the same layout
  (slack, electrical, corners, power, parasitics, ir, routing, macros, LVS, exceptions, clocks,
  constrained, sdc, coverage, gatesim, rtl and the seven planted faults; the goals cannot be
  judged by a run in parts), but DRC's extra rule sets ended without a verdict, since that
  process ran out of memory too, and the release run and `make signoff SIGNOFF_FLAGS=--release` from a
  clean checkout were not made. The power in the workload's line-rate window rose to 325 mW
  from 267.4 mW on the first 1.1 layout with the repaired RTL; the cause was not looked into.
- **Four-state netlist runs**: `make gate-runs` on the final netlist of e6e71c6 passes 11 of the
  12 runs, and `returning` ends with 42 errors: from cycle 11,584, where the run sets a 64-cycle
  age tick, frames whose keys the tables should still hold are delivered again. The run passes
  on the RTL in the two-state simulator and in sign-off's `gatesim` check on the same netlist.
  It also passes on the RTL in four states, and the equivalence check passes,
  which points to a value that starts unknown and that the netlist carries otherwise than the
  RTL: the LAN table's sweep reads set 0 two cycles before the table clear after reset begins,
  while the ways hold no written data, and the netlist carries the unknown expired flag into
  the sweep-pass counter and then the age-tick counts, where the RTL's `if` takes it as false.
  Whether the early read can matter in silicon was not judged ([runs/clock_first_layout.rst](runs/clock_first_layout.rst)).
- **Mutants** (listed in `signoff/pending`): the draw moved with the repaired expressions, and 25
  of 30 are caught against a bar of 26 (the control draw passes, 18 of 20), since the `returning`
  run now catches a sweep that judges a set by another set's read. The five survivors lie in the
  egress port's idle term, the buffer writer's first-beat flag, the pass-through unit's saved
  answers, the TAP's DR length and the table sweep's clear. None changes anything that the
  interface specification defines at the ports, and two change no output at all, which the
  check's proof did not settle in its time
  ([runs/function_repairs.rst](runs/function_repairs.rst)).
- **Extraction in the timing rounds**: the rounds extract each stage without the cells' views,
  the final stage with them. On the layout of 7ef5a28 a ring B input path read over 0.3 ns in the
  last round, -0.225 ns in the final stage and -0.024 ns at sign-off, so sign-off lies between
  the two, nearer the rounds'. The last round now adds the difference to the input-port paths'
  margin and judges the clock nets on the views' wires; the other paths keep the rounds'
  extraction (design review R41).
- **Repair tests**: the top-level `collision` run's random load did not fire the old assertion
  (the buffer unit test did); the repair runs were not run again on the old RTL once they had
  learned the repaired rules; `runts` checks its counters against bounds; the reference model's
  buffer still releases in arrival order. The record of the function repairs lists them.
- The egress units of ring A, ring B and LAN B and two event flops of each B ingress lie two
  regions from their reset stages: 201 flops in five listed groups of the floorplan check. Holding the units in their bands or quarters overflowed the table column's
  channels in 14 placement trials ([runs/unit_regions.rst](runs/unit_regions.rst)); a floorplan
  with more room across the column, or a pipeline stage on the far channels, would close it.
- The floorplan check judges 690 ports; 28 whose logic reaches no register within two gates
  (valid and ready inputs with wide fanout, unused AXI address bits and the top write-data bits)
  are named in its output but not judged.
- Sign-off picks the port budgets' reference register otherwise than the flow, so a single port
  slack read with the standalone SDCs can differ from sign-off's by up to 165 ps (measured on
  release 1.0's layout).
- The extra DRC rule set 0: on the first 1.1 layout its run (one core) had not finished after 2 h
  45 min; the other sets and the main deck's parts held no marker, but the run gave no verdict.
- A reader that falls behind its source loses frames at its own port, and a long frame whose
  first beat a slow port holds for more than about 9 cycles while its buffer fills at line rate
  is lost there (release notes, Traffic and the lag limit).
- From release 1.0 and unchanged: the testbench's `mbist` run times the 283-cycle reopening on the
  RTL only to about 10 cycles (exact at gate level); no metal fill, so the kit's density rules are
  not run.
- The landing checks take 73 minutes (31.5 at release 1.0), over the 30 aimed at: sign-off's
  function checks take 56 of them beside the flow.

## Building and testing

The landing checks are `bash .ci/run`. It runs the reference model's tests, the unit
testbenches, the top-level benches under `tests/top` (the repair runs and the lag limit bench)
and the sign-off command's function checks (`lock`, `design`, `bench`, `coverage`,
`mutants`) beside the layout at full size. Once the final layout exists, the sign-off command's
layout and timing checks run in the background, beside the floorplan check, the early sign-off
on the placement, the equivalence of the last netlist to the RTL, the scan shift through every
chain and the four-state reset check. It closes with `N passed, N failed`. From a clean clone of
commit adb9737 with an empty HOME it rebuilt the layout bit for bit (final DEF md5 9d7dfe0a...)
in 1,003 s and ended `17 passed, 2 failed` in 4,373 s (73 minutes), at most 27.4 GB in use. The
two failures were sign-off verdicts that the pending list then settled: three rows for sign-off's
`clocks` check under which nothing failed (removed) and the mutant check's 24 of 30 (listed);
nothing else changed after that run but records and documents
([runs/function_repairs.rst](runs/function_repairs.rst)). Release 1.0's landing checks took 31.5
minutes, release 1.1's 82 ([runs/landing_checks.rst](runs/landing_checks.rst)). They were not
run again after the flow of e6e71c6 and the new `returning` test: the flow built the
layout from synthesis at eight threads (final DEF md5 c0815b8a...) in a work tree, and
sign-off ran its checks on that layout in parts, as above.

| Command | What it does |
|---|---|
| `make synth` | synthesis of the RTL that `design.json` lists |
| `make place` | floorplan, scan flops, power grid, placement and scan stitching |
| `make cts route eco finish gds` | clock trees, routing, timing ECO, final layout and GDS |
| `make views` | hand-off views: LEF with the supply taps, Liberty for each corner, netlist, SPEF, SDC |
| `make check-floorplan` | outline, utilization, keep-outs, pin sides and order, macro orientation, chains, layers |
| `make checks` | scan shift through every chain, four-state reset, grid current density, clock-path slew, metal density, the testbench runs on the final netlist |
| `make gate-runs` | every testbench run on the final netlist, timing MBIST and following the TAP |
| `make tap-currents` | the current at each supply tap, from the drop analysis |
| `make density` | metal density per layer of the final GDS, against the kit's density rules, for the chip's fill |
| `make equiv` | equivalence of the flow's last netlist to the RTL |
| `make model` | the Murphi models of the duplicate-discard protocol (needs the Debian package `rumur`; not in CI) |
| `make signoff` | every stage to GDS and the views, a run of the drop analysis that the planted faults read, then the whole sign-off command and the project's own checks; `SIGNOFF_FLAGS=--release` makes it the release run |
| `signoff run signoff/thomsonite_rbx.toml -j 8 --record` | a sign-off run that writes its figures to `runs/signoff.csv`, which later runs and releases are held to |
| `bash tb/run.sh` | the top-level testbench, every run |

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` is
signed off. Synthesis, layout, simulation and equivalence use the installed tools that
[tools/README.rst](tools/README.rst) names, with their versions and the step each one runs. The
layout scripts keep to OpenROAD's commands. KLayout merges the GDS, and ImageMagick scales the
layout picture. The IHP SG13G2 kit is taken from `$PDK_ROOT`.

## Documents

| Document | Contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | the specification: traffic, units, memories, table protocol, floorplan, grid, clocks, resets, test, derived sizes and margins, RTL freeze |
| [doc/interface.rst](doc/interface.rst) | ports, stream rules, frame formats, registers, TAP, and the outcome wherever requests meet |
| [doc/integration.rst](doc/integration.rst) | what the chip must provide and what it receives |
| [doc/release.rst](doc/release.rst) | release 1.0: the hand-off views, the figures against the targets with their runs, and the known limits |
| [views/README.rst](views/README.rst) | the committed hand-off views and how to regenerate them |
| [doc/design_review.rst](doc/design_review.rst) | the design review's cases, fixes and the runs that cover them |
| [model/](model/) | the frame-level reference model and the Murphi protocol models |
| [tb/README.rst](tb/README.rst) | the top-level testbench and its runs |
| [runs/](runs/) | the table of runs and a record of each run that decided something |
