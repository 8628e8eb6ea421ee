# simulator runs of release 2.0 on its own sources: the locked bench, and the fault bench and four-state reset with their bad cases
# (included after gated/gated.mk and tools/sim_mbist.mk)
GATED_SIM_LOGS = $(GATED_DIR)/sim
GATED_SIM_THREADS = 4
GATED_SIM = $(MODEL_SIM) --threads $(GATED_SIM_THREADS)
GATED_BENCH_TIMEOUT = 900
GATED_FAULT_BENCH = $(GATED_DIR)/tb/dpd_tb_pkg.sv $(GATED_DIR)/tb/tenino_dpd_mbist_tb.sv

# a field of the design's bench, a list one item a line
gated_bench = python3 -c 'import json, sys; value = json.load(open("$(GATED_DESIGN)"))["bench"][sys.argv[1]]; \
	print("\n".join(value) if isinstance(value, list) else value)' $(1)

# release 1.2's cases name its own copies of the sources
gated_case = sed 's\#build/mbist/rtl/\#$(GATED_DIR)/rtl/\#g' $(1)

.PHONY: gated-bench gated-bench-release-1.3 gated-faults gated-faults-cases gated-reset-x gated-reset-x-cases

# the design under the bench, the gated rtl unless other files are given
GATED_BENCH_DESIGN ?= $(GATED_RTL_FILES)

# every plusarg set of the design's bench, one log a set
gated-bench: $(GATED_SOURCES)
	@mkdir -p $(GATED_SIM_LOGS)/bench
	@top=$$($(call gated_bench,top)) && files=$$($(call gated_bench,files)) && sets=$$($(call gated_bench,plusargs)) \
		|| { echo "FAIL gated-bench: no bench in $(GATED_DESIGN)"; exit 1; }; \
	runs=0; failures=0; \
	while read -r plusargs; do \
		log=$(GATED_SIM_LOGS)/bench/$$(echo "$$plusargs" | sed -e 's/+//g' -e 's/=/-/g' -e 's/ /_/g').log; \
		timeout $(GATED_BENCH_TIMEOUT) $(GATED_SIM) --top $$top $$files $(GATED_BENCH_DESIGN) $$plusargs < /dev/null > $$log 2>&1; \
		status=$$?; runs=$$((runs + 1)); \
		if [ $$status -eq 0 ] && $(call bench_passed,$$log); then \
			echo "pass gated-bench: $$plusargs"; \
		else \
			echo "FAIL gated-bench: $$plusargs, the simulator gave $$status: $$(tail -n 1 $$log)"; failures=$$((failures + 1)); \
		fi; \
	done <<< "$$sets"; \
	test $$runs -gt 0 && test $$failures -eq 0 && echo "PASS gated-bench: $$runs plusarg sets"

# the same bench on release 1.3's assembled rtl, whose function at the ports release 2.0 keeps
gated-bench-release-1.3: $(GATED_SOURCES)
	$(MAKE) gated-bench GATED_BENCH_DESIGN="$(CC_RTL_FILES)" GATED_SIM_LOGS=$(GATED_DIR)/sim_release_1.3

gated-faults: MBIST_FAULT_BENCH = $(GATED_FAULT_BENCH)
gated-faults: MODEL_SIM += --threads $(GATED_SIM_THREADS)
gated-faults: $(GATED_SOURCES)
	$(call fault_runs,$(GATED_RTL_FILES),$(GATED_SIM_LOGS)/faults,gated-faults)

# each patch breaks a copy of the gated rtl where only the fault bench can see it, and every memory's run must then fail
gated-faults-cases: $(GATED_SOURCES)
	@test -n "$(MBIST_FAULTS_CASES)" || { echo "FAIL gated-faults-cases: no case"; exit 1; }
	@failures=0; \
	for case in $(MBIST_FAULTS_CASES); do \
		dir=$(GATED_SIM_LOGS)/faults/$$(basename $$case .patch); \
		rm -rf $$dir; mkdir -p $$dir; \
		cp --parents $(GATED_RTL_FILES) $$dir && $(call gated_case,$$case) | patch -s -d $$dir -p1 || exit 1; \
		for memory in $(MBIST_MEMORIES); do \
			log=$$dir/memory_$$memory.log; \
			$(GATED_SIM) --top tenino_dpd_mbist_tb $(GATED_FAULT_BENCH) $(addprefix $$dir/,$(GATED_RTL_FILES)) +memory=$$memory +period_ns=8.695 > $$log 2>&1; \
			status=$$?; \
			if [ $$status -le 1 ] && grep -q '^BENCH FAIL' $$log; then \
				echo "pass $$case, memory $$memory: $$(grep '^BENCH FAIL' $$log)"; \
			else \
				echo "FAIL $$case, memory $$memory: the simulator gave $$status without a bench failure"; failures=$$((failures + 1)); \
			fi; \
		done; \
	done; \
	exit $$((failures > 0))

# outputs and self-test pins known from an unknown start through both resets
gated-reset-x: $(GATED_SOURCES)
	mkdir -p $(GATED_SIM_LOGS)/reset_x
	$(GATED_SIM) --top reset_x_mbist_tb checks/reset_x_mbist.sv $(GATED_RTL_FILES) > $(GATED_SIM_LOGS)/reset_x/sim.log 2>&1; \
		status=$$?; $(call sim_result,$(GATED_SIM_LOGS)/reset_x/sim.log,reset-x-mbist)

gated-reset-x-cases: $(GATED_SOURCES)
	@test -n "$(RESET_X_MBIST_CASES)" || { echo "FAIL gated-reset-x-cases: no case"; exit 1; }
	@failures=0; \
	for case in $(RESET_X_MBIST_CASES); do \
		dir=$(GATED_SIM_LOGS)/reset_x/$$(basename $$case .patch); \
		rm -rf $$dir; mkdir -p $$dir; \
		cp --parents $(GATED_RTL_FILES) $$dir && $(call gated_case,$$case) | patch -s -d $$dir -p1 || exit 1; \
		$(GATED_SIM) --top reset_x_mbist_tb checks/reset_x_mbist.sv $(addprefix $$dir/,$(GATED_RTL_FILES)) > $$dir/sim.log 2>&1; \
		status=$$?; $(call case_result,$$dir/sim.log,reset-x-mbist); \
	done; \
	exit $$((failures > 0))

# the fault bench and the four-state reset check on the synthesized and the final netlist
# (the package comes from the rtl, since the benches import it; the netlists' reset check is release 1.1's, through the ports,
# since the self-test pins that checks/reset_x_mbist.sv watches lie inside the design's hierarchy, which a flat netlist lacks)
GATED_NETLISTS := synth:$(GATED_LAYOUT)/synth/tenino_dpd.v final:$(GATED_LAYOUT)/5_final.v

.PHONY: gated-faults-netlist gated-reset-x-netlist

gated-faults-netlist: MBIST_FAULT_BENCH = $(GATED_FAULT_BENCH)
gated-faults-netlist: MODEL_SIM += --threads $(GATED_SIM_THREADS)
gated-faults-netlist: $(GATED_SOURCES) $(GATED_LAYOUT)/synth/tenino_dpd.v $(GATED_LAYOUT)/5_final.v
	$(call fault_runs,$(GATED_DIR)/rtl/tenino_dpd_pkg.sv $(GATED_LAYOUT)/synth/tenino_dpd.v,$(GATED_SIM_LOGS)/faults/synth,gated-faults-netlist synth)
	$(call fault_runs,$(GATED_DIR)/rtl/tenino_dpd_pkg.sv $(GATED_LAYOUT)/5_final.v,$(GATED_SIM_LOGS)/faults/final,gated-faults-netlist final)

gated-reset-x-netlist: $(GATED_SOURCES) $(GATED_LAYOUT)/synth/tenino_dpd.v $(GATED_LAYOUT)/5_final.v
	@for entry in $(GATED_NETLISTS); do \
		dir=$(GATED_SIM_LOGS)/reset_x/$${entry%%:*}; mkdir -p $$dir; \
		$(GATED_SIM) --top reset_x_tb checks/reset_x.sv $${entry#*:} > $$dir/sim.log 2>&1; \
		status=$$?; $(call sim_result,$$dir/sim.log,reset-x) || exit 1; \
	done
