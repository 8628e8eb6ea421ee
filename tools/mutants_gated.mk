# simulator runs of release 2.0's gate-enable mutants against the design's bench
# (included after tools/sim_gated.mk)
GATED_MUTANTS_DIR = $(GATED_DIR)/mutants
GATED_MUTANTS_CPUS ?= 0-7
GATED_MUTANTS_TIMEOUT ?= 180
GATED_MUTANTS_EQUIVALENT = gated/mutants/equivalent.tsv
GATED_MUTANTS_CASES = tests/cases/gated_mutants

# one thread a run, so that each run stays on the cpu it is pinned to, and one build a mutant for all its runs
GATED_MUTANTS_SIM = $(MODEL_SIM) --threads 1 --build-threads 1 --cache {cache}

# every mutant starts from one copy of the gated rtl, taken while the stamp names the current patch
gated_mutants_snapshot = \
	grep -q "^$$(sha256sum $(GATED_PATCH) | cut -d' ' -f1) " $(GATED_SOURCES) \
		|| { echo "FAIL $(1): $(GATED_DIR)/rtl is not from the current $(GATED_PATCH)"; exit 1; }; \
	rm -rf $(2)/rtl $(2)/runs $(2)/reference $(2)/summary.csv $(2)/results.json && mkdir -p $(2) && cp -r $(GATED_DIR)/rtl $(2)/rtl && sha256sum $(GATED_PATCH) > $(2)/patch.sha; \
	grep -q "^$$(sha256sum $(GATED_PATCH) | cut -d' ' -f1) " $(GATED_SOURCES) && diff -r -q $(GATED_DIR)/rtl $(2)/rtl > /dev/null \
		|| { echo "FAIL $(1): $(GATED_DIR)/rtl changed while it was copied"; exit 1; }

# campaign from a snapshot folder, with the options that follow
gated_mutants_run = python3 gated/mutants/campaign.py --design $(GATED_DESIGN) --source-rtl $(GATED_DIR)/rtl \
	--rtl $(1)/rtl --out $(1) --sim "$(GATED_MUTANTS_SIM)" --cpus $(GATED_MUTANTS_CPUS) --timeout $(GATED_MUTANTS_TIMEOUT)

.PHONY: gated-enable-mutants gated-enable-mutants-ci gated-enable-mutants-cases

gated-enable-mutants: $(GATED_SOURCES)
	@$(call gated_mutants_snapshot,gated-enable-mutants,$(GATED_MUTANTS_DIR))
	@set -o pipefail; $(call gated_mutants_run,$(GATED_MUTANTS_DIR)) --equivalent $(GATED_MUTANTS_EQUIVALENT) \
		| tee $(GATED_MUTANTS_DIR)/campaign.log

# the dropped-term mutants and those that only the follow-on tests catch
gated-enable-mutants-ci: $(GATED_SOURCES)
	@$(call gated_mutants_snapshot,gated-enable-mutants-ci,$(GATED_MUTANTS_DIR)/ci)
	@set -o pipefail; set -f; $(call gated_mutants_run,$(GATED_MUTANTS_DIR)/ci) --equivalent $(GATED_MUTANTS_EQUIVALENT) \
		--only $$(cat gated/mutants/ci.txt) | tee $(GATED_MUTANTS_DIR)/ci/campaign.log

# bad cases: rewrites of enables that change nothing must be named survivors, and an entry of the equivalence
# list that a bench catches must be refused
gated-enable-mutants-cases: $(GATED_SOURCES)
	@$(call gated_mutants_snapshot,gated-enable-mutants-cases,$(GATED_MUTANTS_DIR)/cases/same)
	@$(call gated_mutants_snapshot,gated-enable-mutants-cases,$(GATED_MUTANTS_DIR)/cases/listed)
	@set -f; gates=$$(cat $(GATED_MUTANTS_CASES)/same.txt); listed=$$(cut -f1 $(GATED_MUTANTS_CASES)/equivalent_caught.tsv); \
	test -n "$$gates" && test -n "$$listed" || { echo "FAIL gated-enable-mutants-cases: no case"; exit 1; }; \
	failures=0; \
	$(call gated_mutants_run,$(GATED_MUTANTS_DIR)/cases/same) --same $$gates > $(GATED_MUTANTS_DIR)/cases/same/campaign.log 2>&1; \
	status=$$?; verdict=$$(grep -E '^(PASS|FAIL) gated-enable-mutants' $(GATED_MUTANTS_DIR)/cases/same/campaign.log); \
	for gate in $$gates; do \
		if [ $$status -eq 1 ] && echo "$$verdict" | grep -q -F "survive the design's bench:" && echo "$$verdict" | grep -q -F "$$gate:same"; then \
			echo "pass $$gate:same: named a survivor"; \
		else \
			echo "FAIL $$gate:same: the campaign gave $$status without naming it: $$verdict"; failures=$$((failures + 1)); \
		fi; \
	done; \
	$(call gated_mutants_run,$(GATED_MUTANTS_DIR)/cases/listed) --only $$listed \
		--equivalent $(GATED_MUTANTS_CASES)/equivalent_caught.tsv > $(GATED_MUTANTS_DIR)/cases/listed/campaign.log 2>&1; \
	status=$$?; verdict=$$(grep -E '^(PASS|FAIL) gated-enable-mutants' $(GATED_MUTANTS_DIR)/cases/listed/campaign.log); \
	for name in $$listed; do \
		if [ $$status -eq 1 ] && echo "$$verdict" | grep -q -F "listed as equivalent but caught:" && echo "$$verdict" | grep -q -F "$$name"; then \
			echo "pass $$name: refused as an equivalent"; \
		else \
			echo "FAIL $$name: the campaign gave $$status without refusing it: $$verdict"; failures=$$((failures + 1)); \
		fi; \
	done; \
	exit $$((failures > 0))
