# Thomsonite-RBX

Thomsonite-RBX is the HSR-PRP coupling RedBox of a substation redundancy gateway. It joins an
HSR ring (ring A and ring B) to the two LANs of a PRP network (LAN A and LAN B). Each of its four
Ethernet ports is a 64-bit AXI4-Stream per direction at 156.25 MHz, so each of the eight streams
moves 10 Gb/s. Ring frames pass on round the ring cut-through and are delivered once to each LAN
with their HSR tag replaced by a PRP trailer. LAN frames enter the ring once in each direction
with the trailer replaced by a tag. Two duplicate-discard tables, one for the ring side and one
for the LAN side, drop the later copies. The block also has AXI4-Lite registers and counters,
memory BIST on every SRAM and an IEEE 1149.1 TAP. It is built in IHP SG13G2 as one flat level,
`thomsonite_rbx`, of about 121,000 cells and 22 SRAMs (three table ways), on a 5745.60 x
1436.40 um strip.

![Layout of the routed block](doc/layout.png)

The picture shows the routed layout of commit d557ba4: the four 2x2 buffer blocks, ring buffers
to the north and LAN buffers to the south, and the three table pairs in the centre column.

## Release 1.0

Release 1.0 is commit 9757c31, as sign-off judged it; the commits after it on main add only its
records and documents. Its layout is that of commit d557ba4, which `make signoff` rebuilt bit for
bit from a clean checkout of commit 1cde081. The release sign-off run
(`signoff run signoff/thomsonite_rbx.toml --release`) on commit 9757c31 ended `SIGNOFF PASS`, 32 checks passed with
nothing pending ([runs/signoff_release.rst](runs/signoff_release.rst)). What the release hands over
and its known limits are in the [release notes](doc/release.rst), and the committed views are in
[views/](views/).

## Targets and results

Timing, power and area figures come from the run of the figure-bearing checks with `--record` on
commit 1cde081 (`runs/signoff.csv`), which the release run on commit 9757c31 was held to; both
ran on the layout of commit d557ba4 ([runs/signoff_release.rst](runs/signoff_release.rst)). Rows
that name another run come from it. Bench figures come from the release run's bench check, and
the project checks' figures (`make check-floorplan`, the clock-slew check) from their run after
the release run, in the same checkout and on the same layout.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at slow (1.08 V, 125 C), every mode, 0.2 ns uncertainty, 5% OCV | 6.4 ns, slack >= 0 | +0.122 ns | sign-off `slack` |
| Hold at slow and fast, every mode, 50 ps | slack >= 0 | +0.072 ns | sign-off `slack` |
| Ring-to-ring pass-through, first word in to first word out | at most 11 cycles | 10 cycles | bench run `latency` |
| Transmit occupancy under the peak workload, lowest port | at least 99% | 100% | bench run `workload` |
| Line rate from one port, 1528-byte and mixed frames | every frame at every egress it is due at | all, no skip or overflow | bench run `third_reader` |
| Utilization of the area left by macros and 20 um halos | 62% | 62.6% | `make check-floorplan` |
| Outline | 4:1, at most 8.45 mm2 | 5745.60 x 1436.40 um, 4.000:1, 8,252,980 um2 | `make check-floorplan`, sign-off `goals` |
| Static IR drop per rail at the workload (1.25 x peak within 2%) | 1.6% | 0.34% (4.13 mV) | sign-off `ir` |
| Grid current density at 1.25 x the workload | 70% of the LEF limit | 54.9% of it at most (Metal1 rails) | `make check-em`, [runs/grid_at_peak.rst](runs/grid_at_peak.rst) |
| Clock-path slew at every clock pin, every corner and mode | 150 ps | 0.141 ns at slow, 0.111 ns typical, 0.100 ns fast (worst pin, every mode) | project clock-slew check on sign-off's parasitics, [runs/signoff_release.rst](runs/signoff_release.rst) |
| Clock tree's cost in setup | under 0.1 ns (aim) | 0.101 ns, register skew 188 ps at the tree stage | [runs/three_way_layout.rst](runs/three_way_layout.rst) |
| Power at the typical corner, workload run | none (the plan estimated 270 mW) | 222.7 mW | sign-off `power` |
| Synthesized cells | about 100,000 | 120,872 | sign-off `size` |
| Mutants caught, all modules and control logic | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 | sign-off `mutants`, [runs/mutants.rst](runs/mutants.rst) |
| Line and branch coverage | 90% each | 99.0% of lines, 97.0% of branches | sign-off `coverage` |
| MBIST and TAP on the final netlist | pass | pass; ports reopen 283 cycles after MBIST_DONE | `make gate-runs`, [runs/gate_level.rst](runs/gate_level.rst) |
| Router DRC markers | 0 | 0 | final layout |
| DRC markers, the kit's main deck | 0 | 0 (3 of 3 items) | sign-off `drc` (release) |
| LVS against the database | clean | 11 of 11 items | sign-off `lvs` |
| Committed views equal the rebuilt ones | equal | 7 of 7 | sign-off `rebuilt` |

## What is closed and what is open

The block is **signed off as release 1.0**: the release run on commit 9757c31 gave `SIGNOFF
PASS` with 32 checks passed and nothing pending, the five planted faults and the rebuilt views
among them, and the project's own checks pass on the same layout
([runs/signoff_release.rst](runs/signoff_release.rst)).

Closed:

- The clock-path slew is within 150 ps at every clock pin, in every mode and corner. The flow's
  extraction now takes each via's resistance from the technology LEF, as sign-off does, so the
  ECO sees the clock wires as sign-off will, and the tree buffers every clock wire over 350 um.
  Four trials led there ([runs/three_way_layout.rst](runs/three_way_layout.rst)).
- The hand-off views: `make views` builds the GDS, the LEF with the five supply taps, the
  func-mode timing model at slow, typical and fast (each in a session of its own), the
  scan-inserted netlist, SPEF at each corner and a standalone SDC for each mode. The LEF, the
  three models and the three SDCs are committed under [views/](views/), and sign-off's rebuilt
  check compares each with the one just built.
- MBIST and the TAP pass on the final netlist in four-state simulation (`make gate-runs`): the
  March test takes 5,152 cycles and the ports reopen exactly 283 cycles after MBIST_DONE in all
  three MBIST runs; IDCODE reads 0x10A5D0C3 ([runs/gate_level.rst](runs/gate_level.rst)).
- The drop and current density at 1.25 times peak from the five taps, with each tap's current
  (`make check-em`, `make tap-currents`, [runs/grid_at_peak.rst](runs/grid_at_peak.rst)).
- The integration notes give every figure of the final layout with its run, and the release
  notes list the views, figures and known limits.
- `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of commit 9a1281d rebuilt the
  layout bit for bit and ended with status 0: `SIGNOFF PASS` (32 checks) and every project check,
  with the figures of the table above ([runs/signoff_release.rst](runs/signoff_release.rst)).
- Each of the project's own checks has a planted fault under `[[fault]]` in the sign-off
  configuration (tests/faults/), which sign-off's faults check plants in a copy.
- The tables have three ways, 768 entries a table, the lag limit counts a reader's backlog from
  its read position, the table's write order, the 283-cycle MBIST reopening, the core reset tree
  and the transition limits, each as the specification and
  [runs/three_way_layout.rst](runs/three_way_layout.rst) give them; the design review's cases R26
  to R33 name the test or run for each.

Open:

- The kit's extra DRC rule sets were not run on this layout by the release, since sign-off leaves
  them out at a release of over 10,000 cells. The earlier layout of commit 853ba1c, which shares
  this one's floorplan, grid and placement, passed every set in the whole run on commit 90ec151.
  A run of the extra sets alone on this layout was started and then stopped unfinished.
- No whole sign-off run with `--record` was made on this layout. The record comes from a run of
  the seven checks whose figures the layout moves (`--record --only`), and the release run, a
  whole run itself, was held to it.
- The landing checks take 31.5 minutes (commit d364833), 1.5 minutes over the 30 aimed at. The
  flow (10 minutes) and the routed layout's checks (21 minutes) are the whole critical path.
- The testbench's `mbist` run places MBIST_DONE between STATUS reads about 20 cycles apart, so on
  the RTL it checks the 283-cycle figure only to within about 10 cycles. `make gate-runs` times
  it to the cycle on the final netlist.
- Two testbench runs, `resets` and `axil_reset`, fail in the four-state simulator of `make
  gate-runs` on the RTL and the netlist alike ("is unknown out of reset" before the first
  reset, and a write response raced at the reset edge). They are listed misses there; sign-off's
  bench and gate-level checks pass both.
- One row on a cell's own VSS pin reaches 0.735 mA/um at 1.25 times peak, over the 0.700 mA/um
  bar, and `make check-em` does not judge cell pins ([runs/grid_at_peak.rst](runs/grid_at_peak.rst)).
  The peak is the average over the whole workload run, reset and drain included.
- Each standalone SDC counts the port budgets from the register nearest the mean clock arrival
  at the slow corner. Read alone at typical and fast, port slacks differed from the block's own
  constraints by up to 33 and 69 ps (measured on the layout of commit 853ba1c).
- The clock tree costs 0.101 ns of setup, just over the 0.1 ns aimed at, and the last `axil_clk`
  delay buffer puts its registers 106 ps after the mean arrival of `clk` by the flow's timing.
- The new lag rule lets a slow reader that is busy reading fall up to one frame further behind
  than before. In the reference model, a reader at about half rate with 8 to 40-beat frames made
  the fast reader lose 2 of 500 frames, where the old rule lost none.
- The mutant check's seven survivors are argued in [runs/mutants.rst](runs/mutants.rst), and the
  all-modules figure is exactly at its bar (26 of 30).
- The kit's metal density rules were not run by sign-off, since the block carries no fill.

## Building and testing

The landing checks are `bash .ci/run`. It runs the reference model's tests, the unit
testbenches and the sign-off command's function checks (`lock`, `design`, `bench`, `coverage`,
`mutants`) beside the layout at full size. Once the final layout exists, the sign-off command's
layout and timing checks run in the background, beside the floorplan check, the early sign-off
on the placement, the equivalence of the last netlist to the RTL, the scan shift through every
chain and the four-state reset check. It closes with `N passed, N failed`. From a clean clone of
commit d364833 with an empty HOME it ended `15 passed, 0 failed` in 31.5 minutes on this machine
([runs/landing_checks.rst](runs/landing_checks.rst)).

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
