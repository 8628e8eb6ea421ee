# release 2.1: release 2.0 and the derivative tenino_dpd_t3 with bridge/rtl.patch and bridge/tb.patch
# (included after gated/gated.mk, t3/t3.mk and their simulator, proof and mutant files)
# each top runs its release's own make rules with the variables below, in build folders of its own
BRIDGE_PATCH := bridge/rtl.patch
BRIDGE_TB_PATCH := bridge/tb.patch
BRIDGE_DIR := build/bridge
BRIDGE_T3_DIR := build/bridge_t3

# the global-route repair keeps the srams' hold margin on the self-test inputs too
# release 2.1's tree keeps to buffers, which brings clk_core back inside release 1.3's insertion window (record 038)
BRIDGE_HOLD_PINS := */A_CLK */A_BIST_CLK

# proof reference: release 1.3's sources with the bridge change
BRIDGE_REFERENCE_DIR := $(BRIDGE_DIR)/reference
BRIDGE_REFERENCE_FILES = $(subst $(CC_DIR)/rtl/,$(BRIDGE_REFERENCE_DIR)/rtl/,$(CC_RTL_FILES))

$(BRIDGE_REFERENCE_DIR)/inputs.sha: $(CC_SOURCES) $(BRIDGE_PATCH) FORCE
	$(stamp)

$(BRIDGE_REFERENCE_DIR)/sources.sha: $(BRIDGE_REFERENCE_DIR)/inputs.sha
	rm -rf $(BRIDGE_REFERENCE_DIR)/rtl
	cp -r $(CC_DIR)/rtl $(BRIDGE_REFERENCE_DIR)/
	patch -s -p1 -F0 --no-backup-if-mismatch -d $(BRIDGE_REFERENCE_DIR) < $(BRIDGE_PATCH)
	cp $< $@

# the derivative's reference: one diff against release 1.3's sources with its own changes and the bridge change, so that
# the reference applies it without offsets
$(BRIDGE_T3_DIR)/reference.patch: $(CC_SOURCES) t3/reference.patch $(BRIDGE_PATCH)
	rm -rf $(@D)/rediff && mkdir -p $(@D)/rediff/a $(@D)/rediff/b
	cp -r $(CC_DIR)/rtl $(@D)/rediff/a/
	cp -r $(CC_DIR)/rtl $(@D)/rediff/b/
	patch -s -p1 -F0 --no-backup-if-mismatch -d $(@D)/rediff/b < t3/reference.patch
	patch -s -p1 -F0 --no-backup-if-mismatch -d $(@D)/rediff/b < $(BRIDGE_PATCH)
	set -o pipefail; cd $(@D)/rediff && diff -ru a/rtl b/rtl | sed -E 's#^(---|\+\+\+) ([^\t]+)\t.*#\1 \2#' > ../reference.patch.new; \
		test $${PIPESTATUS[0]} -eq 1
	mv $@.new $@
	rm -rf $(@D)/rediff

# release 2.1 in release 2.0's slot, with release 2.0's constraints and baseline
BRIDGE_VARS = GATED_DIR=$(BRIDGE_DIR) GATED_EXTRA_PATCHES="$(BRIDGE_PATCH) $(BRIDGE_TB_PATCH)" GATED_DESIGN=bridge/design.json \
	GATED_SDC=$(GATED_SDC) GATED_BASELINE=$(GATED_BASELINE) GATED_EXTRA_ENV='SRAM_HOLD_PINS="$(BRIDGE_HOLD_PINS)" CTS_NO_INVERTERS=1' \
	GATED_PROOF_REFERENCE_SOURCES=$(BRIDGE_REFERENCE_DIR)/sources.sha GATED_PROOF_REFERENCE_DIR=$(BRIDGE_REFERENCE_DIR)/rtl \
	GATED_PROOF_REFERENCE_FILES="$(BRIDGE_REFERENCE_FILES)" GATED_EQUIV_CASE=tests/cases/bridge_equiv/changed_cell.txt

# the derivative at release 2.1: release 2.1's sources with t3/rtl.patch and t3/tb.patch
BRIDGE_T3_VARS = $(BRIDGE_VARS) T3_DIR=$(BRIDGE_T3_DIR) T3_DESIGN=bridge/design_t3.json T3_EQUIV_CASE=tests/cases/bridge_t3_equiv/changed_cell.txt \
	T3_POWER_SOURCES=signoff/tenino_dpd_t3_bridge T3_EXTRA_ENV='SRAM_HOLD_PINS="$(BRIDGE_HOLD_PINS)"' \
	T3_REFERENCE_PATCH=$(BRIDGE_T3_DIR)/reference.patch

.PHONY: bridge-sources bridge-final bridge-t3-sources bridge-t3-final bridge-signoff bridge-t3-signoff bridge-place bridge-t3-place

bridge-sources:
	$(MAKE) $(BRIDGE_VARS) gated-sources

bridge-t3-sources:
	$(MAKE) $(BRIDGE_T3_VARS) t3-sources

bridge-place:
	$(MAKE) $(BRIDGE_VARS) gated-place

bridge-t3-place:
	$(MAKE) $(BRIDGE_T3_VARS) t3-place

bridge-final:
	$(MAKE) $(BRIDGE_VARS) gated-final

bridge-t3-final: $(BRIDGE_T3_DIR)/reference.patch
	$(MAKE) $(BRIDGE_T3_VARS) t3-final

# hand-off read-back cases and sram hold, run inside a call with a release's variables
.PHONY: gated-handoff-cases t3-handoff-cases gated-sram-hold t3-sram-hold gated-sram-hold-case t3-sram-hold-case

gated-handoff-cases: gated-handoff
	$(MAKE) $(GATED_ENV) $(GATED_AS_BUILT) handoff-cases

t3-handoff-cases: t3-handoff
	$(MAKE) $(T3_ENV) $(T3_AS_BUILT) handoff-cases

# every sram input holds 0.1 ns at the fast corner on the hand-off's views
sram_hold = mkdir -p $(1)/checks && BUILD_DIR=$(1) TOP=$(2) SDC_FILE=$(GATED_SDC) SRAM_HOLD_MARGIN=$(3) $(PNR) checks/sram_hold.tcl \
	> $(1)/checks/sram_hold$(4).log 2>&1; status=$$?; grep -E '^(PASS|FAIL|Error|macro )' $(1)/checks/sram_hold$(4).log | cut -c1-400

gated-sram-hold: gated-handoff
	$(call sram_hold,$(GATED_LAYOUT),tenino_dpd,0.10,); exit $$status

t3-sram-hold: t3-handoff
	$(call sram_hold,$(T3_LAYOUT),tenino_dpd_t3,0.10,); exit $$status

# bad case: a margin above every pin's hold must fail
gated-sram-hold-case: gated-handoff
	$(call sram_hold,$(GATED_LAYOUT),tenino_dpd,2.0,_case); test $$status -eq 1 && grep -q '^FAIL sram_hold:' $(GATED_LAYOUT)/checks/sram_hold_case.log

t3-sram-hold-case: t3-handoff
	$(call sram_hold,$(T3_LAYOUT),tenino_dpd_t3,2.0,_case); test $$status -eq 1 && grep -q '^FAIL sram_hold:' $(T3_LAYOUT)/checks/sram_hold_case.log

# sign-off of each top after its earlier release's layout, which its outline and pins must match, with every own check of its release and the hand-off's cases and sram hold first
# a failing own check is reported and the rest still run, sign-off included, and the target fails at the end
BRIDGE_OWN_CHECKS := $(GATED_OWN_CHECKS) gated-handoff-cases gated-sram-hold gated-sram-hold-case
BRIDGE_T3_OWN_CHECKS := $(T3_OWN_CHECKS) t3-handoff-cases t3-sram-hold t3-sram-hold-case

bridge-signoff: bridge-final gated-final
	status=0; \
	for check in $(BRIDGE_OWN_CHECKS); do \
		$(MAKE) $(BRIDGE_VARS) $$check || { echo "FAIL bridge-signoff: $$check"; status=1; }; \
	done; \
	signoff run signoff/tenino_dpd_bridge.toml $(SIGNOFF_ARGS) || status=1; \
	exit $$status

bridge-t3-signoff: bridge-t3-final t3-final
	$(MAKE) $(BRIDGE_T3_VARS) t3-power-sources
	status=0; \
	for check in $(BRIDGE_T3_OWN_CHECKS); do \
		$(MAKE) $(BRIDGE_T3_VARS) $$check || { echo "FAIL bridge-t3-signoff: $$check"; status=1; }; \
	done; \
	signoff run signoff/tenino_dpd_t3_bridge.toml $(SIGNOFF_ARGS) || status=1; \
	exit $$status

# any target of a release's own, for the top at release 2.1: make bridge-gated-TARGET or bridge-t3-TARGET
bridge-gated-%:
	$(MAKE) $(BRIDGE_VARS) gated-$*

bridge-t3-%: $(BRIDGE_T3_DIR)/reference.patch
	$(MAKE) $(BRIDGE_T3_VARS) t3-$*

# release 2.1's views join the others
ifeq ($(BUILD_DIR),build/tenino_dpd)
handoff: bridge-gated-handoff bridge-t3-handoff
endif
