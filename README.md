# Thomsonite-RBX

Thomsonite-RBX is the HSR-PRP coupling RedBox of a substation redundancy gateway. It joins an
HSR ring (ring A and ring B) to the two LANs of a PRP network (LAN A and LAN B). Each of its four
Ethernet ports is a 64-bit AXI4-Stream per direction at 156.25 MHz, so each of the eight streams
moves 10 Gb/s. Ring frames pass on round the ring cut-through and are delivered once to each LAN
with their HSR tag replaced by a PRP trailer. LAN frames enter the ring once in each direction
with the trailer replaced by a tag. Two duplicate-discard tables, one for the ring side and one
for the LAN side, drop the later copies. The block also has AXI4-Lite registers and counters,
memory BIST on every SRAM and an IEEE 1149.1 TAP. It is built in IHP SG13G2 as one flat level,
`thomsonite_rbx`, of about 128,000 cells and 22 SRAMs (three table ways), on a 5745.60 x
1436.40 um strip.

![Layout of the routed block](doc/layout.png)

The picture shows the routed layout of flow commit 2dd773d: the four 2x2 buffer blocks, ring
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
clock nets ahead of the signals, which ended a clock-path slew miss of 7ef5a28's layout in its
layout (final DEF md5 c0815b8a, same netlist and placement)
([runs/clock_first_layout.rst](runs/clock_first_layout.rst)).

Two more repairs followed, in one new layout. The buffer readers had a fixed pin limit of 232
beats, which skipped frames that a LAN reader took with room while it waited at its port behind
the other ring's frame, so the key reached neither LAN. A reader now skips a frame only past two
lag limits judged against the frame (design review R47, testbench run `shared_port`). The tables'
sweep read a set before the table clear after reset, which turned the sweep state unknown in the
four-state netlist run `returning`; it now waits for the clear. The flow of commit 2dd773d
extracts its ECO stages with the vias' resistances, as the final stage does, and routes the
clock nets that the last ECO round adds first. Its layout (final DEF md5 989a813c) is the
current one ([runs/lag_limits_layout.rst](runs/lag_limits_layout.rst)).

The third change after release 1.1 is again in the buffer readers. The stored-frame lag limit
assumed that minimum frames arrive at line rate while a frame is read, so a reader that waited
at its port behind another source's frame, with a few short frames stored behind its own,
skipped a frame that it had taken with room: at both LANs, whose twin was then discarded, and
at a ring port. That limit now binds only a reader whose port's MAC has held first beats for
32 cycles since the reader last caught up, or every reader while fewer than 8 descriptors are
free; the space limit binds every reader as before (design review R48, testbench runs
`stored_frames` and `stored_frames_ring`). The layout was run again with it, on a die that
takes the 2.5% that the limits allow for changes after RTL freeze, and with ECO rounds that
split a clock net over the slew aim whatever it drives
([runs/stored_frames_layout.rst](runs/stored_frames_layout.rst)).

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

Figures come from the layout of flow commit 2dd773d (final DEF md5 989a813c...): sign-off's whole
run with `--record` on commit aa85235, the project's checks on its files and on the layout, and
`make views`, recorded in [runs/lag_limits_layout.rst](runs/lag_limits_layout.rst). Release 1.0's
figures are in the [release notes](doc/release.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at slow (1.08 V, 125 C), every mode, 0.2 ns uncertainty, 5% OCV | 6.4 ns, slack >= 0 | +0.0433 ns (e6e71c6: +0.026 ns) | sign-off `slack` on 2dd773d |
| Hold at slow and fast, every mode, 50 ps | slack >= 0 | +0.0653 ns | sign-off `slack` on 2dd773d |
| Transitions, every pin but clock paths, every mode and corner | 1.5 ns | passes | sign-off `electrical` on 2dd773d |
| Clock-path slew at every clock pin, every corner and mode | 150 ps | **210 ps at slow, 175 ps at typical** at two clock buffer inputs, 149 ps at fast, every mode (e6e71c6: 139 ps at slow) | `make check-clock-slew` on sign-off's parasitics of 2dd773d |
| Port register to its pin, every port | within 100 um (project bar) | median 28 um, worst 44 um, all judged ports | `make check-floorplan` on 2dd773d |
| Reset stage loads in their region or the next | every load | all but 5 listed unit groups of the egress and ingress logic | `make check-floorplan` on 2dd773d |
| Ring-to-ring pass-through, first word in to first word out | at most 11 cycles | 10 cycles | sign-off `bench` on aa85235 |
| Utilization of the area left by macros and 20 um halos | 62% | **64.3%** (listed miss; 63.1% on 7ef5a28) | `make check-floorplan` on 2dd773d |
| Outline | 4:1, at most 8.45 mm2 | 5745.60 x 1436.40 um, 4.000:1, 8,252,980 um2 | `make check-floorplan` |
| Power at the typical corner, line-rate window of the workload | none (the plan estimated 270 mW) | 328.85 mW in the window (e6e71c6: 325 mW, first 1.1 layout 267.4 mW) | sign-off `power` on 2dd773d |
| Static IR drop at 1.25 x the window's power | 2% | about 0.51% at 1.25 x (0.41%, 4.91 mV, VDD, at the window's power; VSS 0.44%) | sign-off `ir` on 2dd773d |
| Grid current density at 1.25 x the window's power, every wire, via and cell-pin row | 70% of the LEF limit | 0.628 mA/um at most (Metal1 rail, VDD) against the 0.700 mA/um bar; every row passes; 274.0 mA a rail, 49.9 to 57.1 mA a tap | `make check-em` and `make tap-currents` on sign-off's currents of 2dd773d |
| DRC, every rule set of the kit | 0 | 0 markers in the main deck's three parts on the GDS of 2dd773d; the extra rule sets were left out, as at a release (on the first 1.1 layout 0 in the extra sets 1 to 5, extra set 0 unfinished) | sign-off `drc` on 2dd773d |
| LVS | clean | 11 of 11 items | sign-off `lvs` on 2dd773d |
| Synthesized cells | about 100,000 | 127,690 (120,872 at release 1.1) | sign-off `size` on 2dd773d |
| Array indices in range | every run | 12 index signals asserted, none fired | every bench run, [runs/array_bounds.rst](runs/array_bounds.rst) |
| Testbench in four states, RTL and final netlist | pass | 12 of 12 on the final netlist of 2dd773d, `returning` included | `make gate-runs` on 2dd773d |
| Standalone SDC against the block's own port slacks | within 1 ps | 0.0 ps in all nine | `make views` on 2dd773d |

## What is closed and what is open

The design is **not signed off**: neither release 1.1 nor the repaired design after it. Release
1.0 (commit 9757c31) stays the signed-off release: its release run gave `SIGNOFF PASS` with 32
checks and nothing pending ([runs/signoff_release.rst](runs/signoff_release.rst)), but its RTL
holds the nine faults above.

Closed after release 1.1:

- The nine faults at the ports and the pin limit's losses behind the other ring's frame, each at
  its cause, with a test that failed before ([runs/function_repairs.rst](runs/function_repairs.rst),
  [runs/lag_limits_layout.rst](runs/lag_limits_layout.rst)). The top-level runs that test them
  (`tb/repair_runs.txt`) run beside sign-off's twelve. In `shared_random`, random two-ring traffic
  with twins, every ring key reaches each LAN once in seeds 1 to 12; before the lag limits seed 7
  lost one at both LANs.
- The four-state netlist runs: `make gate-runs` passes 12 of 12 on the final netlist of 2dd773d,
  `returning` included, since the tables' sweep waits for the table clear. In silicon the early
  read cost at most one set of the first sweep pass.
- On the layout of 2dd773d sign-off's `slack` (57 of 57 items, setup +0.0433 ns, hold
  +0.0653 ns), `electrical`, `corners`, `clocks`, `sdc`, `constrained`, `exceptions`, `routing`,
  `placement`, `macros`, `grid`, `ir`, `power`, `antenna`, `lvs`, the DRC deck's main parts, `equiv`,
  `crossings`, `structure`, `rtl`, `coverage`, `bench` and `goals` pass in one whole run
  ([runs/lag_limits_layout.rst](runs/lag_limits_layout.rst)).
- Extraction in the timing rounds: the ECO stages were extracted without the corners loaded, so
  the vias had no resistance from the technology LEF and the rounds timed wires at about 40% of
  the final extraction's resistance. They now extract as the final stage does, and the first
  layout of the lag limits went from -0.077 ns to +0.107 ns in the final stage.
- The ECO rounds route the clock nets that the last round adds ahead of the signals.
- The loss from the tree stage to the extracted routed layout was 0.205 ns on the layout of
  e6e71c6, within the 0.25 ns aimed at; release 1.1's layout lost 0.31 ns.
- The last timing round judges the input-port paths also on wires extracted with the cells'
  views and adds the difference to their margin, and may delay a port register's clock up to
  100 ps after the mean arrival.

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

- **Sign-off**: the whole run with `--record` on the layout of 2dd773d (commit aa85235) gave
  `SIGNOFF FAIL` with 28 checks passed, `gatesim` failed (23 of 24), `faults` in error (5 of 7)
  and `mutants` open. The `gatesim` miss was the `resets` run checking the ports before its first
  reset from a random start (seed 3), which the run no longer does; the two faults' errors were
  their input files, which the whole run does not keep for them. The function checks (`bench`, `rtl`,
  `coverage`, `gatesim`, `mutants`, `faults`) were started again in a run of their own on commit
  56d08db, with the two faults' files kept from the whole run; `gatesim` then
  passed, 24 of 24, with `bench` (17 of 17) and `coverage`, and `mutants` stayed at 25 of 30.
  Its `rtl` and `faults` had not ended when this README was written, so the two faults have no
  verdict on this layout.
  The release run and `make signoff` from a clean checkout were not made. The DRC deck's extra
  rule sets were left out, as at a release above 10,000 cells; they have no verdict on any
  layout since the first of release 1.1.
- **Clock-path slew** (listed in `signoff/pending`): 210 ps at slow and 175 ps at typical at the
  inputs of two clock buffers whose nets drive only clock buffers over a long wire, every mode;
  the ECO rounds split a clock net only toward its far registers. The layout of e6e71c6 met the
  150 ps limit at 139 ps.
- **Utilization** (listed in `signoff/pending` and the floorplan check's list): 64.3% against
  62% +-2 on the outline fixed at RTL freeze. The lag limits and the repairs before them added
  about 1.2 points. The locked limits leave the die 2.5% more area for such changes, which no
  layout has used yet.
- **Mutants** (listed in `signoff/pending`): 25 of 30 are caught against a bar of 26 (the control
  draw passes, 18 of 20). The five survivors lie in the egress port's idle term, the buffer
  writer's first-beat flag, the pass-through unit's saved answers, the TAP's DR length and the
  table sweep's clear. None changes anything that the interface specification defines at the
  ports, and two change no output at all, which the check's proof did not settle in its time. The
  `mbist` run's new case, a held first beat at MBIST entry, passes with the idle-term mutant too
  ([runs/function_repairs.rst](runs/function_repairs.rst), [runs/mutants.rst](runs/mutants.rst)).
- **Skips after the commit**: a frame that a reader must still skip after its commit keeps its
  delivery mark, which a table entry holds once for both LANs, so its twin is discarded and that
  LAN loses it. A reader skips so past the space limit, when its port is offered more than its
  line rate for longer than its buffers cover, and past the stored-frame limit only when its
  port's MAC has held first beats for 32 cycles since it last caught up or fewer than 8
  descriptors are free (design review R48); the SRAM word has no free bit for a second mark.
- **Ring egress bursts**: the `shared_random` run fails in seeds 3 and 9 of 12 at the ring egress
  ports, where bursts of about 740 beats in 400 cycles offer a ring port more than its line rate
  and its reader passes the 480-beat lag limit (tb/README.rst, Known misses).
- **Power**: 328.85 mW in the workload's line-rate window against 267.4 mW on the first 1.1
  layout; the cause was not looked into.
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
- A reader that falls behind its source loses frames at its own port, and a long frame whose
  first beat a slow port holds for more than 8 cycles behind minimum frames, or 66 behind longer
  ones, while its buffer fills at line rate is lost there (release notes, Traffic and the lag
  limit).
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
run again since: the layout of 2dd773d was built from synthesis at eight threads (final DEF md5
989a813c...) in the main work tree, and sign-off's whole run judged it, as above. Their
floorplan check now reads the utilization miss from its list, and seed 1 of the new random run,
which they run, passes.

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
