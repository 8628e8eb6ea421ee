# formal proof of the derivative's gated rtl against the ungated design at three taps, with release 2.0's model and prover
# (included after t3/t3.mk and gated/proof/proof.mk)
T3_PROOF_DIR := $(T3_DIR)/proof
T3_PROOF_THREADS ?= 4
T3_PROOF_CASES := tests/cases/t3_proof

# reference: release 1.3's assembled sources with the derivative's function changes, at three taps
# t3/rtl.patch fits release 1.3's sources only with fuzz, so t3-reference-patch applies it once and commits the diff as
# t3/reference.patch, which the reference then takes without fuzz
T3_REFERENCE_PATCH := t3/reference.patch
T3_REFERENCE_DIR := $(T3_DIR)/reference
T3_REFERENCE_SOURCES := $(T3_REFERENCE_DIR)/sources.sha
T3_REFERENCE_FILES = $(subst $(CC_DIR)/rtl/,$(T3_REFERENCE_DIR)/rtl/,$(CC_RTL_FILES))

# reference in a folder, refused unless gated/rtl.patch on it gives the derivative's rtl exactly
define t3_reference_build
	rm -rf $(1)/rtl $(1)/agreement && mkdir -p $(1)/agreement
	cp -r $(CC_DIR)/rtl $(1)/
	patch -s -p1 -F0 -d $(1) < $(T3_REFERENCE_PATCH)
	cp -r $(1)/rtl $(1)/agreement/
	patch -s -p1 --no-backup-if-mismatch -d $(1)/agreement < $(GATED_PATCH)
	diff -r $(1)/agreement/rtl $(T3_DIR)/rtl > $(1)/agreement.diff \
		|| { echo "FAIL t3-reference: $(GATED_PATCH) on $(T3_REFERENCE_PATCH) does not give $(T3_DIR)/rtl" \
			"($(1)/agreement.diff); make t3-reference-patch writes the reference again from $(T3_PATCH)"; exit 1; }
	rm -rf $(1)/agreement $(1)/agreement.diff
endef

.PHONY: t3-reference-patch t3-reference-sources
t3-reference-sources: $(T3_REFERENCE_SOURCES)

t3-reference-patch: $(CC_SOURCES) $(T3_SOURCES)
	rm -rf $(T3_REFERENCE_DIR)/rediff && mkdir -p $(T3_REFERENCE_DIR)/rediff/a $(T3_REFERENCE_DIR)/rediff/b
	cp -r $(CC_DIR)/rtl $(T3_REFERENCE_DIR)/rediff/a/
	cp -r $(CC_DIR)/rtl $(T3_REFERENCE_DIR)/rediff/b/
	patch -s -p1 --no-backup-if-mismatch -d $(T3_REFERENCE_DIR)/rediff/b < $(T3_PATCH)
	set -o pipefail; { echo "the derivative's rtl changes against release 1.3's sources, written by make t3-reference-patch from $(T3_PATCH)"; \
		cd $(T3_REFERENCE_DIR)/rediff && diff -ru a/rtl b/rtl; test $$? -eq 1; } \
		| sed -E 's#^(---|\+\+\+) ([^\t]+)\t.*#\1 \2#' > $(T3_REFERENCE_PATCH).new
	mv $(T3_REFERENCE_PATCH).new $(T3_REFERENCE_PATCH)
	$(call t3_reference_build,$(T3_REFERENCE_DIR)/rediff/check)
	rm -rf $(T3_REFERENCE_DIR)/rediff

$(T3_REFERENCE_DIR)/inputs.sha: $(CC_SOURCES) $(T3_SOURCES) $(T3_REFERENCE_PATCH) $(GATED_PATCH) FORCE
	$(stamp)

$(T3_REFERENCE_SOURCES): $(T3_REFERENCE_DIR)/inputs.sha
	$(call t3_reference_build,$(T3_REFERENCE_DIR))
	cp $< $@

# model of one design at three taps: files, output folder
t3_proof_model = mkdir -p $(2) && PROOF_FILES="$(1)" PROOF_LIBS="$(GATED_PROOF_LIBS)" PROOF_TOP=tenino_dpd_t3 PROOF_OUT=$(2) \
	TMPDIR=/tmp yosys -q -l $(2)/yosys.log -y gated/proof/model.py > $(2)/model.log 2>&1

# proof of one model against the reference's: model folder, log
t3_proof_run = TMPDIR=/tmp python3 gated/proof/prove.py $(T3_PROOF_DIR)/reference $(1) \
	--work $(dir $(2))points --threads $(T3_PROOF_THREADS) > $(2) 2>&1

.PHONY: t3-proof t3-proof-cases

$(T3_PROOF_DIR)/reference/model.json: $(T3_REFERENCE_SOURCES) gated/proof/model.py
	$(call t3_proof_model,$(T3_REFERENCE_FILES),$(@D)) || { tail -20 $(@D)/model.log; exit 1; }

$(T3_PROOF_DIR)/implementation/model.json: $(T3_SOURCES) gated/proof/model.py
	$(call t3_proof_model,$(T3_RTL_FILES),$(@D)) || { tail -20 $(@D)/model.log; exit 1; }

# the log is no target, so a failing proof keeps it
t3-proof: $(T3_PROOF_DIR)/reference/model.json $(T3_PROOF_DIR)/implementation/model.json gated/proof/prove.py
	rm -rf $(T3_PROOF_DIR)/points
	$(call t3_proof_run,$(T3_PROOF_DIR)/implementation,$(T3_PROOF_DIR)/proof.log); status=$$?; \
	grep -E '^(registers|compare points|solver|failed|time):' $(T3_PROOF_DIR)/proof.log; \
	tail -1 $(T3_PROOF_DIR)/proof.log; \
	tail -1 $(T3_PROOF_DIR)/proof.log | grep -q '^PASS gated-proof:' && test $$status -eq 0

# each case: the design its copy starts from (t3 or reference), the patch applied to it (- for none), and PASS or the
# bank the proof must name
t3-proof-cases: $(T3_PROOF_DIR)/reference/model.json $(T3_SOURCES) gated/proof/prove.py $(T3_PROOF_CASES)/cases.txt
	failures=0; \
	while read base patch expect; do \
		name=$${patch%.patch}; \
		if [ "$$patch" = - ]; then name=$$base; fi; \
		folder=$(T3_PROOF_DIR)/cases/$$name; \
		rm -rf $$folder && mkdir -p $$folder; \
		if [ "$$base" = t3 ]; then source=$(T3_DIR)/rtl; files="$(T3_RTL_FILES)"; \
		else source=$(T3_REFERENCE_DIR)/rtl; files="$(T3_REFERENCE_FILES)"; fi; \
		cp -r $$source $$folder/rtl; \
		files=$$(echo $$files | sed "s#$$source/#$$folder/rtl/#g"); \
		if [ "$$patch" != - ] && ! patch -s -p1 -F0 -d $$folder < $(T3_PROOF_CASES)/$$patch; then \
			echo "case $$name: FAILED, the patch does not apply"; failures=$$((failures + 1)); continue; fi; \
		if ! { $(call t3_proof_model,$$files,$$folder/model); }; then \
			echo "case $$name: FAILED, no model"; tail -5 $$folder/model/model.log; failures=$$((failures + 1)); continue; fi; \
		$(call t3_proof_run,$$folder/model,$$folder/proof.log); \
		verdict=$$(tail -1 $$folder/proof.log); \
		if [ "$$expect" = PASS ]; then \
			case "$$verdict" in "PASS gated-proof:"*) ok=1;; *) ok=0;; esac; \
		else \
			case "$$verdict" in "FAIL gated-proof:"*"bank $$expect:"*) ok=1;; *) ok=0;; esac; \
		fi; \
		if [ $$ok = 1 ]; then echo "case $$name: expected $$expect, got $$verdict"; \
		else echo "case $$name: FAILED, expected $$expect, got $$verdict"; failures=$$((failures + 1)); fi; \
	done < $(T3_PROOF_CASES)/cases.txt; \
	exit $$((failures > 0))
