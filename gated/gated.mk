# release 2.0: area and power recovery by clock gating, from release 1.3's assembled sources, in release 1.3's slot
# release 1.3's sources are assembled by capture_clear.mk; release 2.0's are a copy of them with gated/rtl.patch applied
GATED_DIR := build/gated
# release 1.3's die, so that release 2.0 and its baseline keep release 1.3's outline, pins and straps
GATED_DIE := 3024.00 756.00
# the function mode's constraints of release 1.3, read as one file by the base flow
GATED_SDC := $(GATED_DIR)/func.sdc
GATED_SDC_SOURCES := constraints/func.sdc eco/mbist/mbist.sdc

$(GATED_SDC): $(GATED_SDC_SOURCES) FORCE
	mkdir -p $(@D)
	cat $(GATED_SDC_SOURCES) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# baseline: release 1.3's assembled sources through the unchanged base flow in release 1.3's die
GATED_BASELINE := $(GATED_DIR)/baseline
GATED_BASELINE_ENV = BUILD_DIR=$(GATED_BASELINE) RTL_FILES="$(CC_RTL_FILES)" SDC_FILE=$(GATED_SDC) DIE_SIZE="$(GATED_DIE)"

.PHONY: gated-baseline gated-baseline-place

gated-baseline: $(CC_SOURCES) $(GATED_SDC)
	$(MAKE) $(GATED_BASELINE_ENV) final gds

gated-baseline-place: $(CC_SOURCES) $(GATED_SDC)
	$(MAKE) $(GATED_BASELINE_ENV) place

# sources: release 1.3's assembled copies, then the gating patch on the rtl and the follow-on tests on the testbench
GATED_SOURCES := $(GATED_DIR)/sources.sha
GATED_PATCH := gated/rtl.patch
GATED_TB_PATCH := gated/tb.patch
# a later release adds its own patches after these, and names its own design file
GATED_EXTRA_PATCHES ?=
GATED_DESIGN ?= gated/design.json

.PHONY: gated-sources
gated-sources: $(GATED_SOURCES)

$(GATED_DIR)/sources.sha: $(CC_SOURCES) $(GATED_PATCH) $(GATED_TB_PATCH) $(GATED_EXTRA_PATCHES) FORCE
	mkdir -p $(GATED_DIR)
	sha256sum $(filter-out FORCE,$^) > $@.new
	if cmp -s $@.new $@ && test -d $(GATED_DIR)/rtl && test -d $(GATED_DIR)/tb; then rm $@.new; else \
		rm -rf $(GATED_DIR)/rtl $(GATED_DIR)/tb && \
		cp -r $(CC_DIR)/rtl $(CC_DIR)/tb $(GATED_DIR)/ && \
		patch -s -p1 -d $(GATED_DIR) < $(GATED_PATCH) && \
		patch -s -p1 -d $(GATED_DIR) < $(GATED_TB_PATCH) && \
		for patch in $(GATED_EXTRA_PATCHES); do test ! -s $$patch || patch -s -p1 -F0 -d $(GATED_DIR) < $$patch || exit 1; done && \
		mv $@.new $@; fi

GATED_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(GATED_DESIGN)"))["files"]))')

# release 2.0's layout: the base flow on the gated sources in release 1.3's die, with its own clock stage
GATED_LAYOUT := $(GATED_DIR)/layout
GATED_ENV = BUILD_DIR=$(GATED_LAYOUT) RTL_FILES="$(GATED_RTL_FILES)" SDC_FILE=$(GATED_SDC) DIE_SIZE="$(GATED_DIE)" \
	CTS_SCRIPT=flow/gated/cts.tcl $(GATED_EXTRA_ENV)
GATED_FINAL := $(GATED_LAYOUT)/5_final.odb $(GATED_LAYOUT)/5_final.def $(GATED_LAYOUT)/5_final.v $(GATED_LAYOUT)/5_final.gds
GATED_AS_BUILT := $(foreach file,$(GATED_FINAL) $(GATED_LAYOUT)/scan_chains.txt,-o $(file))

.PHONY: gated-synth gated-place gated-final gated-checks gated-routed-checks gated-equiv gated-handoff gated-picture gated-signoff

gated-synth: $(GATED_SOURCES) $(GATED_SDC)
	$(MAKE) $(GATED_ENV) synth

gated-place: $(GATED_SOURCES) $(GATED_SDC)
	$(MAKE) $(GATED_ENV) place

gated-final: $(GATED_SOURCES) $(GATED_SDC)
	$(MAKE) $(GATED_ENV) final gds

# floorplan and scan settings on the placed layout, as for release 1.1
gated-checks: gated-place
	$(MAKE) $(GATED_ENV) checks

# the placed netlist proved equal to the gated rtl
# the gated registers need the resets named, or the checker finds no relation between the two designs' registers
gated-equiv: gated-place
	$(MAKE) $(GATED_ENV) EQUIV_JOB=tools/equiv_gated.yaml equiv

# routed targets that sign-off does not measure, and scan shift through every chain
gated-routed-checks: gated-final
	$(MAKE) $(GATED_ENV) $(GATED_AS_BUILT) routed-checks scan-shift scan-shift-cases

gated-handoff: gated-final
	$(MAKE) $(GATED_ENV) $(GATED_AS_BUILT) handoff

# drawn again each time, since the final files are taken as built and the picture's rule goes by dates
gated-picture: gated-final
	rm -f $(GATED_LAYOUT)/5_final.png
	$(MAKE) $(GATED_ENV) $(GATED_AS_BUILT) picture

# release 2.0's views join release 1.1's
ifeq ($(BUILD_DIR),build/tenino_dpd)
handoff: gated-handoff
endif

# the baseline's figures that the measurement needs, in the folder that the measurement reads
.PHONY: gated-baseline-signoff
gated-baseline-signoff: gated-baseline
	signoff run signoff/tenino_dpd_baseline.toml --only placement,electrical,slack,clocks,power --out build/signoff/tenino_dpd-baseline

# the final netlist proved equal to the gated rtl by a chain: the placed netlist against the rtl (gated-equiv), then the
# final netlist against the placed one with the same job, where the registers keep their names
# the checker found no relation between the rtl's registers and the final netlist's within 900, 1,500 and 3,000 s
# the bad case names a cell of the layout, so a later release names its own
GATED_EQUIV_CASE ?= tests/cases/gated_equiv/changed_cell.txt
GATED_EQUIV_CHAIN = $(GATED_ENV) EQUIV_JOB=tools/equiv_gated.yaml EQUIV_GOLDEN=$(GATED_LAYOUT)/2_place.def \
	EQUIV_NETLIST=$(GATED_LAYOUT)/5_final.def

.PHONY: gated-equiv-chain gated-equiv-chain-case gated-equiv-final
gated-equiv-chain: gated-final
	$(MAKE) $(GATED_EQUIV_CHAIN) EQUIV_DIR=$(GATED_LAYOUT)/equiv_chain equiv-netlists

# bad case: the final netlist with one cell's function changed must be refused
gated-equiv-chain-case: gated-final
	$(MAKE) $(GATED_EQUIV_CHAIN) EQUIV_DIR=$(GATED_LAYOUT)/equiv_chain_case \
		EQUIV_CHANGE="$$(grep -v '^#' $(GATED_EQUIV_CASE))" equiv-netlists

gated-equiv-final: gated-equiv gated-equiv-chain gated-equiv-chain-case

# release 2.0's sign-off, after release 1.3's, with the same arguments, and every own check of its layout and sources first
# a failing own check is reported and the rest still run, sign-off included, and the target fails at the end
# the layout checks' failing cases take the baseline's layout, where the macros' clock pins are apart, so it is built first
GATED_OWN_CHECKS := gated-picture gated-checks gated-routed-checks gated-layout-checks gated-baseline gated-layout-cases gated-handoff gated-equiv-final \
	gated-proof gated-proof-cases gated-reset-x gated-reset-x-cases gated-reset-x-netlist gated-faults gated-faults-cases \
	gated-faults-netlist gated-enable-mutants gated-enable-mutants-cases

gated-signoff: gated-final
	status=0; \
	for check in $(GATED_OWN_CHECKS); do \
		$(MAKE) $$check || { echo "FAIL gated-signoff: $$check"; status=1; }; \
	done; \
	signoff run signoff/tenino_dpd_gated.toml $(SIGNOFF_ARGS) || status=1; \
	exit $$status
