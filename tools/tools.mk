# Commands of each step

# Synthesis: gatesyn runs the Tcl script on the file list
SYNTH = gatesyn tools/synth.tcl

# Floorplan, grid, placement and later stages: laypnr runs each OpenROAD script
LAYOUT = laypnr -exit

# Simulation and equivalence
SIMULATE = poppy sim
EQUIVALENCE = eqcheck --config

# Testbench runs on a netlist: Poppy with the kit's cell models
SIMULATE_NETLIST = tools/simulate_netlist.sh
