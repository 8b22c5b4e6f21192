# Clock tree, routing, ECO, GDS, hand-off views and sign-off

include tools/layout.mk

KLAYOUT ?= klayout
OPENROAD ?= openroad
KIT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
VIEWS := $(BUILD_DIR)/views
CORNERS := slow typical fast
MODES := func shift mbist
VIEW_CASES := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(mode)_$(corner)))
PICTURE := doc/layout.png

# Jobs of the sign-off command. At the default of one a core, its DRC, LVS and drop analysis of
# this block together outgrew 47 GB.
SIGNOFF_JOBS ?= 8

# The faults planted in the current-density and clock-slew checks read this layout's currents and
# extracted wires, which a fault's copy of the project does not take from a sign-off run's folder.
# A run of those two items keeps them apart first.
FAULT_INPUTS := build/signoff/fault_inputs

# Checks of the project's own that sign-off runs after the command
PROJECT_CHECKS ?= check-floorplan checks

# Options of the whole sign-off run, such as --release. A run with --record is one of its own,
# since sign-off compares a release with the record.
SIGNOFF_FLAGS ?=

BACKEND := $(call stamped,flow/backend.tcl) $(SETTINGS) $(CONSTRAINTS)

.PHONY: cts route eco finish gds views picture signoff

cts: $(BUILD_DIR)/4_cts.odb
route: $(BUILD_DIR)/5_2_route.odb
eco: $(BUILD_DIR)/5_7_eco.odb
finish: $(BUILD_DIR)/final.odb
gds: $(BUILD_DIR)/final.gds
views: $(BUILD_DIR)/final.gds $(foreach corner,$(CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib) $(foreach case,$(VIEW_CASES),$(VIEWS)/$(DESIGN)_$(case).sdc $(VIEWS)/check/$(case).compared.txt)
picture: $(PICTURE)

# Clock trees, then setup and hold repair against the built trees
$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/3_place.odb $(call stamped,flow/cts.tcl flow/regions.tcl) $(BACKEND) | $(LOGS)
	$(LAYOUT) flow/cts.tcl 2>&1 | tee $(LOGS)/4_cts.log

# Global route, antenna diodes, fill and detailed route
$(BUILD_DIR)/5_2_route.odb: $(BUILD_DIR)/4_cts.odb $(call stamped,flow/route.tcl) $(BACKEND) $(ROUTING) | $(LOGS)
	$(LAYOUT) flow/route.tcl 2>&1 | tee $(LOGS)/5_route.log

# Parasitics of the routed layout, one file a corner, for the ECO
$(BUILD_DIR)/5_2_route.slow.spef: $(BUILD_DIR)/5_2_route.odb $(call stamped,flow/extract.tcl) $(BACKEND) | $(LOGS)
	STAGE=5_2_route $(LAYOUT) flow/extract.tcl 2>&1 | tee $(LOGS)/5_2_extract.log

# Timing ECO on the extracted layout, three times: each round repairs what the one before's new
# wires changed, and a round with nothing to mend leaves the layout as it is
$(BUILD_DIR)/5_3_eco.odb: $(BUILD_DIR)/5_2_route.slow.spef $(call stamped,flow/eco.tcl) $(BACKEND) $(ROUTING) | $(LOGS)
	ECO_FROM=5_2_route ECO_TO=5_3_eco $(LAYOUT) flow/eco.tcl 2>&1 | tee $(LOGS)/5_3_eco.log

$(BUILD_DIR)/5_3_eco.slow.spef: $(BUILD_DIR)/5_3_eco.odb $(call stamped,flow/extract.tcl) $(BACKEND) | $(LOGS)
	STAGE=5_3_eco $(LAYOUT) flow/extract.tcl 2>&1 | tee $(LOGS)/5_3_extract.log

$(BUILD_DIR)/5_4_eco.odb: $(BUILD_DIR)/5_3_eco.slow.spef $(call stamped,flow/eco.tcl) $(BACKEND) $(ROUTING) | $(LOGS)
	ECO_FROM=5_3_eco ECO_TO=5_4_eco $(LAYOUT) flow/eco.tcl 2>&1 | tee $(LOGS)/5_4_eco.log

# Final database, DEF, netlist, parasitics and constraints
$(BUILD_DIR)/5_4_eco.slow.spef: $(BUILD_DIR)/5_4_eco.odb $(call stamped,flow/extract.tcl) $(BACKEND) | $(LOGS)
	STAGE=5_4_eco $(LAYOUT) flow/extract.tcl 2>&1 | tee $(LOGS)/5_4_extract.log

$(BUILD_DIR)/5_5_eco.odb: $(BUILD_DIR)/5_4_eco.slow.spef $(call stamped,flow/eco.tcl) $(BACKEND) $(ROUTING) | $(LOGS)
	ECO_FROM=5_4_eco ECO_TO=5_5_eco $(LAYOUT) flow/eco.tcl 2>&1 | tee $(LOGS)/5_5_eco.log

$(BUILD_DIR)/5_5_eco.slow.spef: $(BUILD_DIR)/5_5_eco.odb $(call stamped,flow/extract.tcl) $(BACKEND) | $(LOGS)
	STAGE=5_5_eco $(LAYOUT) flow/extract.tcl 2>&1 | tee $(LOGS)/5_5_extract.log

# Delay cells before the SRAM inputs that still miss hold
$(BUILD_DIR)/5_6_hold.odb: $(BUILD_DIR)/5_5_eco.slow.spef $(call stamped,flow/hold_eco.tcl) $(BACKEND) $(ROUTING) | $(LOGS)
	ECO_FROM=5_5_eco ECO_TO=5_6_hold $(LAYOUT) flow/hold_eco.tcl 2>&1 | tee $(LOGS)/5_6_hold.log

# A last timing round after the delay cells, for the setup that their routes moved
$(BUILD_DIR)/5_6_hold.slow.spef: $(BUILD_DIR)/5_6_hold.odb $(call stamped,flow/extract.tcl) $(BACKEND) | $(LOGS)
	STAGE=5_6_hold $(LAYOUT) flow/extract.tcl 2>&1 | tee $(LOGS)/5_6_extract.log

$(BUILD_DIR)/5_7_eco.odb: $(BUILD_DIR)/5_6_hold.slow.spef $(call stamped,flow/eco.tcl) $(BACKEND) $(ROUTING) | $(LOGS)
	ECO_FROM=5_6_hold ECO_TO=5_7_eco ECO_SCAN_HELD=1 $(LAYOUT) flow/eco.tcl 2>&1 | tee $(LOGS)/5_7_eco.log

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/5_7_eco.odb $(call stamped,flow/finish.tcl) $(BACKEND) | $(LOGS)
	$(LAYOUT) flow/finish.tcl 2>&1 | tee $(LOGS)/6_finish.log

# GDS with the layouts of the cells and SRAMs, from the views that the final stage lists
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.odb $(call stamped,flow/merge_gds.py) | $(LOGS)
	$(KLAYOUT) -zz -r flow/merge_gds.py \
	  -rd design=$(DESIGN) \
	  -rd def_file=$(BUILD_DIR)/final.def \
	  -rd out_file=$@ \
	  -rd tech_file=$(KIT_PLATFORM)/sg13g2.lyt \
	  -rd map_file=$(KIT_PLATFORM)/sg13g2.map \
	  -rd views_file=$(BUILD_DIR)/final_views.txt \
	  -rd cuts="Via1 Via2 Via3 Via4 TopVia1" \
	  2>&1 | tee $(LOGS)/6_gds.log

# Constraints of each mode and corner that stand alone, each written in a session with that corner
# alone, since the register that the port budgets count from differs between corners
$(VIEWS)/$(DESIGN)_%.sdc: $(BUILD_DIR)/final.odb $(call stamped,flow/views.tcl) $(BACKEND) | $(LOGS)
	MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) $(LAYOUT) flow/views.tcl 2>&1 | tee $(LOGS)/7_views_$*.log

# Read each file back alone at its corner. The session fails unless every port's setup and hold
# slack is within 1 ps of the mode's own constraints.
$(VIEWS)/check/%.compared.txt: $(VIEWS)/$(DESIGN)_%.sdc | $(LOGS)
	MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) READ_BACK=1 $(LAYOUT) flow/views.tcl 2>&1 | tee $(LOGS)/7_views_$*_read_back.log

# Timing model of each corner in a session of its own, from that corner's checked func constraints
# without their driving cells; the slow one also writes the abstract, netlist and parasitics
$(VIEWS)/$(DESIGN)_%.lib: $(VIEWS)/check/func_%.compared.txt $(BUILD_DIR)/final.odb $(call stamped,flow/views.tcl) $(BACKEND) | $(LOGS)
	CORNER=$* $(LAYOUT) flow/views.tcl 2>&1 | tee $(LOGS)/7_views_$*.log

# Small picture of the layout for the README
$(PICTURE): $(BUILD_DIR)/final.odb $(call stamped,flow/picture.tcl) | $(LOGS)
	QT_QPA_PLATFORM=offscreen PICTURE=$@ $(OPENROAD) -exit -no_splash flow/picture.tcl 2>&1 | tee $(LOGS)/7_picture.log

# Rebuild every stage to GDS and the views, then run the sign-off command and the project's checks.
# Every part runs, and the target fails if any of them failed. The sign-off line holds no $(MAKE),
# so that make -n only prints it.
signoff: | $(LOGS)
	$(MAKE) -B gds views picture
	signoff run $(SIGNOFF_CONFIG) --only parasitics,ir -j $(SIGNOFF_JOBS) --out $(FAULT_INPUTS) 2>&1 | tee $(LOGS)/signoff_fault_inputs.log
	bash tests/faults/keep_signoff_results.sh $(FAULT_INPUTS)
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) 2>&1 | tee $(LOGS)/signoff.log; echo $$? > $(LOGS)/signoff.status
	$(MAKE) -k $(PROJECT_CHECKS); echo $$? > $(LOGS)/checks.status
	test "$$(cat $(LOGS)/signoff.status)" = 0 && test "$$(cat $(LOGS)/checks.status)" = 0
