include = "signoff/thomsonite_rbx.limits.toml"
design = "design.json"

# clk and axil_clk share one source, axil_clk rising on every other clk edge
related_clocks = [["clk", "axil_clk"]]

[files]
synth = "build/thomsonite_rbx/synth.v"
def = "build/thomsonite_rbx/final.def"
gds = "build/thomsonite_rbx/final.gds"

# functional operation comes first
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/rbx_sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/rbx_sram_models.sv"]

# scan flops and chains are added in the layout; the RTL ties the scan outputs low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "full scan is swapped in after the floorplan and stitched by location after placement"

# TAP to core: the MBIST start level
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.start_level"]
reason = "level from tck, high for the whole tck cycle after an Update-DR that starts MBIST, at least 50 ns against a 6.4 ns core cycle; the core takes its rising edge"

# TAP to core: the request for a status copy
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.status_req"]
reason = "request level from tck, toggled only once the acknowledge of the last copy has come back"

# core to TAP: the acknowledge of that copy
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.status_ack"]
reason = "acknowledge level from clk, toggled in the cycle that loads the copy"

# core to TAP: the MBIST status copy, loaded by tck under the acknowledge
[[crossing]]
scheme = "qualified"
from = ["u_tap.status_hold"]
reason = "the core loads the copy only in the cycle that acknowledges a request and tck loads it only once that acknowledge has come through its synchronizer, so every bit stands still from two tck cycles before the load until two core cycles after it; the copy has no core reset, so a core reset cannot change it while a load is in flight"

# raw resets into the synchronizers of their own domains
[[crossing]]
scheme = "reset"
from = ["rst_n", "axil_rst_n", "tap_trst_n"]
modes = ["func", "mbist"]
reason = "each raw reset is asserted asynchronously and released through a reset synchronizer of its own domain"

[[crossing]]
scheme = "static"
from = ["rst_n", "axil_rst_n", "tap_trst_n"]
modes = ["shift"]
reason = "every reset is held released while the chains shift, and scan_mode takes it around its synchronizer"

# every register access is answered OKAY, as the register map states
[[allow]]
what = "constant_output"
names = ["axil_bresp", "axil_rresp"]
reason = "the register map answers every access, mapped or not, with OKAY"

# registers are 32-bit words at word addresses
[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "every register is a 32-bit word, so the byte offset within the word is ignored"

# no register has a field in the top byte
[[allow]]
what = "unread_input"
names = ["axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]", "axil_wstrb[3]"]
reason = "the widest field, AGE_TICK, ends at bit 23, so write data bits 31 to 24 and their byte strobe reach no register"

# synthesis keeps the tables' slot arrays and the lookup opcodes, but names their bits in a way
# that the RTL check cannot pair with the RTL's flattened arrays; the equivalence check proves
# the final netlist equal to the RTL with them
[[retimed]]
registers = ["u_ddt_ring.*", "u_ddt_lan.*", "tq_op"]
reason = "synthesis names the bits of the tables' slot arrays by slot and bit, and the lookup opcodes after the ingress ports that drive them, where the RTL check reads flattened arrays and the top-level nets; make equiv proves these registers equal to the RTL"

# Hand-off views, committed under views/ from make views
[[rebuilt]]
committed = "views/thomsonite_rbx.lef"
built = "build/thomsonite_rbx/views/thomsonite_rbx.lef"

[[rebuilt]]
committed = "views/thomsonite_rbx_*.lib"
built = "build/thomsonite_rbx/views/thomsonite_rbx_*.lib"

[[rebuilt]]
committed = "views/thomsonite_rbx_func_*.sdc"
built = "build/thomsonite_rbx/views/thomsonite_rbx_func_*.sdc"

[[rebuilt]]
committed = "views/thomsonite_rbx_shift_*.sdc"
built = "build/thomsonite_rbx/views/thomsonite_rbx_shift_*.sdc"

[[rebuilt]]
committed = "views/thomsonite_rbx_mbist_*.sdc"
built = "build/thomsonite_rbx/views/thomsonite_rbx_mbist_*.sdc"

# Planted faults that each of the project's own checks must catch. -o keeps make from
# placing the copy again, since the floorplan check reads the placed layout as built.
# A fault's copy holds no sign-off run folder, so the current density and clock-slew
# faults read the run's files where tests/faults/keep_signoff_results.sh keeps them.
[[fault]]
name = "floorplan_pin_order"
build = "python3 tests/faults/swap_pins.py"
command = "make -o build/thomsonite_rbx/3_place.odb check-floorplan"
says = "ring_a_rx_tdata[1] is out of order"
needs = ["build/thomsonite_rbx/3_place.def"]

[[fault]]
name = "floorplan_port_register_far"
build = "python3 tests/faults/move_cell.py port_register"
command = "make -o build/thomsonite_rbx/3_place.odb check-floorplan"
says = "far port register: ring_a_tx_tdata[0]"
needs = ["build/thomsonite_rbx/3_place.def"]

[[fault]]
name = "floorplan_reset_load_out_of_reach"
build = "python3 tests/faults/move_cell.py reset_load"
command = "make -o build/thomsonite_rbx/3_place.odb check-floorplan"
says = "u_reset_east releases u_egress_ring_b.reset_seen"
needs = ["build/thomsonite_rbx/3_place.def"]

[[fault]]
name = "grid_current_tripled"
build = "python3 tests/faults/scale_current.py"
command = "make check-em SIGNOFF_OUT=build/faults/signoff"
says = "segments and vias over the limit"
needs = ["build/thomsonite_rbx/final.def", "build/faults/signoff/ir/VDD.current.csv", "build/faults/signoff/ir/VSS.current.csv"]

[[fault]]
name = "scan_link_cut"
build = "python3 tests/faults/cut_scan_link.py"
command = "make check-scan THREADS=2"
says = "reaches no scan input"
needs = ["build/thomsonite_rbx/final.def"]

[[fault]]
name = "reset_dropped"
build = "python3 tests/faults/drop_reset.py"
command = "make check-reset RESET_LEVELS=netlist THREADS=2"
says = "axil_awready is unknown"
needs = ["build/thomsonite_rbx/final.def"]

[[fault]]
name = "clock_buffer_weakened"
build = "python3 tests/faults/weaken_clock_buffer.py"
command = "make check-clock-slew SIGNOFF_OUT=build/faults/signoff CLOCK_SLEW_MODES=func CLOCK_SLEW_CORNERS=fast_1p32V_m40C"
says = "pin edges over the limit"
needs = ["build/thomsonite_rbx/final.def", "build/faults/signoff/parasitics/fast_1p32V_m40C.spef"]

# The kit's extra DRC rule sets took over five hours in one process of about 10 GB on this
# block, and ran out of memory beside the other checks. They are left out as at a release above
# 10,000 cells, and the main deck's front, wells and back parts run in full.
[decks]
extra_rules = false
