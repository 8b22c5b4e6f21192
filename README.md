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

The picture shows the routed layout of commit 853ba1c: the four 2x2 buffer blocks, ring buffers
to the north and LAN buffers to the south, and the three table pairs in the centre column.

## Targets and results

Figures come from the whole sign-off run with `--record` on commit 90ec151, recorded in
[runs/signoff_fifth.rst](runs/signoff_fifth.rst) and `runs/signoff.csv`, whose layout is that of
commit 853ba1c ([runs/three_way_layout.rst](runs/three_way_layout.rst)). Rows that name another
run come from it. Bench figures come
from the sign-off command's bench check.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at slow (1.08 V, 125 C), every mode, 0.2 ns uncertainty, 5% OCV | 6.4 ns, slack >= 0 | +0.057 ns | sign-off `slack` |
| Hold at slow and fast, every mode, 50 ps | slack >= 0 | +0.064 ns | sign-off `slack` |
| Ring-to-ring pass-through, first word in to first word out | at most 11 cycles | 10 cycles | bench run `latency` |
| Transmit occupancy under the peak workload, lowest port | at least 99% | 100% | bench run `workload` |
| Line rate from one port, 1528-byte and mixed frames | every frame at every egress it is due at | all, no skip or overflow | bench run `third_reader` |
| Utilization of the area left by macros and 20 um halos | 62% | 62.6% | `make check-floorplan` |
| Outline | 4:1, at most 8.45 mm2 | 5745.60 x 1436.40 um, 4.000:1, 8,252,980 um2 | `make check-floorplan`, sign-off `goals` |
| Static IR drop per rail at the workload (1.25 x peak within 2%) | 1.6% | 0.34% (VDD), 0.35% (VSS) | sign-off `ir` |
| Grid current density at 1.25 x the workload | 70% of the LEF limit | 75.0% of it at most (Metal1 rails, VDD) | `make check-em` on this layout's drop analysis |
| Clock-path slew at every clock pin, every corner | 150 ps | 0.185 ns at slow (5 pins over), 0.149 ns typical, 0.127 ns fast | project clock-slew check, [runs/three_way_layout.rst](runs/three_way_layout.rst) |
| Clock tree's cost in setup | under 0.1 ns (aim) | 0.058 ns, register skew 132 ps | [runs/three_way_layout.rst](runs/three_way_layout.rst) |
| Power at the typical corner, workload run | none (the plan estimated 270 mW) | 221.7 mW | sign-off `power` |
| Synthesized cells | about 100,000 | 120,872 | sign-off `size` |
| Mutants caught, all modules and control logic | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 | sign-off `mutants`, [runs/mutants.rst](runs/mutants.rst) |
| Line and branch coverage | 90% each | 3 of 3 items pass | sign-off `coverage` |
| Router DRC markers | 0 | 0 | final layout |
| DRC markers, the kit's deck with every extra rule set | 0 | 0 (3 of 3 items) | sign-off `drc` |
| LVS against the database | clean | 11 of 11 items | sign-off `lvs` |

## What is closed and what is open

The three-way block is **signed off**: the whole sign-off run with `--record` on commit 90ec151,
with every mode, corner and DRC rule set, gave `SIGNOFF PASS` with 30 checks passed, the five
planted faults among them ([runs/signoff_fifth.rst](runs/signoff_fifth.rst)). The project's own
clock-path slew check still fails at the slow corner (below).

Closed:

- The tables have three ways, the planned size: 22 SRAMs, 768 entries a table, a ring of about
  20 hops at peak load with a 1% chance that a second copy misses. The outline was derived
  again from the three-way RTL by the floorplan's rule, 5745.60 x 1436.40 um (die_area_um2
  8,252,980), and the specification's RTL freeze section lists each later RTL change with its
  reason ([runs/three_way_layout.rst](runs/three_way_layout.rst)).
- The lag limit counts a reader's backlog from its read position, so a port at line rate
  reaches every egress it is due at. The `third_reader` run sends 1528-byte and mixed frames at
  line rate from each port; it failed on commit 72d9bb8 (every second maximum frame lost) and
  passes now.
- The table's write order: the unit test `order` forced the case found by reasoning and failed
  at two, three and four ways; a waiting cross-insert now takes the write register over from a
  held commit. The `duplicates` run checks the order by its outcome, independent of the block's
  idle timing.
- The ports reopen 283 cycles after MBIST_DONE rises. Both specifications and the reference
  model give the whole sequence, both guards included, and the `mbist` run checks the figure.
- The core reset's release passes a retiming stage in each region, held there by the
  placement, so no recovery or removal path runs further than from one region to the next. The
  four-state reset check and the `resets` run check the release order and its 8 added cycles.
- The clock tree is built from the floorplan by `flow/cts.tcl`: a leaf for each SRAM and its
  capture flops, a tap for each region on the strip's axis, a trunk from the south port, and
  `axil_clk` delayed to the core clock's arrival. It costs 0.058 ns of setup, its register skew
  is 132 ps, and every SRAM is within 63 ps of its capture flops.
- Every mode's constraints limit transitions to 150 ps on clock paths and 1.5 ns elsewhere, and
  the clock-slew check fails where a mode sets no limit (seen on its cases).
- The integration notes state that the block carries no fill and give its metal density per
  layer from the final GDS (`make density`).
- Each of the project's own checks has a planted fault under `[[fault]]` in the sign-off
  configuration (tests/faults/), which sign-off's faults check plants in a copy.
- The landing checks ran from a clean clone of commit 0919100 with an empty HOME: `15 passed,
  0 failed` in 36 minutes, and the flow rebuilt the final DEF bit for bit.
- The mutant check catches 26 of 30 and 17 of 20; the seven survivors are argued in
  [runs/mutants.rst](runs/mutants.rst). The design review's cases R26 to R33 name the test or
  run for each finding of the review of the two-way block.

Open:

- The clock-path slew misses 150 ps at the slow corner on five pins of the clock tree (23 pin
  edges, worst 0.185 ns), in every mode; typical (0.149 ns) and fast pass. The project's
  clock-slew check therefore fails, and so would the project checks that `make signoff` runs
  after the sign-off command. Sign-off's own clock and electrical checks pass. Two lower ECO
  aims were tried and are recorded in [runs/three_way_layout.rst](runs/three_way_layout.rst).
- `make signoff` was not run from a clean checkout at three ways.
- The `mbist` run places MBIST_DONE between STATUS reads about 20 cycles apart, so it checks the
  283-cycle figure only to within about 10 cycles.
- The new lag rule lets a slow reader that is busy reading fall up to one frame further behind
  than before. In the reference model, a reader at about half rate with 8 to 40-beat frames made
  the fast reader lose 2 of 500 frames, where the old rule lost none.
- The hand-off views are built by `make views` but not committed or compared by sign-off, and
  the gate-level MBIST and TAP runs on the final netlist are not recorded. The integration
  notes give the final layout's figures (runs named there).
- The landing checks take 36 minutes, over the 30 aimed at.
- The kit's metal density rules were not run by sign-off, since the block carries no fill.

## Building and testing

The landing checks are `bash .ci/run`. It runs the reference model's tests, the unit
testbenches, the sign-off command's function checks (`lock`, `design`, `bench`, `coverage`,
`mutants`), the layout at full size to the final routed layout, the floorplan check, the early
sign-off on the placement, the sign-off command's layout and timing checks on the routed layout,
the equivalence of the last netlist to the RTL, the scan shift through every chain and the
four-state reset check, and closes with `N passed, N failed`. From a clean clone of commit
0919100 with an empty HOME it ended `15 passed, 0 failed` in 36 minutes on this machine
([runs/landing_checks.rst](runs/landing_checks.rst)).

| Command | What it does |
|---|---|
| `make synth` | synthesis of the RTL that `design.json` lists |
| `make place` | floorplan, scan flops, power grid, placement and scan stitching |
| `make cts route eco finish gds` | clock trees, routing, timing ECO, final layout and GDS |
| `make views` | hand-off views: LEF with the supply taps, Liberty for each corner, netlist, SPEF, SDC |
| `make check-floorplan` | outline, utilization, keep-outs, pin sides and order, macro orientation, chains, layers |
| `make checks` | scan shift through every chain, four-state reset, grid current density, clock-path slew, metal density |
| `make density` | metal density per layer of the final GDS, against the kit's density rules, for the chip's fill |
| `make equiv` | equivalence of the flow's last netlist to the RTL |
| `make model` | the Murphi models of the duplicate-discard protocol (needs the Debian package `rumur`; not in CI) |
| `make signoff` | every stage to GDS and the views, a run of the drop analysis that the planted faults read, then the whole sign-off command and the project's own checks |
| `signoff run signoff/thomsonite_rbx.toml -j 8 --record` | a whole sign-off run that writes its figures to `runs/signoff.csv`, which later runs are held to |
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
