SHELL := /bin/bash

include tools/tools.mk
-include ci.mk

DESIGN := tenino_dpd
BUILD_DIR ?= build/$(DESIGN)
FLOW_DIR := flow/$(DESIGN)
SDC_FILE ?= constraints/func.sdc
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
export BUILD_DIR SDC_FILE

NETLIST := $(BUILD_DIR)/synth/$(DESIGN).v
FLOW_LIB := $(wildcard flow/lib/*.tcl)
COMMON := $(FLOW_DIR)/setup.tcl $(FLOW_LIB) $(SDC_FILE)

FLOORPLAN_INPUTS := $(NETLIST) $(COMMON) $(FLOW_DIR)/floorplan.tcl
PLACE_INPUTS := $(BUILD_DIR)/1_floorplan.odb $(COMMON) $(FLOW_DIR)/place.tcl $(FLOW_DIR)/slices.tcl
CTS_INPUTS := $(BUILD_DIR)/2_place.odb $(COMMON) $(FLOW_DIR)/cts.tcl
ROUTE_INPUTS := $(BUILD_DIR)/3_cts.odb $(COMMON) $(FLOW_DIR)/route.tcl
FINAL_INPUTS := $(BUILD_DIR)/4_route.odb $(COMMON) $(FLOW_DIR)/final.tcl
GDS_INPUTS := $(BUILD_DIR)/5_final.def

.PHONY: floorplan place cts route final gds ci-flow signoff FORCE
.DELETE_ON_ERROR:

floorplan: $(BUILD_DIR)/1_floorplan.odb
place: $(BUILD_DIR)/2_place.odb
cts: $(BUILD_DIR)/3_cts.odb
route: $(BUILD_DIR)/4_route.odb
final: $(BUILD_DIR)/5_final.odb
gds: $(BUILD_DIR)/5_final.gds

# content stamps
# a stamp is rewritten only when the sums of its stage's inputs change, so a stage reruns on new content and never on a new date
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD_DIR)/1_floorplan.sha: $(FLOORPLAN_INPUTS) FORCE
	$(stamp)
$(BUILD_DIR)/2_place.sha: $(PLACE_INPUTS) FORCE
	$(stamp)
$(BUILD_DIR)/3_cts.sha: $(CTS_INPUTS) FORCE
	$(stamp)
$(BUILD_DIR)/4_route.sha: $(ROUTE_INPUTS) FORCE
	$(stamp)
$(BUILD_DIR)/5_final.sha: $(FINAL_INPUTS) FORCE
	$(stamp)
$(BUILD_DIR)/5_final_gds.sha: $(GDS_INPUTS) FORCE
	$(stamp)

# stages
# the router writes no pictures, so OpenROAD draws each stage from its DEF
picture = echo "source flow/lib/picture.tcl; save_layout_picture $(BUILD_DIR)/$(1).def $(BUILD_DIR)/$(1).png" | \
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit > $(BUILD_DIR)/logs/$(1)_picture.log 2>&1
run_stage = mkdir -p $(BUILD_DIR)/logs && $(PNR) $(FLOW_DIR)/$(1).tcl 2>&1 | tee $(BUILD_DIR)/logs/$(2).log; test $${PIPESTATUS[0]} -eq 0

$(BUILD_DIR)/1_floorplan.odb: $(BUILD_DIR)/1_floorplan.sha
	$(call run_stage,floorplan,1_floorplan)
	$(call picture,1_floorplan)
$(BUILD_DIR)/2_place.odb: $(BUILD_DIR)/2_place.sha
	$(call run_stage,place,2_place)
	$(call picture,2_place)
$(BUILD_DIR)/3_cts.odb: $(BUILD_DIR)/3_cts.sha
	$(call run_stage,cts,3_cts)
$(BUILD_DIR)/4_route.odb: $(BUILD_DIR)/4_route.sha
	$(call run_stage,route,4_route)
$(BUILD_DIR)/5_final.odb: $(BUILD_DIR)/5_final.sha
	$(call run_stage,final,5_final)

$(BUILD_DIR)/5_final.gds: $(BUILD_DIR)/5_final_gds.sha
	QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(BUILD_DIR)/5_final.def \
	  -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_*x*_c2_bm_bist.gds)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD_DIR)/logs/5_final_gds.log; test $${PIPESTATUS[0]} -eq 0

# ci runs the layout through global placement, whose checks stop it on any fault
ci-flow: place

signoff: gds
	signoff run signoff/$(DESIGN).toml
