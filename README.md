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

The picture shows the routed layout of commit fccbd1b: the four 2x2 buffer blocks, ring buffers
to the north and LAN buffers to the south, and the two table pairs in the centre column.

## Targets and results

Figures come from the layout of commit fccbd1b (RTL of commit 9291cb4), recorded in
[runs/grid_fix_layout.rst](runs/grid_fix_layout.rst), and from the sign-off run on it recorded in
[runs/signoff_first.rst](runs/signoff_first.rst), unless the row names another run. Bench figures come from
the sign-off command's bench check in that run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at slow (1.08 V, 125 C), every mode, 0.2 ns uncertainty, 5% OCV | 6.4 ns, slack >= 0 | +0.075 ns | sign-off `slack` |
| Hold at slow and fast, every mode, 50 ps | slack >= 0 | +0.074 ns | sign-off `slack` |
| Ring-to-ring pass-through, first word in to first word out | at most 11 cycles | 10 cycles | bench run `latency` |
| Transmit occupancy under the peak workload, lowest port | at least 99% | 100% | bench run `workload` |
| Utilization of the area left by macros and 20 um halos | 62% | 62.0% | `make check-floorplan` |
| Outline | 4:1 | 5639.52 x 1409.94 um, 4.000:1 | `make check-floorplan` |
| Static IR drop per rail at peak (2% at 1.25 x peak) | 1.6% | 0.53% (VSS), 0.52% (VDD) | sign-off `ir` |
| Grid current density at 1.25 x peak | 70% of the LEF limit | over on Metal1 rails: 0.979 mA/um against 0.70 (open) | `make check-em`, [runs/checks.rst](runs/checks.rst) |
| Power at the typical corner, workload run | none (the plan estimated 270 mW) | 209 mW | sign-off `power` |
| Synthesized cells | about 100,000 | 120,909 | [runs/trial_synthesis.rst](runs/trial_synthesis.rst) |
| Router DRC markers | 0 | 0 | layout of commit fccbd1b |

## What is closed and what is open

The design is **not signed off**: no run has given `SIGNOFF PASS` yet.

Closed:

- The specification, the interface specification, the design review and the integration
  notes are in [doc/](doc/). The Murphi models of the duplicate-discard protocol pass
  (`make model`), and their findings are rules of the specification and cases of the table's
  unit testbench.
- The whole RTL at full size passes all twelve runs of the top-level testbench under Verilator
  and under the four-state simulator, with 98.9% line and 96.9% branch coverage. The first
  synthesis gave 142,150 cells without the tables; after the clock-gating and sizing work the
  complete RTL gives 120,909 cells at two table ways, the count nearest the planned 100,000
  ([runs/trial_synthesis.rst](runs/trial_synthesis.rst)).
- The RTL is frozen at commit 9291cb4, and the outline is fixed from it: 5639.52 x 1409.94 um,
  die_area_um2 7,951,385 (see the specification, section RTL freeze).
- The layout goes from synthesis to GDS and the hand-off views in one make call. In the first
  whole sign-off run every finished check passed but the structure check, whose misses are
  intended and are now listed: timing in all three modes at every corner, electrical limits,
  clocks, constraints, crossings, equivalence, gate-level simulation, routing, antennas, the
  grid, drop, power, LVS and the kit's main DRC deck.
- The project's own checks pass: floorplan and scan targets, scan shift through all 16 chains,
  the four-state reset check on the RTL and the final netlist, and the clock-path slew check
  (no clock-path slew limit is set). The last netlist is proved equal to the RTL.

Open (each stands in [signoff/pending](signoff/pending) with its figure):

- Mutants: 25 of 30 caught, against 26 ([runs/mutants.rst](runs/mutants.rst)).
- Grid current density: Metal1 rails near the centre tap and the west end exceed 70% of the
  LEF limit at 1.25 times peak current ([runs/checks.rst](runs/checks.rst)).
- The kit's extra DRC rule sets and the sign-off command's `rtl` check had not finished in the
  first whole run, so their verdicts are unknown.
- `make signoff` has not yet been run from a clean checkout in one go; its stages and the
  sign-off command were each run on the same commits.
- The clock tree's skew is 380 ps, over the 300 ps that the tree builder was given, though the
  sign-off clock checks pass.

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
