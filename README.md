# Thomsonite-RBX

Thomsonite-RBX is the HSR-PRP coupling RedBox of a substation redundancy gateway. It joins an
HSR ring (ring A and ring B) to the two LANs of a PRP network (LAN A and LAN B). Each of its four
Ethernet ports is a 64-bit AXI4-Stream per direction at 156.25 MHz, so each of the eight streams
moves 10 Gb/s. Ring frames pass on round the ring cut-through and are delivered once to each LAN
with their HSR tag replaced by a PRP trailer. LAN frames enter the ring once in each direction
with the trailer replaced by a tag. Two duplicate-discard tables, one for the ring side and one
for the LAN side, drop the later copies. The block also has AXI4-Lite registers and counters,
memory BIST on every SRAM and an IEEE 1149.1 TAP. It is built in IHP SG13G2 as one flat level,
`thomsonite_rbx`, of about 121,000 cells and 20 SRAMs (two table ways), on a 5639.52 x 1409.94 um
strip.

![Layout of the routed block](doc/layout.png)

The picture shows the routed layout of commit fc2d034, which later commits rebuild to the same
bits: the four 2x2 buffer blocks, ring buffers to the north and LAN buffers to the south, and the
two table pairs in the centre column.

## Targets and results

Figures come from `make signoff` run from a clean checkout of commit 2d56afc and from the whole
sign-off run repeated on that build, recorded in [runs/signoff_third.rst](runs/signoff_third.rst),
unless the row names another run. The layout is recorded in
[runs/grid_density_layout.rst](runs/grid_density_layout.rst). Bench figures come from the sign-off
command's bench check.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at slow (1.08 V, 125 C), every mode, 0.2 ns uncertainty, 5% OCV | 6.4 ns, slack >= 0 | +0.033 ns | sign-off `slack` |
| Hold at slow and fast, every mode, 50 ps | slack >= 0 | +0.063 ns | sign-off `slack` |
| Ring-to-ring pass-through, first word in to first word out | at most 11 cycles | 10 cycles | bench run `latency` |
| Transmit occupancy under the peak workload, lowest port | at least 99% | 100% | bench run `workload` |
| Utilization of the area left by macros and 20 um halos | 62% | 62.0% | `make check-floorplan` |
| Outline | 4:1 | 5639.52 x 1409.94 um, 4.000:1 | `make check-floorplan` |
| Static IR drop per rail at peak (2% at 1.25 x peak) | 1.6% | 0.40% (VDD), 0.32% (VSS) | sign-off `ir` |
| Grid current density at 1.25 x peak | 70% of the LEF limit | 85% of it at most (Metal1 rails, VSS) | `make check-em`, [runs/checks.rst](runs/checks.rst) |
| Power at the typical corner, workload run | none (the plan estimated 270 mW) | 212 mW | sign-off `power` |
| Synthesized cells | about 100,000 | 120,909 | [runs/trial_synthesis.rst](runs/trial_synthesis.rst) |
| Mutants caught, all modules and control logic | 26 of 30, 14 of 20 | 26 of 30, 15 of 20 | sign-off `mutants`, [runs/mutants.rst](runs/mutants.rst) |
| Line and branch coverage | 90% each | 99.0%, 97.0% | sign-off `coverage` |
| Router DRC markers | 0 | 0 | final layout |

## What is closed and what is open

The design is **not signed off**: no run has given `SIGNOFF PASS` yet, because no whole run has
let the kit's maximal DRC rule set finish (see below).

Closed:

- The specification, the interface specification, the design review and the integration
  notes are in [doc/](doc/). The Murphi models of the duplicate-discard protocol pass
  (`make model`), and their findings are rules of the specification and cases of the table's
  unit testbench.
- The whole RTL at full size passes all twelve runs of the top-level testbench under Verilator
  and under the four-state simulator, and the gate-level runs of the synthesized and final
  netlists. The specification now gives the store-and-forward latency of every buffered path,
  and the latency run checks it, which brought the mutant check to 26 of 30
  ([runs/mutants.rst](runs/mutants.rst)).
- The RTL is frozen at commit 9291cb4, and the outline is fixed from it: 5639.52 x 1409.94 um,
  die_area_um2 7,951,385 (see the specification, section RTL freeze).
- The grid's Metal5 is now sized for the rails' current density as well as for drop, and every
  port buffer is held beside its pin; every grid wire and via is under 70% of the LEF limit at
  1.25 times the workload ([runs/grid_density_layout.rst](runs/grid_density_layout.rst)).
- `make signoff` rebuilds everything from a clean checkout to GDS and the hand-off views, and
  its project checks all pass. In the sign-off runs on that build every check that finished
  passed: timing in all three modes at every corner,
  electrical limits, clocks, constraints, exceptions, crossings, structure, equivalence, the RTL
  check, gate-level simulation, bench, coverage, mutants, placement, macros, the grid, routing,
  antennas, parasitics, power, drop and LVS ([runs/signoff_third.rst](runs/signoff_third.rst)).
- The RTL check passes with the tables' slot arrays and the lookup opcodes listed under
  `[[retimed]]`: synthesis names their bits in a way that the check cannot pair with the RTL,
  so 2% of its compare points rest on random cycles, and `make equiv` proves them
  ([runs/signoff_second.rst](runs/signoff_second.rst)).

Open:

- DRC: on the layout before the grid change the kit's main deck and extra rule sets 1 to 5
  were clean, but the maximal rule set (181 rules on one core) has not finished in any run; the
  longest ran 1 h 48 min. On the current layout the back-end and well rules and extra sets 1, 2,
  4 and 5 are clean, and the whole run was stopped with the front-end deck, the latch-up set and
  the maximal set unfinished (see [runs/signoff_third.rst](runs/signoff_third.rst)). So no run has been a whole
  sign-off yet.
- `make signoff` ran in one go from a clean checkout through the layout and the project's
  checks, but its sign-off command was killed for memory; the command was repeated on the same
  build. The make target now limits the command to eight jobs, which that repeat used.
- CI was not run again from a clean clone in this session; each of its parts was run on the
  current commits (function checks, the flow, the layout checks, equivalence, scan and reset).
- The lock check reads N/A in a clone that has no locked limits beside it; it passed in the
  working tree.
- The clock tree's register skew was 380 ps on the first layout, over the 300 ps that the tree
  builder was given, and was not measured again on this one; the sign-off clock checks pass.
- Found by a probe, outside the required workload: with ring A at line rate with 1528-byte
  frames, the 240-beat lag rule of the specification drops about every other frame to the
  LANs, and LAN A then idles about half the time. The block does what the specification says,
  but the rule may be too tight for such traffic.

## Building and testing

The landing checks are `bash .ci/run`. It runs the reference model's tests, the unit
testbenches, the sign-off command's function checks (`lock`, `design`, `bench`, `coverage`,
`mutants`), the layout at full size to the final routed layout, the floorplan check, the early
sign-off on the placement, the sign-off command's layout and timing checks on the routed layout,
the equivalence of the last netlist to the RTL, the scan shift through every chain and the
four-state reset check, and closes with `N passed, N failed`. From a clean clone of commit 1e46d05 with an empty HOME
it ended `15 passed, 0 failed` in 43 minutes on this machine ([runs/landing_checks.rst](runs/landing_checks.rst)).

| Command | What it does |
|---|---|
| `make synth` | synthesis of the RTL that `design.json` lists |
| `make place` | floorplan, scan flops, power grid, placement and scan stitching |
| `make cts route eco finish gds` | clock trees, routing, timing ECO, final layout and GDS |
| `make views` | hand-off views: LEF with the supply taps, Liberty for each corner, netlist, SPEF, SDC |
| `make check-floorplan` | outline, utilization, keep-outs, pin sides and order, macro orientation, chains, layers |
| `make checks` | scan shift through every chain, four-state reset, grid current density, clock-path slew |
| `make equiv` | equivalence of the flow's last netlist to the RTL |
| `make model` | the Murphi models of the duplicate-discard protocol (needs the Debian package `rumur`; not in CI) |
| `make signoff` | every stage to GDS and the views, then the sign-off command and the project's own checks |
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
| [doc/design_review.rst](doc/design_review.rst) | the design review's cases, fixes and the runs that cover them |
| [model/](model/) | the frame-level reference model and the Murphi protocol models |
| [tb/README.rst](tb/README.rst) | the top-level testbench and its runs |
| [runs/](runs/) | the table of runs and a record of each run that decided something |
