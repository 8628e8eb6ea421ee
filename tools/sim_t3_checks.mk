# simulator checks of the three-tap derivative outside its benches: four-state reset on the rtl with its bad cases and on
# both netlists, and the fault bench on both netlists
# (included after tools/sim_t3.mk)
T3_CHECK_SIM = $(MODEL_SIM) --threads $(T3_SIM_THREADS) -DDPD_TOP=tenino_dpd_t3
T3_NETLISTS := synth:$(T3_NETLIST) final:$(T3_LAYOUT)/5_final.v

.PHONY: t3-reset-x t3-reset-x-cases t3-reset-x-netlist t3-faults-netlist

# outputs and the seven memories' self-test pins known from an unknown start through both resets
t3-reset-x: $(T3_SOURCES)
	mkdir -p $(T3_SIM_LOGS)/reset_x
	$(T3_CHECK_SIM) --top reset_x_mbist_tb checks/reset_x_mbist.sv $(T3_RTL_FILES) > $(T3_SIM_LOGS)/reset_x/sim.log 2>&1; \
		status=$$?; $(call sim_result,$(T3_SIM_LOGS)/reset_x/sim.log,reset-x-mbist)

# release 1.2's cases, each taking one reset out of a copy of the derivative's rtl
t3-reset-x-cases: $(T3_SOURCES)
	@test -n "$(RESET_X_MBIST_CASES)" || { echo "FAIL t3-reset-x-cases: no case"; exit 1; }
	@failures=0; \
	for case in $(RESET_X_MBIST_CASES); do \
		dir=$(T3_SIM_LOGS)/reset_x/$$(basename $$case .patch); \
		rm -rf $$dir; mkdir -p $$dir; \
		cp --parents $(T3_RTL_FILES) $$dir && $(call t3_case,$$case) | patch -s -d $$dir -p1 || exit 1; \
		$(T3_CHECK_SIM) --top reset_x_mbist_tb checks/reset_x_mbist.sv $(addprefix $$dir/,$(T3_RTL_FILES)) > $$dir/sim.log 2>&1; \
		status=$$?; $(call case_result,$$dir/sim.log,reset-x-mbist); \
	done; \
	exit $$((failures > 0))

# the netlists' check is release 1.1's, through the ports, since a flat netlist has no self-test pins by name
t3-reset-x-netlist: $(T3_SOURCES) $(T3_NETLIST) $(T3_LAYOUT)/5_final.v
	@for entry in $(T3_NETLISTS); do \
		dir=$(T3_SIM_LOGS)/reset_x/$${entry%%:*}; mkdir -p $$dir; \
		$(T3_CHECK_SIM) --top reset_x_tb checks/reset_x.sv $${entry#*:} > $$dir/sim.log 2>&1; \
		status=$$?; $(call sim_result,$$dir/sim.log,reset-x) || exit 1; \
	done

# the fault bench on the synthesized and the final netlist, the package from the rtl
t3-faults-netlist: MBIST_FAULT_BENCH = $(T3_FAULT_BENCH)
t3-faults-netlist: MBIST_MEMORIES = $(T3_MEMORIES)
t3-faults-netlist: MODEL_SIM += --threads $(T3_SIM_THREADS) $(T3_DEFINES)
t3-faults-netlist: $(T3_SOURCES) $(T3_NETLIST) $(T3_LAYOUT)/5_final.v
	$(call fault_runs,$(T3_DIR)/rtl/tenino_dpd_pkg.sv $(T3_NETLIST),$(T3_SIM_LOGS)/faults/synth,t3-faults-netlist synth)
	$(call fault_runs,$(T3_DIR)/rtl/tenino_dpd_pkg.sv $(T3_LAYOUT)/5_final.v,$(T3_SIM_LOGS)/faults/final,t3-faults-netlist final)
	$(call t3_pair_runs,$(T3_DIR)/rtl/tenino_dpd_pkg.sv $(T3_NETLIST),$(T3_SIM_LOGS)/faults/synth,t3-faults-netlist synth)
	$(call t3_pair_runs,$(T3_DIR)/rtl/tenino_dpd_pkg.sv $(T3_LAYOUT)/5_final.v,$(T3_SIM_LOGS)/faults/final,t3-faults-netlist final)
