# simulator runs of release 1.3 on its own sources: four-state reset and the fault bench, each with release 1.2's bad cases
# (included after eco/capture_clear/capture_clear.mk and tools/sim_mbist.mk)
CC_CHECKS = $(CC_DIR)/checks
CC_FAULT_BENCH = $(CC_DIR)/tb/dpd_tb_pkg.sv $(CC_DIR)/tb/tenino_dpd_mbist_tb.sv

# release 1.2's cases name its own copies of the sources
cc_case = sed 's\#build/mbist/rtl/\#$(CC_DIR)/rtl/\#g' $(1)

.PHONY: reset-x-capture-clear reset-x-capture-clear-cases capture-clear-faults capture-clear-faults-cases capture-clear-faults-netlist

reset-x-capture-clear: $(CC_SOURCES)
	mkdir -p $(CC_CHECKS)/reset_x
	$(MODEL_SIM) --top reset_x_mbist_tb checks/reset_x_mbist.sv $(CC_RTL_FILES) > $(CC_CHECKS)/reset_x/sim.log 2>&1; \
		status=$$?; $(call sim_result,$(CC_CHECKS)/reset_x/sim.log,reset-x-mbist)

reset-x-capture-clear-cases: $(CC_SOURCES)
	@test -n "$(RESET_X_MBIST_CASES)" || { echo "FAIL reset-x-capture-clear-cases: no case"; exit 1; }
	@failures=0; \
	for case in $(RESET_X_MBIST_CASES); do \
		dir=$(CC_CHECKS)/reset_x/$$(basename $$case .patch); \
		rm -rf $$dir; mkdir -p $$dir; \
		cp --parents $(CC_RTL_FILES) $$dir && $(call cc_case,$$case) | patch -s -d $$dir -p1 || exit 1; \
		$(MODEL_SIM) --top reset_x_mbist_tb checks/reset_x_mbist.sv $(addprefix $$dir/,$(CC_RTL_FILES)) > $$dir/sim.log 2>&1; \
		status=$$?; $(call case_result,$$dir/sim.log,reset-x-mbist); \
	done; \
	exit $$((failures > 0))

# the fault bench of release 1.2, run from release 1.3's copy
capture-clear-faults: MBIST_FAULT_BENCH = $(CC_FAULT_BENCH)
capture-clear-faults: $(CC_SOURCES)
	$(call fault_runs,$(CC_RTL_FILES),$(CC_CHECKS)/faults,capture-clear-faults)

capture-clear-faults-netlist: MBIST_FAULT_BENCH = $(CC_FAULT_BENCH)
capture-clear-faults-netlist: $(CC_SOURCES) $(CC_DIR)/synth/tenino_dpd.v $(CC_LAYOUT)/5_final.v
	$(call fault_runs,$(CC_DIR)/rtl/tenino_dpd_pkg.sv $(CC_DIR)/synth/tenino_dpd.v,$(CC_CHECKS)/faults/synth,capture-clear-faults-netlist synth)
	$(call fault_runs,$(CC_DIR)/rtl/tenino_dpd_pkg.sv $(CC_LAYOUT)/5_final.v,$(CC_CHECKS)/faults/final,capture-clear-faults-netlist final)

capture-clear-faults-cases: $(CC_SOURCES)
	@test -n "$(MBIST_FAULTS_CASES)" || { echo "FAIL capture-clear-faults-cases: no case"; exit 1; }
	@failures=0; \
	for case in $(MBIST_FAULTS_CASES); do \
		dir=$(CC_CHECKS)/faults/$$(basename $$case .patch); \
		rm -rf $$dir; mkdir -p $$dir; \
		cp --parents $(CC_RTL_FILES) $$dir && $(call cc_case,$$case) | patch -s -d $$dir -p1 || exit 1; \
		for memory in $(MBIST_MEMORIES); do \
			log=$$dir/memory_$$memory.log; \
			$(MODEL_SIM) --top tenino_dpd_mbist_tb $(CC_FAULT_BENCH) $(addprefix $$dir/,$(CC_RTL_FILES)) +memory=$$memory +period_ns=8.695 > $$log 2>&1; \
			status=$$?; \
			if [ $$status -le 1 ] && grep -q '^BENCH FAIL' $$log; then \
				echo "pass $$case, memory $$memory: $$(grep '^BENCH FAIL' $$log)"; \
			else \
				echo "FAIL $$case, memory $$memory: the simulator gave $$status without a bench failure"; failures=$$((failures + 1)); \
			fi; \
		done; \
	done; \
	exit $$((failures > 0))
