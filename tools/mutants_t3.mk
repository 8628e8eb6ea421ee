# simulator runs of the derivative's gate-enable mutants against its design bench, with release 2.0's campaign
# (included after tools/sim_t3.mk)
T3_MUTANTS_DIR = $(T3_DIR)/mutants
T3_MUTANTS_CPUS ?= 8-13
T3_MUTANTS_TIMEOUT ?= 180
T3_MUTANTS_EQUIVALENT = t3/mutants/equivalent.tsv
T3_MUTANTS_CASES = tests/cases/t3_mutants

# one thread a run, pinned to its cpu, and one build a mutant for all its runs; the defines name the derivative's top
T3_MUTANTS_SIM = $(MODEL_SIM) $(T3_DEFINES) --threads 1 --build-threads 1 --cache {cache}

# every mutant starts from one copy of the derivative's rtl, taken while the stamp names the current patch
t3_mutants_snapshot = \
	grep -q "^$$(sha256sum $(T3_PATCH) | cut -d' ' -f1) " $(T3_SOURCES) \
		|| { echo "FAIL $(1): $(T3_DIR)/rtl is not from the current $(T3_PATCH)"; exit 1; }; \
	rm -rf $(2)/rtl $(2)/runs $(2)/reference $(2)/summary.csv $(2)/results.json && mkdir -p $(2) && cp -r $(T3_DIR)/rtl $(2)/rtl && sha256sum $(T3_PATCH) > $(2)/patch.sha; \
	grep -q "^$$(sha256sum $(T3_PATCH) | cut -d' ' -f1) " $(T3_SOURCES) && diff -r -q $(T3_DIR)/rtl $(2)/rtl > /dev/null \
		|| { echo "FAIL $(1): $(T3_DIR)/rtl changed while it was copied"; exit 1; }

# campaign from a snapshot folder, with the options that follow
t3_mutants_run = python3 gated/mutants/campaign.py --design $(T3_DESIGN) --source-rtl $(T3_DIR)/rtl \
	--rtl $(1)/rtl --out $(1) --sim "$(T3_MUTANTS_SIM)" --cpus $(T3_MUTANTS_CPUS) --timeout $(T3_MUTANTS_TIMEOUT) \
	--top tenino_dpd_t3 --label t3-enable-mutants

.PHONY: t3-enable-mutants t3-enable-mutants-ci t3-enable-mutants-cases

t3-enable-mutants: $(T3_SOURCES)
	@$(call t3_mutants_snapshot,t3-enable-mutants,$(T3_MUTANTS_DIR))
	@set -o pipefail; $(call t3_mutants_run,$(T3_MUTANTS_DIR)) --equivalent $(T3_MUTANTS_EQUIVALENT) \
		| tee $(T3_MUTANTS_DIR)/campaign.log

# the dropped-term mutants and those that only the follow-on tests catch
t3-enable-mutants-ci: $(T3_SOURCES)
	@$(call t3_mutants_snapshot,t3-enable-mutants-ci,$(T3_MUTANTS_DIR)/ci)
	@set -o pipefail; set -f; $(call t3_mutants_run,$(T3_MUTANTS_DIR)/ci) --equivalent $(T3_MUTANTS_EQUIVALENT) \
		--only $$(cat t3/mutants/ci.txt) | tee $(T3_MUTANTS_DIR)/ci/campaign.log

# bad cases: rewrites of enables that change nothing must be named survivors, and an entry of the equivalence
# list that the bench catches must be refused
t3-enable-mutants-cases: $(T3_SOURCES)
	@$(call t3_mutants_snapshot,t3-enable-mutants-cases,$(T3_MUTANTS_DIR)/cases/same)
	@$(call t3_mutants_snapshot,t3-enable-mutants-cases,$(T3_MUTANTS_DIR)/cases/listed)
	@set -f; gates=$$(cat $(T3_MUTANTS_CASES)/same.txt); listed=$$(cut -f1 $(T3_MUTANTS_CASES)/equivalent_caught.tsv); \
	test -n "$$gates" && test -n "$$listed" || { echo "FAIL t3-enable-mutants-cases: no case"; exit 1; }; \
	failures=0; \
	$(call t3_mutants_run,$(T3_MUTANTS_DIR)/cases/same) --same $$gates > $(T3_MUTANTS_DIR)/cases/same/campaign.log 2>&1; \
	status=$$?; verdict=$$(grep -E '^(PASS|FAIL) t3-enable-mutants' $(T3_MUTANTS_DIR)/cases/same/campaign.log); \
	for gate in $$gates; do \
		if [ $$status -eq 1 ] && echo "$$verdict" | grep -q -F "survive the design's bench:" && echo "$$verdict" | grep -q -F "$$gate:same"; then \
			echo "pass $$gate:same: named a survivor"; \
		else \
			echo "FAIL $$gate:same: the campaign gave $$status without naming it: $$verdict"; failures=$$((failures + 1)); \
		fi; \
	done; \
	$(call t3_mutants_run,$(T3_MUTANTS_DIR)/cases/listed) --only $$listed \
		--equivalent $(T3_MUTANTS_CASES)/equivalent_caught.tsv > $(T3_MUTANTS_DIR)/cases/listed/campaign.log 2>&1; \
	status=$$?; verdict=$$(grep -E '^(PASS|FAIL) t3-enable-mutants' $(T3_MUTANTS_DIR)/cases/listed/campaign.log); \
	for name in $$listed; do \
		if [ $$status -eq 1 ] && echo "$$verdict" | grep -q -F "listed as equivalent but caught:" && echo "$$verdict" | grep -q -F "$$name"; then \
			echo "pass $$name: refused as an equivalent"; \
		else \
			echo "FAIL $$name: the campaign gave $$status without refusing it: $$verdict"; failures=$$((failures + 1)); \
		fi; \
	done; \
	exit $$((failures > 0))
