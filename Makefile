SHELL := /bin/bash

include tools/tools.mk
include tools/sim.mk
-include ci.mk

DESIGN := tenino_dpd
BUILD_DIR ?= build/$(DESIGN)
FLOW_DIR := flow/$(DESIGN)
SDC_FILE ?= constraints/func.sdc
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
# a build for an earlier release's slot gives that die (width height, um); empty lets the floorplan size the die
DIE_SIZE ?=
# settings of a later release, empty for the earlier ones: the clock pins whose inputs the global-route repair holds to
# the srams' margin (the base flow's A_CLK pins), and a tree of buffers alone in release 2.0's clock stage
SRAM_HOLD_PINS ?=
CTS_NO_INVERTERS ?=
export BUILD_DIR SDC_FILE DIE_SIZE SRAM_HOLD_PINS CTS_NO_INVERTERS
LAYOUT_SETTINGS := $(strip $(if $(SRAM_HOLD_PINS),SRAM_HOLD_PINS=$(SRAM_HOLD_PINS)) $(if $(CTS_NO_INVERTERS),CTS_NO_INVERTERS=$(CTS_NO_INVERTERS)))
# the clock stage, which release 2.0 replaces with its own, and the floorplan and bit slices, which the derivative replaces
CTS_SCRIPT ?= $(FLOW_DIR)/cts.tcl
FLOORPLAN_SCRIPT ?= $(FLOW_DIR)/floorplan.tcl
SLICES_SCRIPT ?= $(FLOW_DIR)/slices.tcl
export SLICES_SCRIPT

NETLIST := $(BUILD_DIR)/synth/$(TOP).v
FLOW_LIB := $(wildcard flow/lib/*.tcl)
COMMON := $(FLOW_DIR)/setup.tcl $(FLOW_LIB) $(SDC_FILE)

FLOORPLAN_INPUTS := $(NETLIST) $(COMMON) $(FLOORPLAN_SCRIPT)
# a given die joins the floorplan's inputs as a file, so that changing it reruns the floorplan
ifneq ($(DIE_SIZE),)
FLOORPLAN_INPUTS += $(BUILD_DIR)/die_size.txt
endif
PLACE_INPUTS := $(BUILD_DIR)/1_floorplan.odb $(COMMON) $(FLOW_DIR)/place.tcl $(SLICES_SCRIPT)
CTS_INPUTS := $(BUILD_DIR)/2_place.odb $(COMMON) $(CTS_SCRIPT)
ROUTE_INPUTS := $(BUILD_DIR)/3_cts.odb $(COMMON) $(FLOW_DIR)/route.tcl
# the settings join the inputs of the stages that read them as a file, so that changing them reruns those stages
ifneq ($(LAYOUT_SETTINGS),)
CTS_INPUTS += $(BUILD_DIR)/settings.txt
ROUTE_INPUTS += $(BUILD_DIR)/settings.txt
endif
ECO_INPUTS := $(BUILD_DIR)/4_route.odb $(COMMON) $(FLOW_DIR)/eco.tcl flow/scripts/scale_rules.py
FINAL_INPUTS := $(BUILD_DIR)/4_eco.odb $(COMMON) $(FLOW_DIR)/final.tcl
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
GDS_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
GDS_CELLS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
GDS_INPUTS := $(BUILD_DIR)/5_final.def flow/scripts/def2gds.py

.PHONY: floorplan place cts route eco final gds picture power-sources power-peak ir-sparse cases cases-t3 ci-flow signoff FORCE
.DELETE_ON_ERROR:

floorplan: $(BUILD_DIR)/1_floorplan.odb
place: $(BUILD_DIR)/2_place.odb
cts: $(BUILD_DIR)/3_cts.odb
route: $(BUILD_DIR)/4_route.odb
eco: $(BUILD_DIR)/4_eco.odb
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
$(BUILD_DIR)/4_eco.sha: $(ECO_INPUTS) FORCE
	$(stamp)
$(BUILD_DIR)/5_final.sha: $(FINAL_INPUTS) FORCE
	$(stamp)
$(BUILD_DIR)/5_final_gds.sha: $(GDS_INPUTS) FORCE
	$(stamp)

$(BUILD_DIR)/die_size.txt: FORCE
	@mkdir -p $(@D)
	@echo '$(DIE_SIZE)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD_DIR)/settings.txt: FORCE
	@mkdir -p $(@D)
	@echo '$(LAYOUT_SETTINGS)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# stages
# the router writes no pictures, so OpenROAD draws each stage from its DEF
picture = echo "source flow/lib/picture.tcl; save_layout_picture $(BUILD_DIR)/$(1).def $(BUILD_DIR)/$(1).png" | \
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit > $(BUILD_DIR)/logs/$(1)_picture.log 2>&1
run_stage = mkdir -p $(BUILD_DIR)/logs && $(PNR) $(FLOW_DIR)/$(1).tcl 2>&1 | tee $(BUILD_DIR)/logs/$(2).log; test $${PIPESTATUS[0]} -eq 0

$(BUILD_DIR)/1_floorplan.odb: $(BUILD_DIR)/1_floorplan.sha
	mkdir -p $(BUILD_DIR)/logs && $(PNR) $(FLOORPLAN_SCRIPT) 2>&1 | tee $(BUILD_DIR)/logs/1_floorplan.log; test $${PIPESTATUS[0]} -eq 0
	$(call picture,1_floorplan)
$(BUILD_DIR)/2_place.odb: $(BUILD_DIR)/2_place.sha
	$(call run_stage,place,2_place)
	$(call picture,2_place)
$(BUILD_DIR)/3_cts.odb: $(BUILD_DIR)/3_cts.sha
	mkdir -p $(BUILD_DIR)/logs && $(PNR) $(CTS_SCRIPT) 2>&1 | tee $(BUILD_DIR)/logs/3_cts.log; test $${PIPESTATUS[0]} -eq 0
$(BUILD_DIR)/4_route.odb: $(BUILD_DIR)/4_route.sha
	$(call run_stage,route,4_route)
$(BUILD_DIR)/4_eco.odb: $(BUILD_DIR)/4_eco.sha
	$(call run_stage,eco,4_eco)
$(BUILD_DIR)/5_final.odb: $(BUILD_DIR)/5_final.sha
	$(call run_stage,final,5_final)

$(BUILD_DIR)/5_final.gds: $(BUILD_DIR)/5_final_gds.sha
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/scripts/def2gds.py \
	  -rd design=$(BUILD_DIR)/5_final.def \
	  -rd lefs="$(GDS_LEFS)" -rd gds="$(GDS_CELLS)" \
	  -rd lyt=$(PLATFORM_DIR)/sg13g2.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd out=$@ 2>&1 | tee $(BUILD_DIR)/logs/5_final_gds.log; test $${PIPESTATUS[0]} -eq 0

# supply feed points for the static drop, where the chip's straps cross the block's
# chip: TopMetal2 straps every 50 um, as the integration notes require; sparse: every 150 um, the least the chip may give
power-sources: signoff/$(DESIGN).sources-chip.toml signoff/$(DESIGN).sources-sparse.toml
signoff/$(DESIGN).sources-chip.toml: $(BUILD_DIR)/5_final.def flow/scripts/power_sources.py
	python3 flow/scripts/power_sources.py $< $@ 50
signoff/$(DESIGN).sources-sparse.toml: $(BUILD_DIR)/5_final.def flow/scripts/power_sources.py
	python3 flow/scripts/power_sources.py $< $@ 150

# small picture of the final layout for the records
picture: $(BUILD_DIR)/5_final.png
$(BUILD_DIR)/5_final.png: $(BUILD_DIR)/5_final.def flow/lib/picture.tcl
	echo "source flow/lib/picture.tcl; save_layout_picture $< $@ 1200" | \
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit > $(BUILD_DIR)/logs/5_final_picture.log 2>&1

# test inputs and expected results written by the reference model
cases:
	python3 model/gen_cases.py

# the derivative's cases at three taps, in a folder of their own
cases-t3:
	python3 model/gen_cases.py --taps 3 --out tests/cases/t3
	python3 model/gen_mbist_cases.py --taps 3 --out tests/cases/t3

# each stage writes its DEF beside its database
$(BUILD_DIR)/%.def: $(BUILD_DIR)/%.odb
	@test -f $@

# ci runs the layout through global placement, whose checks stop it on any fault
ci-flow: place

# SIGNOFF_ARGS=--record renews runs/signoff.csv, and --release judges the release bars
# release 1.1 first, then the memory self-test change on its database
# then release 1.2's self-test change on it, and release 1.3's metal-only change on that; each runs whatever the one before gave
# and release 2.0, built from rtl in release 1.3's slot, then the three-tap derivative in its own outline, and release 2.1 of both
# release 1.1's checks that ci ran before the derivative came: four-state reset, equivalence of the placed netlist, and the
# floorplan and scan checks, each with its failing cases
signoff: gds power-sources scan-shift scan-shift-cases routed-checks reset-x reset-x-cases reset-x-netlist equiv checks check-cases
	status=0; \
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) mbist-signoff || status=1; \
	$(MAKE) capture-clear-signoff || status=1; \
	$(MAKE) gated-signoff || status=1; \
	$(MAKE) t3-signoff || status=1; \
	$(MAKE) bridge-signoff || status=1; \
	$(MAKE) bridge-t3-signoff || status=1; \
	exit $$status

# static drop at the least feed that the chip may give, in a folder of its own
ir-sparse: gds power-sources
	signoff run signoff/$(DESIGN).toml -D feed=sparse --only power,ir --out build/signoff/$(DESIGN)-sparse

include handoff.mk

# vectorless power of the final layout, for the peak current of the grid
power-peak: $(BUILD_DIR)/power_peak.rpt
$(BUILD_DIR)/power_peak.rpt: $(BUILD_DIR)/5_final.odb $(FLOW_DIR)/power_peak.tcl
	$(PNR) $(FLOW_DIR)/power_peak.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	grep -E '^(activity|Total)' $@.log > $@
	cat $@

include pictures.mk
include eco/mbist/mbist.mk
include tools/sim_mbist.mk
include eco/capture_clear/capture_clear.mk
include tools/sim_capture_clear.mk
include gated/gated.mk
include gated/measure/measure.mk
include tools/sim_gated_measure.mk
include gated/layout_checks.mk
include tools/sim_gated.mk
include tools/mutants_gated.mk
include gated/proof/proof.mk
include t3/t3.mk
include t3/proof.mk
include tools/sim_t3.mk
include tools/sim_t3_checks.mk
include tools/mutants_t3.mk
include bridge/bridge.mk
