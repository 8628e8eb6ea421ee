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

# sources: release 1.3's assembled copies, then the gating patch on the rtl; the testbench is release 1.3's, unchanged
GATED_SOURCES := $(GATED_DIR)/sources.sha
GATED_PATCH := gated/rtl.patch

.PHONY: gated-sources
gated-sources: $(GATED_SOURCES)

$(GATED_DIR)/sources.sha: $(CC_SOURCES) $(GATED_PATCH) FORCE
	mkdir -p $(GATED_DIR)
	sha256sum $(filter-out FORCE,$^) > $@.new
	if cmp -s $@.new $@ && test -d $(GATED_DIR)/rtl && test -d $(GATED_DIR)/tb; then rm $@.new; else \
		rm -rf $(GATED_DIR)/rtl $(GATED_DIR)/tb && \
		cp -r $(CC_DIR)/rtl $(CC_DIR)/tb $(GATED_DIR)/ && \
		patch -s -p1 -d $(GATED_DIR) < $(GATED_PATCH) && \
		mv $@.new $@; fi

GATED_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("gated/design.json"))["files"]))')
