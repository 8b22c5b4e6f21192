# Thomsonite-RBX

Thomsonite-RBX is the HSR-PRP coupling RedBox of a substation redundancy gateway. It joins an
HSR ring (ring A and ring B) to the two LANs of a PRP network (LAN A and LAN B). Each of its four
Ethernet ports is a 64-bit AXI4-Stream per direction at 156.25 MHz, so each of the eight streams
moves 10 Gb/s. Ring frames pass on round the ring cut-through and are delivered once to each LAN
with their HSR tag replaced by a PRP trailer. LAN frames enter the ring once in each direction
with the trailer replaced by a tag. Two duplicate-discard tables, one for the ring side and one
for the LAN side, drop the later copies. The block also has AXI4-Lite registers and counters,
memory BIST on every SRAM and an IEEE 1149.1 TAP. It is built in IHP SG13G2 as one flat level,
`thomsonite_rbx`, of about 128,000 cells and 22 SRAMs (three table ways), on a 5806.08 x
1451.52 um strip.

![Layout of the routed block](doc/layout.png)

The picture shows the routed layout of commit ea470fb (RTL of commit 2d1b86c, final DEF md5
0b3b66b6), from which the hand-off views also come: the four 2x2 buffer blocks,
ring buffers to the north and LAN buffers to the south, and the three table pairs in the centre
column. It is not signed off (see below).

## Repairs after release 1.1

Nine faults at the block's ports were mended in the RTL after release 1.1: commits of frames that
took other frames' status after bursts of one-beat frames, the LSDU size (now n - 18, or n - 22
with a VLAN tag, as IEC 62439-3 counts it), a slow reader that made readers that keep up lose
frames (now a per-reader pin limit, design review R46), a cut-through head held right behind a
held frame, a TAP MBIST start that survived core resets, forgotten table entries that came back
with short age ticks, a duplicate without LAN room counted as an overflow, MBIST_STATUS mixing
two states at a core reset, and the buffer's collision assertion on legal traffic
([runs/function_repairs.rst](runs/function_repairs.rst)). The tables' sweep now waits for the
table clear after reset, which it read a set before.

The buffer readers' lag limits were then mended three times, each for a frame that a reader took
with room and skipped while it waited at its port behind another source's frame, so that its key
reached no LAN or its LAN frame entered the ring in neither direction: the fixed pin limit
(design review R47, testbench run `shared_port`), a stored-frame limit that bound every reader
(R48, `stored_frames` and `stored_frames_ring`), and its low-descriptor case, which let a slow
reader's own stored frames bind the readers that keep up (R49, `held_descriptors` and
`held_descriptors_ring`). A reader now skips past the space limit, pin plus frame over 480 beats,
and past the stored-frame limit only when its port's MAC has held first beats for 32 cycles since
it last caught up or it holds 25 or more of the buffer's 32 descriptors itself. Each repair has a
test that failed on the RTL before it and passes now
([runs/lag_limits_layout.rst](runs/lag_limits_layout.rst),
[runs/stored_frames_layout.rst](runs/stored_frames_layout.rst)).

The current layout is that of commit ea470fb, whose RTL is that of commit 2d1b86c, on a die that
takes the 2.5% that the locked limits keep for changes after RTL freeze. Its clock tree gives
each band of rows between the table ways a tap of its own, so that no clock net is routed round a
way; every clock pin now switches within the 150 ps clock-path limit (139 ps at slow). Sign-off's
whole run with `--record` on it gave `SIGNOFF FAIL`: 29 checks passed, `mutants` open (25 of 30,
listed) and `faults` failed on two items whose kept inputs were not prepared for this layout (see
Open)
([runs/clock_taps_layout.rst](runs/clock_taps_layout.rst),
[runs/stored_frames_layout.rst](runs/stored_frames_layout.rst)).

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

Figures marked ea470fb come from the current layout (final DEF md5 0b3b66b6): sign-off's whole
run with `--record` on commit 6be7066, its `electrical`, `slack`, `clocks` and `parasitics` checks
with `--only`, `make check-clock-slew` on those parasitics, `make check-floorplan` and `make views`, recorded in
[runs/clock_taps_layout.rst](runs/clock_taps_layout.rst). The others come from the layout of
commit 2d1b86c (final DEF md5 75fd3ebc), which has the same RTL and placement and another clock
tree: sign-off's whole run with `--record` on commit 24ffcb6 and the project's checks, recorded in
[runs/stored_frames_layout.rst](runs/stored_frames_layout.rst); they were not run again.
Release 1.0's figures are in the [release notes](doc/release.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at slow (1.08 V, 125 C), every mode, 0.2 ns uncertainty, 5% OCV | 6.4 ns, slack >= 0 | ea470fb: +0.0988 ns (2d1b86c: +0.190 ns) | sign-off `slack` |
| Hold at slow and fast, every mode, 50 ps | slack >= 0 | ea470fb: +0.0785 ns (2d1b86c: +0.0704 ns) | sign-off `slack` |
| Transitions, every pin but clock paths, every mode and corner | 1.5 ns | ea470fb: passes, 28 of 28 items | sign-off `electrical` |
| Clock-path slew at every clock pin, every corner and mode | 150 ps | ea470fb: 139 ps at slow, 106 ps at typical, 85 ps at fast, every mode (2d1b86c: 216 ps at slow) | `make check-clock-slew` on sign-off's parasitics |
| Port register to its pin, every port | within 100 um (project bar) | ea470fb: median 28 um, worst 151 um at `axil_wdata[8]` (listed miss; 2dd773d: 44 um) | `make check-floorplan` |
| Reset stage loads in their region or the next | every load | ea470fb: all but 5 listed unit groups of the egress and ingress logic | `make check-floorplan` |
| Ring-to-ring pass-through, first word in to first word out | at most 11 cycles | ea470fb: 10 cycles | sign-off `bench` |
| Utilization of the area left by macros and 20 um halos | 62% +-2 | ea470fb: 62.5% | `make check-floorplan` |
| Outline | 4:1, at most 8.45 mm2 | ea470fb: 4.000:1, 8,427,641 um2 | `make check-floorplan` |
| Power at the typical corner, line-rate window of the workload | none (the plan estimated 270 mW) | ea470fb: 330.48 mW in the window (2d1b86c: 327.19 mW; first 1.1 layout 267.4 mW) | sign-off `power` |
| Static IR drop at 1.25 x the window's power | 2% | ea470fb: about 0.49% at 1.25 x (0.394%, 4.73 mV, VDD, at the window's power; VSS 0.372%, 4.46 mV) (2d1b86c: 0.43% at the window's power) | sign-off `ir` |
| Grid current density at 1.25 x the window's power, every wire, via and cell-pin row | 70% of the LEF limit | 0.538 mA/um at most (Metal1 rail, VDD) against the 0.700 mA/um bar; 272.7 mA a rail, 49.1 to 57.8 mA a tap | `make check-em` and `make tap-currents` on sign-off's currents |
| DRC, every rule set of the kit | 0 | ea470fb: 0 markers in the main deck's three parts; the extra rule sets were left out, as at a release | sign-off `drc` |
| LVS | clean | ea470fb: 11 of 11 items | sign-off `lvs` |
| Synthesized cells | about 100,000 | ea470fb: 128,988 (120,872 at release 1.1) | sign-off `size` |
| Array indices in range | every run | 12 index signals asserted, none fired | every bench run, [runs/array_bounds.rst](runs/array_bounds.rst) |
| Testbench in four states, RTL and final netlist | pass | 12 of 12 on the final netlist | `make gate-runs` |
| Standalone SDC against the block's own port slacks | within 1 ps | ea470fb: 0.0 ps in all nine | `make views` |

## What is closed and what is open

The design is **not signed off**: neither release 1.1 nor the repaired design after it. Release
1.0 (commit 9757c31) stays the signed-off release: its release run gave `SIGNOFF PASS` with 32
checks and nothing pending ([runs/signoff_release.rst](runs/signoff_release.rst)), but its RTL
holds the nine faults above.

Closed after release 1.1:

- The nine faults at the ports and the lag limits' losses of frames taken with room (design
  reviews R47 to R49), each at its cause, with a test that failed before
  ([runs/function_repairs.rst](runs/function_repairs.rst),
  [runs/lag_limits_layout.rst](runs/lag_limits_layout.rst),
  [runs/stored_frames_layout.rst](runs/stored_frames_layout.rst)). The top-level runs that test
  them (`tb/repair_runs.txt`, 14 runs, all passing on 2d1b86c) run beside sign-off's twelve.
- Clock-path slew: on the layout of ea470fb every clock pin switches within the 150 ps limit
  that each mode sets, in every mode and corner: 139 ps at slow, 106 ps at typical and 85 ps at
  fast on sign-off's parasitics, at an east buffer-block pin. The items
  `thomsonite_rbx:electrical:slew/func/slow_1p08V_125C`, `slew/func/typ_1p20V_25C`,
  `slew/shift/slow_1p08V_125C`, `slew/shift/typ_1p20V_25C` and the mbist mode's two are met;
  the table column's bands of rows each have a clock tap of their own, so no clock net is routed round
  a table way ([runs/clock_taps_layout.rst](runs/clock_taps_layout.rst)). Sign-off's
  `electrical`, `slack` (setup +0.0988 ns, hold +0.0785 ns), `clocks` and `parasitics` pass on
  this layout.
- The four-state netlist runs: `make gate-runs` passes 12 of 12 on the final netlist of 2d1b86c,
  `returning` included, since the tables' sweep waits for the table clear. `make check-scan` and
  `make check-reset` pass on it.
- On the layout of 2d1b86c sign-off's whole run passes 30 checks, among them `slack` (57 of 57
  items, setup +0.190 ns, hold +0.0704 ns), `electrical`, `corners`, `clocks`, `routing`, `ir`,
  `power`, `lvs`, the DRC deck's main parts, `equiv`, `bench`, `gatesim` (24 of 24), `coverage`,
  `rtl` and `faults` (7 of 7); `mutants` is open
  ([runs/stored_frames_layout.rst](runs/stored_frames_layout.rst)).
- Utilization: 62.5% against 62% +-2 on the die that takes the limits' 2.5% for changes after RTL
  freeze.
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

- **Sign-off**: the whole run with `--record` on the layout of ea470fb gave `SIGNOFF FAIL`: 29
  checks passed (`slack` setup +0.0988 ns, hold +0.0785 ns, `electrical`, `clocks`, `drc` main
  deck, `lvs`, `ir`, `power` 330.48 mW, `gatesim` 24 of 24, `bench`, `equiv`), `mutants` open and
  `faults` failed on `clock_buffer_weakened` and `grid_current_tripled`, whose runs without the
  fault found no kept parasitics and currents: the run of `parasitics` and `ir` that keeps them,
  which `make signoff` makes first, was not made for this layout, so those planted faults were not
  judged. The current-density check, `make gate-runs`, `make check-scan`, `make check-reset`,
  the release run and `make signoff` from a clean checkout were not run on it either
  ([runs/clock_taps_layout.rst](runs/clock_taps_layout.rst)). The DRC deck's extra rule
  sets were left out, as at a release above 10,000 cells; they have no verdict on any layout
  since the first of release 1.1.
- **Port register** (listed in the floorplan check's list): the capture register of
  `axil_wdata[8]` stands 151 um from its pin against the project's 100 um bar; only a new
  placement would move it.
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
  port's MAC has held first beats for 32 cycles since it last caught up or it holds 25 or more
  of the 32 descriptors itself (design review R48, R49); the SRAM word has no free bit for a
  second mark.
- **Ring egress bursts**: the `shared_random` run fails in seeds 3 and 9 of 12 at the ring egress
  ports, where bursts of about 740 beats in 400 cycles offer a ring port more than its line rate
  and its reader passes the 480-beat lag limit (tb/README.rst, Known misses).
- **Power**: 327.19 mW in the workload's line-rate window against 267.4 mW on the first 1.1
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
- The landing checks took 2 h 23 min on commit e6932f3 (31.5 minutes at release 1.0), over the
  30 minutes aimed at: sign-off's function checks took 94 minutes beside the flow, and the
  routed layout's sign-off checks 50 minutes after it.

## Building and testing

The landing checks are `bash .ci/run`. It runs the reference model's tests, the unit
testbenches, the top-level benches under `tests/top` (the repair runs and the lag limit bench)
and the sign-off command's function checks (`lock`, `design`, `bench`, `coverage`,
`mutants`) beside the layout at full size. Once the final layout exists, the sign-off command's
layout and timing checks run in the background, beside the floorplan check, the early sign-off
on the placement, the equivalence of the last netlist to the RTL, the scan shift through every
chain and the four-state reset check. It closes with `N passed, N failed`. On commit e6932f3, which holds the RTL of the current
layout, they rebuilt the layout from synthesis and ended `18 passed, 1 failed` in 8,550 s
(2 h 23 min), at most 22.8 GB in use. The floorplan check failed there, since its list of misses
still named two reset groups of the layout before and not the far port register of this one;
the list was then corrected, and the check passes on this layout's placement. Sign-off's function
checks took 5,668 s of that run beside the flow. The landing checks were not run again from a
clean clone since.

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
