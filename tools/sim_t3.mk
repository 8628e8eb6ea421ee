# simulator runs of the three-tap derivative: its bench on its own rtl and on release 2.0's, and the fault bench with its bad cases
# (included after t3/t3.mk, gated/gated.mk, tools/sim_gated.mk and tools/sim_mbist.mk)
T3_SIM_LOGS = $(T3_DIR)/sim
T3_SIM_THREADS = 4
T3_SIM = $(MODEL_SIM) --threads $(T3_SIM_THREADS)
T3_FAULT_BENCH = $(T3_DIR)/tb/dpd_tb_pkg.sv $(T3_DIR)/tb/tenino_dpd_mbist_tb.sv
T3_MEMORIES = 0 1 2 3 4 5 6
# memory pairs whose flags can reach the failure record at the same edge, as first:second
T3_PAIRS = 5:6

# a field of the derivative's bench, a list one item a line
t3_bench = python3 -c 'import json, sys; value = json.load(open("$(T3_DESIGN)"))["bench"].get(sys.argv[1]) or []; \
	value = [f"{name}={text}" for name, text in value.items()] if isinstance(value, dict) else value; \
	print("\n".join(value) if isinstance(value, list) else value)' $(1)

# the bench's defines from the design file, as simulator options
T3_DEFINES = $(shell $(call t3_bench,defines) | sed 's/^/-D/')

# release 1.2's cases name its own copies of the sources
t3_case = sed 's\#build/mbist/rtl/\#$(T3_DIR)/rtl/\#g' $(1)

.PHONY: t3-bench t3-bench-release-2.0 t3-faults t3-faults-cases

# every plusarg set of the derivative's bench on the design in $(1) with the defines in $(2), logs under $(3), reported as $(4)
define t3_bench_runs
	@mkdir -p $(3)
	@top=$$($(call t3_bench,top)) && files=$$($(call t3_bench,files)) && sets=$$($(call t3_bench,plusargs)) \
		|| { echo "FAIL $(4): no bench in $(T3_DESIGN)"; exit 1; }; \
	runs=0; failures=0; \
	while read -r plusargs; do \
		log=$(3)/$$(echo "$$plusargs" | sed -e 's/+//g' -e 's/=/-/g' -e 's/ /_/g').log; \
		timeout $(GATED_BENCH_TIMEOUT) $(T3_SIM) $(2) --top $$top $$files $(1) $$plusargs < /dev/null > $$log 2>&1; \
		status=$$?; runs=$$((runs + 1)); \
		if [ $$status -eq 0 ] && $(call bench_passed,$$log); then \
			echo "pass $(4): $$plusargs"; \
		else \
			echo "FAIL $(4): $$plusargs, the simulator gave $$status: $$(tail -n 1 $$log)"; failures=$$((failures + 1)); \
		fi; \
	done <<< "$$sets"; \
	test $$runs -gt 0 && test $$failures -eq 0 && echo "PASS $(4): $$runs plusarg sets"
endef

t3-bench: $(T3_SOURCES)
	$(call t3_bench_runs,$(T3_RTL_FILES),$(T3_DEFINES),$(T3_SIM_LOGS)/bench,t3-bench)

# the same bench on release 2.0's rtl at two taps, with no define, so that the top falls back to tenino_dpd
t3-bench-release-2.0: $(T3_SOURCES) $(GATED_SOURCES)
	$(call t3_bench_runs,$(GATED_RTL_FILES),,$(T3_SIM_LOGS)/release_2.0,t3-bench-release-2.0)

# the fault bench with a fault in each memory of every pair, on the design in $(1), logs under $(2), reported as $(3)
define t3_pair_runs
	@mkdir -p $(2)
	@failures=0; \
	for pair in $(T3_PAIRS); do \
		first=$${pair%%:*}; second=$${pair#*:}; log=$(2)/memory_$${first}_pair_$${second}.log; \
		$(MODEL_SIM) --top tenino_dpd_mbist_tb $(T3_FAULT_BENCH) $(1) +memory=$$first +pair=$$second +period_ns=8.695 \
			> $$log 2>&1; \
		status=$$?; \
		if [ $$status -eq 0 ] && $(call bench_passed,$$log); then \
			echo "pass $(3): memories $$first and $$second, $$(grep -c ' and memory ' $$log) self-tests"; \
		else \
			echo "FAIL $(3): memories $$first and $$second, the simulator gave $$status: $$(tail -n 1 $$log)"; \
			failures=$$((failures + 1)); \
		fi; \
	done; \
	test $$failures -eq 0 && echo "PASS $(3): $(words $(T3_PAIRS)) pairs"
endef

t3-faults: MBIST_FAULT_BENCH = $(T3_FAULT_BENCH)
t3-faults: MBIST_MEMORIES = $(T3_MEMORIES)
t3-faults: MODEL_SIM += --threads $(T3_SIM_THREADS) $(T3_DEFINES)
t3-faults: $(T3_SOURCES)
	$(call fault_runs,$(T3_RTL_FILES),$(T3_SIM_LOGS)/faults,t3-faults)
	$(call t3_pair_runs,$(T3_RTL_FILES),$(T3_SIM_LOGS)/faults,t3-faults)

# each patch breaks a copy of the derivative's rtl where only the fault bench can see it, and every memory's run must then fail
t3-faults-cases: $(T3_SOURCES)
	@test -n "$(MBIST_FAULTS_CASES)" || { echo "FAIL t3-faults-cases: no case"; exit 1; }
	@failures=0; \
	for case in $(MBIST_FAULTS_CASES); do \
		dir=$(T3_SIM_LOGS)/faults/$$(basename $$case .patch); \
		rm -rf $$dir; mkdir -p $$dir; \
		cp --parents $(T3_RTL_FILES) $$dir && $(call t3_case,$$case) | patch -s -d $$dir -p1 || exit 1; \
		for memory in $(T3_MEMORIES); do \
			log=$$dir/memory_$$memory.log; \
			$(T3_SIM) $(T3_DEFINES) --top tenino_dpd_mbist_tb $(T3_FAULT_BENCH) $(addprefix $$dir/,$(T3_RTL_FILES)) \
				+memory=$$memory +period_ns=8.695 > $$log 2>&1; \
			status=$$?; \
			if [ $$status -le 1 ] && grep -q '^BENCH FAIL' $$log; then \
				echo "pass $$case, memory $$memory: $$(grep '^BENCH FAIL' $$log)"; \
			else \
				echo "FAIL $$case, memory $$memory: the simulator gave $$status without a bench failure"; failures=$$((failures + 1)); \
			fi; \
		done; \
	done; \
	exit $$((failures > 0))
