# the three-tap derivative tenino_dpd_t3: release 2.0's assembled sources with t3/rtl.patch and t3/tb.patch
# (included after gated/gated.mk)
T3_DIR := build/t3
T3_SOURCES := $(T3_DIR)/sources.sha
T3_PATCH := t3/rtl.patch
T3_TB_PATCH := t3/tb.patch
# a later release of the derivative names its own design file, supply feeds and layout settings
T3_DESIGN ?= t3/design.json
T3_POWER_SOURCES ?= signoff/tenino_dpd_t3
T3_EXTRA_ENV ?=

.PHONY: t3-sources
t3-sources: $(T3_SOURCES)

$(T3_DIR)/sources.sha: $(GATED_SOURCES) $(T3_PATCH) $(T3_TB_PATCH) FORCE
	mkdir -p $(T3_DIR)
	sha256sum $(filter-out FORCE,$^) > $@.new
	if cmp -s $@.new $@ && test -d $(T3_DIR)/rtl && test -d $(T3_DIR)/tb; then rm $@.new; else \
		rm -rf $(T3_DIR)/rtl $(T3_DIR)/tb && \
		cp -r $(GATED_DIR)/rtl $(GATED_DIR)/tb $(T3_DIR)/ && \
		for patch in $(T3_PATCH) $(T3_TB_PATCH); do \
			test ! -s $$patch || patch -s -p1 -d $(T3_DIR) < $$patch || exit 1; \
		done && \
		mv $@.new $@; fi

T3_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(T3_DESIGN)"))["files"]))')

# layout: the base flow with the derivative's floorplan and bit slices and release 2.0's clock stage, in the die that the
# core-size rule gives
# synthesis keeps the reset synchronizers' outputs, since the reset trees start from their bypass muxes, which synthesis
# otherwise rebuilds behind inverters at this size
T3_LAYOUT := $(T3_DIR)/layout
T3_SDC := $(GATED_SDC)
T3_ENV = BUILD_DIR=$(T3_LAYOUT) RTL_FILES="$(T3_RTL_FILES)" SDC_FILE=$(T3_SDC) TOP=tenino_dpd_t3 \
	SYNTH_KEEP="u_rst_core.rst_out_n u_rst_apb.rst_out_n" FLOORPLAN_SCRIPT=flow/t3/floorplan.tcl \
	SLICES_SCRIPT=flow/t3/slices.tcl CTS_SCRIPT=flow/gated/cts.tcl CTS_ROOT_CELL=built \
	CTS_HOLD_GATES=1 $(T3_EXTRA_ENV)
T3_NETLIST := $(T3_LAYOUT)/synth/tenino_dpd_t3.v
T3_FINAL := $(T3_LAYOUT)/5_final.odb $(T3_LAYOUT)/5_final.def $(T3_LAYOUT)/5_final.v $(T3_LAYOUT)/5_final.gds
T3_AS_BUILT := $(foreach file,$(T3_FINAL) $(T3_LAYOUT)/scan_chains.txt,-o $(file))

.PHONY: t3-synth t3-floorplan t3-place t3-cts t3-route t3-final t3-checks t3-equiv t3-routed-checks t3-picture t3-handoff

t3-synth: $(T3_SOURCES) $(T3_SDC)
	$(MAKE) $(T3_ENV) synth

t3-floorplan: $(T3_SOURCES) $(T3_SDC)
	$(MAKE) $(T3_ENV) floorplan

t3-place: $(T3_SOURCES) $(T3_SDC)
	$(MAKE) $(T3_ENV) place

t3-cts: $(T3_SOURCES) $(T3_SDC)
	$(MAKE) $(T3_ENV) cts

t3-route: $(T3_SOURCES) $(T3_SDC)
	$(MAKE) $(T3_ENV) route

t3-final: $(T3_SOURCES) $(T3_SDC)
	$(MAKE) $(T3_ENV) final gds

# floorplan and scan settings on the placed layout
t3-checks: t3-place
	$(MAKE) $(T3_ENV) FLOW_SCRIPTS="$(wildcard flow/tenino_dpd/*.tcl) $(wildcard flow/t3/*.tcl)" checks

# the placed netlist proved equal to the derivative's rtl, with the same job as release 2.0's
t3-equiv: t3-place
	$(MAKE) $(T3_ENV) EQUIV_JOB=tools/equiv_gated.yaml equiv

# routed targets that sign-off does not measure, and scan shift through every chain
t3-routed-checks: t3-final
	$(MAKE) $(T3_ENV) $(T3_AS_BUILT) routed-checks scan-shift scan-shift-cases

t3-picture: t3-final
	rm -f $(T3_LAYOUT)/5_final.png
	$(MAKE) $(T3_ENV) $(T3_AS_BUILT) picture

t3-handoff: t3-final
	$(MAKE) $(T3_ENV) $(T3_AS_BUILT) handoff

# clock stage checks on the routed layout: macro clock pins on one leaf, insertion within the derivative's window, gates
# beside their banks
T3_INSERTION := 0.50 2.10
T3_CHECK_LOGS := $(T3_LAYOUT)/checks/clock

.PHONY: t3-layout-checks
t3-layout-checks: t3-final
	mkdir -p $(T3_CHECK_LOGS)
	status=0; \
	for check in $(GATED_CHECKS); do \
		LAYOUT=$(T3_LAYOUT)/5_final.def SDC_FILE=$(T3_SDC) INSERTION_MIN=$(word 1,$(T3_INSERTION)) \
			INSERTION_MAX=$(word 2,$(T3_INSERTION)) $(PNR) checks/$$check.tcl > $(T3_CHECK_LOGS)/$$check.log 2>&1 || status=1; \
		grep -E '^(PASS|FAIL|Error|macro |u_|gate |sinks |registers |macro_pins )' $(T3_CHECK_LOGS)/$$check.log; \
	done; \
	exit $$status

# the final netlist proved equal to the rtl by the chain of release 2.0: the placed netlist against the rtl, then the final
# netlist against the placed one, and a bad case with one cell's function changed
T3_EQUIV_CASE ?= tests/cases/t3_equiv/changed_cell.txt
T3_EQUIV_CHAIN = $(T3_ENV) EQUIV_JOB=tools/equiv_gated.yaml EQUIV_GOLDEN=$(T3_LAYOUT)/2_place.def \
	EQUIV_NETLIST=$(T3_LAYOUT)/5_final.def

.PHONY: t3-equiv-chain t3-equiv-chain-case t3-equiv-final
t3-equiv-chain: t3-final
	$(MAKE) $(T3_EQUIV_CHAIN) EQUIV_DIR=$(T3_LAYOUT)/equiv_chain equiv-netlists

t3-equiv-chain-case: t3-final
	$(MAKE) $(T3_EQUIV_CHAIN) EQUIV_DIR=$(T3_LAYOUT)/equiv_chain_case \
		EQUIV_CHANGE="$$(grep -v '^#' $(T3_EQUIV_CASE))" equiv-netlists

t3-equiv-final: t3-equiv t3-equiv-chain t3-equiv-chain-case

# supply feed points of the derivative's own outline
.PHONY: t3-power-sources
t3-power-sources: $(T3_POWER_SOURCES).sources-chip.toml $(T3_POWER_SOURCES).sources-sparse.toml
$(T3_POWER_SOURCES).sources-chip.toml: $(T3_LAYOUT)/5_final.def flow/scripts/power_sources.py
	python3 flow/scripts/power_sources.py $< $@ 50
$(T3_POWER_SOURCES).sources-sparse.toml: $(T3_LAYOUT)/5_final.def flow/scripts/power_sources.py
	python3 flow/scripts/power_sources.py $< $@ 150

# the derivative's sign-off, after release 2.0's, with the same arguments, and every own check of its layout and sources first
# a failing own check is reported and the rest still run, sign-off included, and the target fails at the end
T3_OWN_CHECKS := t3-picture t3-routed-checks t3-checks t3-layout-checks t3-handoff t3-equiv-final t3-proof t3-proof-cases t3-reset-x \
	t3-reset-x-cases t3-reset-x-netlist t3-bench-release-2.0 t3-faults t3-faults-cases t3-faults-netlist t3-enable-mutants \
	t3-enable-mutants-cases t3-survivor-proof

.PHONY: t3-signoff
t3-signoff: t3-final
	$(MAKE) t3-power-sources
	status=0; \
	for check in $(T3_OWN_CHECKS); do \
		$(MAKE) $$check || { echo "FAIL t3-signoff: $$check"; status=1; }; \
	done; \
	signoff run signoff/tenino_dpd_t3.toml $(SIGNOFF_ARGS) || status=1; \
	exit $$status

# the derivative's views join the releases', under its own cell name
ifeq ($(BUILD_DIR),build/tenino_dpd)
handoff: t3-handoff
endif

# pin table of the derivative's abstract
.PHONY: t3-pin-table
t3-pin-table: t3-handoff
	python3 flow/scripts/pin_table.py --target t3-pin-table $(T3_LAYOUT)/handoff/tenino_dpd_t3.lef doc/pins_t3.rst

# survivor 34 of the mutants at a release: lemmas that its stuck valid bit changes no output of the fit engine with
# scan_en low (record 036)
.PHONY: t3-survivor-proof
t3-survivor-proof: $(T3_SOURCES)
	t3/mutants/survivor34/prove.sh $(T3_DIR)/rtl $(T3_DIR)/mutants/survivor34
