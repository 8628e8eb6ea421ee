# simulator runs of the self-test change: four-state reset of its pins and the fault bench, each with its bad cases
# (included after eco/mbist/mbist.mk, which gives MBIST_SOURCES and MBIST_RTL_FILES)

# outputs and self-test pins known from an unknown start through both resets, on the patched rtl
RESET_X_MBIST_DIR = $(CHECK_DIR)/reset_x_mbist
RESET_X_MBIST_CASES = $(wildcard tests/cases/reset_x_mbist/*.patch)

.PHONY: reset-x-mbist reset-x-mbist-cases

reset-x-mbist: $(MBIST_SOURCES)
	mkdir -p $(RESET_X_MBIST_DIR)
	$(MODEL_SIM) --top reset_x_mbist_tb checks/reset_x_mbist.sv $(MBIST_RTL_FILES) > $(RESET_X_MBIST_DIR)/sim.log 2>&1; \
		status=$$?; $(call sim_result,$(RESET_X_MBIST_DIR)/sim.log,reset-x-mbist)

# each patch takes one reset out of a copy of the patched rtl
reset-x-mbist-cases: $(MBIST_SOURCES)
	@test -n "$(RESET_X_MBIST_CASES)" || { echo "FAIL reset-x-mbist-cases: no case"; exit 1; }
	@failures=0; \
	for case in $(RESET_X_MBIST_CASES); do \
		dir=$(RESET_X_MBIST_DIR)/$$(basename $$case .patch); \
		rm -rf $$dir; mkdir -p $$dir; \
		cp --parents $(MBIST_RTL_FILES) $$dir && patch -s -d $$dir -p1 < $$case || exit 1; \
		$(MODEL_SIM) --top reset_x_mbist_tb checks/reset_x_mbist.sv $(addprefix $$dir/,$(MBIST_RTL_FILES)) > $$dir/sim.log 2>&1; \
		status=$$?; $(call case_result,$$dir/sim.log,reset-x-mbist); \
	done; \
	exit $$((failures > 0))

# the fault bench on the patched rtl, one run a memory: it stands in at a release, where sign-off counts
# the design's own bench alone for mutants (signoff/pending)
MBIST_FAULTS_DIR = $(CHECK_DIR)/mbist_faults
MBIST_FAULTS_CASES = $(wildcard tests/cases/mbist_faults/*.patch)
MBIST_FAULT_BENCH = build/mbist/tb/dpd_tb_pkg.sv build/mbist/tb/tenino_dpd_mbist_tb.sv
MBIST_MEMORIES = 0 1 2 3 4 5

# a run passes when its last line is BENCH PASS and no line reports a failure
bench_passed = test "$$(tail -n 1 $(1))" = "BENCH PASS" && ! grep -q -E '^BENCH (FAIL|ERROR)' $(1)

.PHONY: mbist-faults mbist-faults-cases mbist-faults-netlist

# the runs of one design, its files in $(1), logs under $(2), reported as $(3)
define fault_runs
	@mkdir -p $(2)
	@failures=0; \
	for memory in $(MBIST_MEMORIES); do \
		log=$(2)/memory_$$memory.log; \
		$(MODEL_SIM) --top tenino_dpd_mbist_tb $(MBIST_FAULT_BENCH) $(1) +memory=$$memory +period_ns=8.695 > $$log 2>&1; \
		status=$$?; \
		if [ $$status -eq 0 ] && $(call bench_passed,$$log); then \
			echo "pass $(3): memory $$memory, $$(grep -c '^memory ' $$log) self-tests"; \
		else \
			echo "FAIL $(3): memory $$memory, the simulator gave $$status: $$(tail -n 1 $$log)"; failures=$$((failures + 1)); \
		fi; \
	done; \
	test $$failures -eq 0 && echo "PASS $(3): $(words $(MBIST_MEMORIES)) memories"
endef

mbist-faults: $(MBIST_SOURCES)
	$(call fault_runs,$(MBIST_RTL_FILES),$(MBIST_FAULTS_DIR),mbist-faults)

# the same runs on the synthesized netlist and on the change's final netlist, which sign-off's gate-level runs leave out
# (its package comes from the rtl, since the bench imports it)
mbist-faults-netlist: $(MBIST_SOURCES) $(MBIST_SYNTH)/tenino_dpd.v $(MBIST_LAYOUT)/5_final.v
	$(call fault_runs,$(MBIST_DIR)/rtl/tenino_dpd_pkg.sv $(MBIST_SYNTH)/tenino_dpd.v,$(MBIST_FAULTS_DIR)/synth,mbist-faults-netlist synth)
	$(call fault_runs,$(MBIST_DIR)/rtl/tenino_dpd_pkg.sv $(MBIST_LAYOUT)/5_final.v,$(MBIST_FAULTS_DIR)/final,mbist-faults-netlist final)

# each patch breaks a copy of the patched rtl where only the fault bench can see it, and every memory's run must then fail
mbist-faults-cases: $(MBIST_SOURCES)
	@test -n "$(MBIST_FAULTS_CASES)" || { echo "FAIL mbist-faults-cases: no case"; exit 1; }
	@failures=0; \
	for case in $(MBIST_FAULTS_CASES); do \
		dir=$(MBIST_FAULTS_DIR)/$$(basename $$case .patch); \
		rm -rf $$dir; mkdir -p $$dir; \
		cp --parents $(MBIST_RTL_FILES) $$dir && patch -s -d $$dir -p1 < $$case || exit 1; \
		for memory in $(MBIST_MEMORIES); do \
			log=$$dir/memory_$$memory.log; \
			$(MODEL_SIM) --top tenino_dpd_mbist_tb $(MBIST_FAULT_BENCH) $(addprefix $$dir/,$(MBIST_RTL_FILES)) +memory=$$memory +period_ns=8.695 > $$log 2>&1; \
			status=$$?; \
			if [ $$status -le 1 ] && grep -q '^BENCH FAIL' $$log; then \
				echo "pass $$case, memory $$memory: $$(grep '^BENCH FAIL' $$log)"; \
			else \
				echo "FAIL $$case, memory $$memory: the simulator gave $$status without a bench failure"; failures=$$((failures + 1)); \
			fi; \
		done; \
	done; \
	exit $$((failures > 0))

