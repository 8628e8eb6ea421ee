CHECK_DIR = $(BUILD_DIR)/checks
CELL_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
MACRO_MODELS = $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/verilog/$(macro).v)

# cells and macros run from their functional models, without delays or timing checks
MODEL_SIM = $(SIM) -nospecify -DFUNCTIONAL --seed 1 $(foreach model,$(CELL_MODELS) $(MACRO_MODELS),-v $(model))

# the checks' benches instantiate the top module that TOP names
CHECK_DUT = -DDPD_TOP=$(TOP)

# a check passes on exit 0 with its PASS line, and a bad case only on exit 1 with its FAIL line
sim_result = grep -E '^(PASS|FAIL)' $(1) || tail -20 $(1); test $$status -eq 0 && grep -q '^PASS $(2):' $(1)
case_result = if [ $$status -eq 1 ] && grep -q '^FAIL $(2):' $(1); then \
		echo "pass $$case: $$(grep '^FAIL $(2):' $(1))"; \
	else \
		echo "FAIL $$case: the simulator gave $$status without failing $(2)"; failures=$$((failures + 1)); \
	fi

.PHONY: reset-x reset-x-cases reset-x-netlist scan-shift scan-shift-cases

# outputs known from an unknown start through both resets
RESET_X_DIR = $(CHECK_DIR)/reset_x
RESET_X_CASES = $(wildcard tests/cases/reset_x/*.patch)

reset-x:
	mkdir -p $(RESET_X_DIR)
	$(MODEL_SIM) $(CHECK_DUT) --top reset_x_tb checks/reset_x.sv $(RTL_FILES) > $(RESET_X_DIR)/sim.log 2>&1; \
		status=$$?; $(call sim_result,$(RESET_X_DIR)/sim.log,reset-x)

# the same on a netlist, synthesized unless told otherwise
RESET_X_NETLIST ?= $(SYNTH_DIR)/$(TOP).v

reset-x-netlist: $(RESET_X_NETLIST)
	mkdir -p $(RESET_X_DIR)/netlist
	$(MODEL_SIM) $(CHECK_DUT) --top reset_x_tb checks/reset_x.sv $(RESET_X_NETLIST) > $(RESET_X_DIR)/netlist/sim.log 2>&1; \
		status=$$?; $(call sim_result,$(RESET_X_DIR)/netlist/sim.log,reset-x)

# each patch takes one reset out of a copy of the rtl
reset-x-cases:
	@failures=0; \
	for case in $(RESET_X_CASES); do \
		dir=$(RESET_X_DIR)/$$(basename $$case .patch); \
		rm -rf $$dir; mkdir -p $$dir; \
		cp --parents $(RTL_FILES) $$dir && patch -s -d $$dir -p1 < $$case || exit 1; \
		$(MODEL_SIM) $(CHECK_DUT) --top reset_x_tb checks/reset_x.sv $(addprefix $$dir/,$(RTL_FILES)) > $$dir/sim.log 2>&1; \
		status=$$?; $(call case_result,$$dir/sim.log,reset-x); \
	done; \
	exit $$((failures > 0))

# shift through every chain of the routed netlist
SCAN_SHIFT_DIR = $(CHECK_DIR)/scan_shift
SCAN_SHIFT_NETLIST = $(BUILD_DIR)/5_final.v
SCAN_SHIFT_CHAINS = $(BUILD_DIR)/scan_chains.txt

scan-shift: $(BUILD_DIR)/5_final.odb
	mkdir -p $(SCAN_SHIFT_DIR)
	python3 checks/scan_shift.py probes $(SCAN_SHIFT_CHAINS) $(SCAN_SHIFT_DIR)/chains.svh
	$(MODEL_SIM) $(CHECK_DUT) --top scan_shift_tb -I $(SCAN_SHIFT_DIR) checks/scan_shift.sv $(SCAN_SHIFT_NETLIST) > $(SCAN_SHIFT_DIR)/sim.log 2>&1; \
		status=$$?; $(call sim_result,$(SCAN_SHIFT_DIR)/sim.log,scan-shift)

# each case puts one fault into a copy of the netlist or of the chain list
scan-shift-cases: $(BUILD_DIR)/5_final.odb
	@failures=0; \
	while read -r case; do \
		dir=$(SCAN_SHIFT_DIR)/$${case// /_}; \
		rm -rf $$dir; mkdir -p $$dir; \
		python3 checks/scan_shift.py fault "$$case" $(SCAN_SHIFT_CHAINS) $(SCAN_SHIFT_NETLIST) $$dir || exit 1; \
		python3 checks/scan_shift.py probes $$dir/scan_chains.txt $$dir/chains.svh > /dev/null || exit 1; \
		$(MODEL_SIM) $(CHECK_DUT) --top scan_shift_tb -I $$dir checks/scan_shift.sv $$dir/netlist.v > $$dir/sim.log 2>&1; \
		status=$$?; $(call case_result,$$dir/sim.log,scan-shift); \
	done < tests/cases/scan_shift/cases.txt; \
	exit $$((failures > 0))
