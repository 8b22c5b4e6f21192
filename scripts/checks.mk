# Project checks beside the sign-off command

CHECKS_DIR ?= $(BUILD_DIR)/checks
FINAL_DEF ?= $(BUILD_DIR)/final.def
SIGNOFF_OUT ?= build/signoff/$(DESIGN)

# The chains are stitched at placement, so the scan check reads the placed layout until the final one exists
SCAN_DEF ?= $(firstword $(wildcard $(FINAL_DEF)) $(BUILD_DIR)/3_place.def)

# RTL and the final netlist; RESET_LEVELS=rtl runs the RTL alone
RESET_LEVELS ?= rtl netlist

.PHONY: checks check-scan check-reset check-em check-clock-slew check-clock-slew-flow density gate-runs tap-currents

checks: check-scan check-reset check-em check-clock-slew density gate-runs

# Shift through every chain of the stitched netlist
check-scan: | $(LOGS)
	LAYOUT_DEF=$(SCAN_DEF) CHECK_DIR=$(CHECKS_DIR) scripts/check_scan.sh 2>&1 | tee $(LOGS)/check_scan.log

# No control output unknown after each reset, in four states
check-reset: | $(LOGS)
	LAYOUT_DEF=$(FINAL_DEF) CHECK_DIR=$(CHECKS_DIR) RESET_LEVELS="$(RESET_LEVELS)" tools/check_reset.sh 2>&1 | tee $(LOGS)/check_reset.log

# Testbench runs on the final netlist, with scan_en and scan_mode held at 0. An empty GATE_RUNS
# takes every run of the design description.
FINAL_NETLIST ?= $(BUILD_DIR)/final.v
GATE_RUNS ?=
gate-runs: | $(LOGS)
	NETLIST=$(FINAL_NETLIST) CHECK_DIR=$(CHECKS_DIR) GATE_RUNS="$(GATE_RUNS)" GATE_SIMULATE=$(SIMULATE_NETLIST) scripts/gate_runs.sh 2>&1 | tee $(LOGS)/gate_runs.log

# Current density in the grid, from the files of the sign-off drop analysis and the final layout
IR_DIR ?= $(SIGNOFF_OUT)/ir
EM_DEF ?= $(FINAL_DEF)
check-em: | $(LOGS)
	python3 scripts/check_em.py --ir-dir $(IR_DIR) --def $(EM_DEF) 2>&1 | tee $(LOGS)/check_em.log

# Current entering at each supply pin, from the same files
tap-currents: | $(LOGS)
	python3 scripts/tap_currents.py --ir-dir $(IR_DIR) --def $(EM_DEF) 2>&1 | tee $(LOGS)/tap_currents.log

# Clock-path slew at every mode and corner, from the sign-off parasitics
check-clock-slew: | $(LOGS)
	LAYOUT_DEF=$(FINAL_DEF) SPEF_DIR=$(SIGNOFF_OUT)/parasitics CHECK_DIR=$(CHECKS_DIR) scripts/check_clock_slew.sh 2>&1 | tee $(LOGS)/check_clock_slew.log

# The same on the flow's own parasitics of the final stage, to judge a layout before sign-off has run
FLOW_PARASITICS := $(CHECKS_DIR)/flow_parasitics
check-clock-slew-flow: | $(LOGS)
	mkdir -p $(FLOW_PARASITICS)
	ln -sfn $(abspath $(BUILD_DIR)/final.slow.spef) $(FLOW_PARASITICS)/slow_1p08V_125C.spef
	ln -sfn $(abspath $(BUILD_DIR)/final.typical.spef) $(FLOW_PARASITICS)/typ_1p20V_25C.spef
	ln -sfn $(abspath $(BUILD_DIR)/final.fast.spef) $(FLOW_PARASITICS)/fast_1p32V_m40C.spef
	LAYOUT_DEF=$(FINAL_DEF) SPEF_DIR=$(FLOW_PARASITICS) CHECK_DIR=$(CHECKS_DIR)/flow scripts/check_clock_slew.sh 2>&1 | tee $(LOGS)/check_clock_slew_flow.log

# Metal density per layer of the final GDS, for the chip's fill. The block draws no TopMetal2.
DENSITY_GDS ?= $(BUILD_DIR)/final.gds
DENSITY_PYTHON ?= $(or $(PYTHON_EXE),python3)
density: | $(LOGS)
	$(DENSITY_PYTHON) scripts/density_report.py --gds $(DENSITY_GDS) --empty TopMetal2 --report $(CHECKS_DIR)/density.txt 2>&1 | tee $(LOGS)/density.log
