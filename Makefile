# Thomsonite-RBX build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# Threads for every tool, pinned so that runs repeat
THREADS ?= 8
# Table ways as the RTL's default unless given
TABLE_WAYS ?=
# Die width in um: 380 rows, the largest 4:1 outline within the 8.45 mm2 that the limits allow.
# The width fixed at RTL freeze held the cells of the later repairs at 64.3%. auto derives the
# outline from the 62% utilization target again.
DIE_WIDTH ?= 5806.08

DESIGN := thomsonite_rbx
BUILD_DIR := build/$(DESIGN)
STAMPS := $(BUILD_DIR)/stamps
LOGS := $(BUILD_DIR)/logs
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
export BUILD_DIR THREADS TABLE_WAYS DIE_WIDTH

include tools/tools.mk

.PHONY: synth floorplan place model check-floorplan signoff-early FORCE

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/2_3_pdn.odb
place: $(BUILD_DIR)/3_place.odb

# Rewrite a file's stamp only when its content changes, so that each stage restarts only where a source changed
$(STAMPS)/%.sum: % FORCE
	@mkdir -p $(dir $@)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@

stamped = $(addprefix $(STAMPS)/,$(addsuffix .sum,$(1)))

# Rewrite the options' stamp only when an option that changes the results changes
OPTIONS := TABLE_WAYS=$(TABLE_WAYS) DIE_WIDTH=$(DIE_WIDTH)
$(STAMPS)/options: FORCE
	@mkdir -p $(dir $@)
	@echo "$(OPTIONS)" | cmp -s - $@ || echo "$(OPTIONS)" > $@
CONSTRAINTS := $(call stamped,$(wildcard constraints/*.sdc))
SETTINGS := $(call stamped,flow/settings.tcl)

$(LOGS):
	mkdir -p $@

# Sources as the design description lists them
$(BUILD_DIR)/rtl.f: $(call stamped,design.json)
	@mkdir -p $(dir $@)
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > $@

# Synthesis
$(BUILD_DIR)/synth.v: $(BUILD_DIR)/rtl.f $(STAMPS)/options $(call stamped,$(wildcard rtl/*.sv)) $(call stamped,tools/synth.tcl) $(CONSTRAINTS) | $(LOGS)
	RTL_LIST=$(BUILD_DIR)/rtl.f $(SYNTH) 2>&1 | tee $(LOGS)/1_synth.log

# Floorplan, scan flops and power grid
$(BUILD_DIR)/2_1_floorplan.odb: $(BUILD_DIR)/synth.v $(STAMPS)/options $(call stamped,flow/floorplan.tcl) $(SETTINGS) $(CONSTRAINTS) | $(LOGS)
	NETLIST=$(BUILD_DIR)/synth.v $(LAYOUT) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_1_floorplan.log

$(BUILD_DIR)/2_2_scan_swap.odb: $(BUILD_DIR)/2_1_floorplan.odb $(call stamped,flow/scan_swap.tcl) $(SETTINGS) | $(LOGS)
	$(LAYOUT) flow/scan_swap.tcl 2>&1 | tee $(LOGS)/2_2_scan_swap.log

$(BUILD_DIR)/2_3_pdn.odb: $(BUILD_DIR)/2_2_scan_swap.odb $(call stamped,flow/pdn.tcl) $(SETTINGS) | $(LOGS)
	$(LAYOUT) flow/pdn.tcl 2>&1 | tee $(LOGS)/2_3_pdn.log

# Placement with scan stitching and repair
$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/2_3_pdn.odb $(call stamped,flow/place.tcl flow/capture.tcl flow/port_buffers.tcl flow/port_registers.tcl flow/control_region.tcl flow/reset_stages.tcl flow/regions.tcl flow/tie_constants.tcl flow/scan_stitch.tcl flow/report.tcl) $(SETTINGS) $(CONSTRAINTS) | $(LOGS)
	$(LAYOUT) flow/place.tcl 2>&1 | tee $(LOGS)/3_place.log
	STAGE=3_place $(LAYOUT) flow/report.tcl 2>&1 | tee $(LOGS)/3_place_report.log

# Protocol models, outside CI
model:
	model/murphi/run.sh

# Floorplan, pin, macro and scan targets on the placed design
check-floorplan: $(BUILD_DIR)/3_place.odb | $(LOGS)
	PLACED_DEF=$(BUILD_DIR)/3_place.def openroad -exit -no_init -no_splash scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# Constraints and taps on the placed design
signoff-early: $(BUILD_DIR)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/3_place.def

# Clock tree to GDS, hand-off views and sign-off
include flow/backend.mk

# Checks of the project's own
include scripts/checks.mk

# Equivalence of the latest netlist to the RTL
include tools/equiv.mk
