# formal proof of release 2.0's gated rtl against release 1.3's, registers matched by name
# Yosys builds a cut model of each release and ABC proves the compare points
# both run with TMPDIR=/tmp, because Yosys's abc can hang on a long one
GATED_PROOF_DIR := $(GATED_DIR)/proof
GATED_PROOF_THREADS ?= 4
GATED_PROOF_CASES := tests/cases/gated_proof
GATED_PROOF_LIBS = $(SLOW_LIBS)
# release 1.3's sources, or a later release's own reference
GATED_PROOF_REFERENCE_SOURCES ?= $(CC_SOURCES)
GATED_PROOF_REFERENCE_DIR ?= $(CC_DIR)/rtl
GATED_PROOF_REFERENCE_FILES ?= $(CC_RTL_FILES)

# model of one release: files, output folder
gated_proof_model = mkdir -p $(2) && PROOF_FILES="$(1)" PROOF_LIBS="$(GATED_PROOF_LIBS)" PROOF_TOP=tenino_dpd PROOF_OUT=$(2) \
	TMPDIR=/tmp yosys -q -l $(2)/yosys.log -y gated/proof/model.py > $(2)/model.log 2>&1

# proof of one model against release 1.3's: model folder, log
gated_proof_run = TMPDIR=/tmp python3 gated/proof/prove.py $(GATED_PROOF_DIR)/reference $(1) \
	--work $(dir $(2))points --threads $(GATED_PROOF_THREADS) --renames gated/proof/renames.tsv > $(2) 2>&1

.PHONY: gated-proof gated-proof-cases

$(GATED_PROOF_DIR)/reference/model.json: $(GATED_PROOF_REFERENCE_SOURCES) gated/proof/model.py
	$(call gated_proof_model,$(GATED_PROOF_REFERENCE_FILES),$(@D)) || { tail -20 $(@D)/model.log; exit 1; }

$(GATED_PROOF_DIR)/implementation/model.json: $(GATED_SOURCES) gated/proof/model.py
	$(call gated_proof_model,$(GATED_RTL_FILES),$(@D)) || { tail -20 $(@D)/model.log; exit 1; }

# the log is no target, so a failing proof keeps it
gated-proof: $(GATED_PROOF_DIR)/reference/model.json $(GATED_PROOF_DIR)/implementation/model.json gated/proof/prove.py
	rm -rf $(GATED_PROOF_DIR)/points
	$(call gated_proof_run,$(GATED_PROOF_DIR)/implementation,$(GATED_PROOF_DIR)/proof.log); status=$$?; \
	grep -E '^(registers|compare points|solver|failed|time):' $(GATED_PROOF_DIR)/proof.log; \
	tail -1 $(GATED_PROOF_DIR)/proof.log; \
	tail -1 $(GATED_PROOF_DIR)/proof.log | grep -q '^PASS gated-proof:' && test $$status -eq 0

# each case: the release its copy starts from, the patch applied to it (- for none), and PASS or the bank the proof must name
gated-proof-cases: $(GATED_PROOF_DIR)/reference/model.json $(GATED_SOURCES) gated/proof/prove.py $(GATED_PROOF_CASES)/cases.txt
	failures=0; \
	while read base patch expect; do \
		name=$${patch%.patch}; \
		if [ "$$patch" = - ]; then name=$$base; fi; \
		folder=$(GATED_PROOF_DIR)/cases/$$name; \
		rm -rf $$folder && mkdir -p $$folder; \
		if [ "$$base" = gated ]; then source=$(GATED_DIR)/rtl; files="$(GATED_RTL_FILES)"; \
		else source=$(GATED_PROOF_REFERENCE_DIR); files="$(GATED_PROOF_REFERENCE_FILES)"; fi; \
		cp -r $$source $$folder/rtl; \
		files=$$(echo $$files | sed "s#$$source/#$$folder/rtl/#g"); \
		if [ "$$patch" != - ] && ! patch -s -p1 -d $$folder < $(GATED_PROOF_CASES)/$$patch; then \
			echo "case $$name: FAILED, the patch does not apply"; failures=$$((failures + 1)); continue; fi; \
		if ! { $(call gated_proof_model,$$files,$$folder/model); }; then \
			echo "case $$name: FAILED, no model"; tail -5 $$folder/model/model.log; failures=$$((failures + 1)); continue; fi; \
		$(call gated_proof_run,$$folder/model,$$folder/proof.log); \
		verdict=$$(tail -1 $$folder/proof.log); \
		if [ "$$expect" = PASS ]; then \
			case "$$verdict" in "PASS gated-proof:"*) ok=1;; *) ok=0;; esac; \
		else \
			case "$$verdict" in "FAIL gated-proof:"*"bank $$expect:"*) ok=1;; *) ok=0;; esac; \
		fi; \
		if [ $$ok = 1 ]; then echo "case $$name: expected $$expect, got $$verdict"; \
		else echo "case $$name: FAILED, expected $$expect, got $$verdict"; failures=$$((failures + 1)); fi; \
	done < $(GATED_PROOF_CASES)/cases.txt; \
	exit $$((failures > 0))
