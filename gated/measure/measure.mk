# release 2.0's measurement of release 1.3: register banks, their hold logic, their loading on the workload and power by unit
# (included after gated/gated.mk; the simulator runs are in tools/sim_gated_measure.mk)
GATED_MEASURE_DIR := $(GATED_DIR)/measure
GATED_MEASURE_SCRIPTS := gated/measure
GATED_MEASURE_NETLIST := $(GATED_BASELINE)/synth/tenino_dpd.v
GATED_MEASURE_DEF := $(GATED_BASELINE)/5_final.def
GATED_MEASURE_SIGNOFF ?= build/signoff/tenino_dpd-baseline
GATED_MEASURE_TABLE := $(GATED_MEASURE_SIGNOFF)/power/instances.tsv
GATED_MEASURE_TYP_LIBS = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)

# the power by unit joins in once the sign-off has written its table
GATED_MEASURE_POWER := $(if $(wildcard $(GATED_MEASURE_TABLE)),$(GATED_MEASURE_DIR)/power.json)

.PHONY: gated-measure gated-measure-power gated-measure-cases

gated-measure: $(GATED_MEASURE_DIR)/inventory.json $(GATED_MEASURE_DIR)/hold.json $(GATED_MEASURE_DIR)/loading.json \
		$(GATED_MEASURE_POWER) $(GATED_MEASURE_SCRIPTS)/estimate.py
	set -o pipefail; python3 $(GATED_MEASURE_SCRIPTS)/estimate.py eco/capture_clear/design.json $(GATED_MEASURE_DIR)/inventory.json \
		$(GATED_MEASURE_DIR)/hold.json $(GATED_MEASURE_DIR)/loading.json $(or $(GATED_MEASURE_POWER),-) \
		$(if $(GATED_MEASURE_POWER),$(GATED_MEASURE_SIGNOFF)/report.json,-) $(GATED_MEASURE_DIR) \
		$(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib | tee $(GATED_MEASURE_DIR)/summary.md
	cat $(GATED_MEASURE_DIR)/estimate.txt

gated-measure-power: $(GATED_MEASURE_DIR)/power.json

# registers before and after enable extraction, by the open synthesis tool
$(GATED_MEASURE_DIR)/named.json $(GATED_MEASURE_DIR)/registers.json &: $(CC_SOURCES) $(GATED_MEASURE_SCRIPTS)/registers.tcl
	mkdir -p $(GATED_MEASURE_DIR)
	LIBERTY="$(SLOW_LIBS)" RTL_FILES="$(CC_RTL_FILES)" TOP=tenino_dpd OUT_DIR=$(GATED_MEASURE_DIR) TMPDIR=/tmp \
		yosys -q -l $(GATED_MEASURE_DIR)/registers.log -c $(GATED_MEASURE_SCRIPTS)/registers.tcl > /dev/null \
		|| { tail -20 $(GATED_MEASURE_DIR)/registers.log; exit 1; }

# banks, the monitor and the netlist it watches
GATED_MEASURE_INVENTORY := $(addprefix $(GATED_MEASURE_DIR)/,inventory.json registers.csv measured.json monitor.sv)

$(GATED_MEASURE_INVENTORY) &: $(GATED_MEASURE_DIR)/named.json $(GATED_MEASURE_DIR)/registers.json \
		$(GATED_MEASURE_SCRIPTS)/banks.py $(GATED_MEASURE_SCRIPTS)/enables.csv
	python3 $(GATED_MEASURE_SCRIPTS)/banks.py $(GATED_MEASURE_DIR)/named.json $(GATED_MEASURE_DIR)/registers.json \
		$(GATED_MEASURE_SCRIPTS)/enables.csv $(GATED_MEASURE_DIR)

# the writer has no cells for one-hot and bitwise selects, so they become plain muxes first
$(GATED_MEASURE_DIR)/measured.v: $(GATED_MEASURE_DIR)/measured.json
	TMPDIR=/tmp yosys -q -p 'read_json $<; bmuxmap; demuxmap; bwmuxmap; write_verilog -noattr $@'

# hold logic of each bank in the baseline's synthesized netlist
$(GATED_MEASURE_DIR)/hold.json: $(GATED_MEASURE_DIR)/inventory.json $(GATED_MEASURE_NETLIST) \
		$(GATED_MEASURE_SCRIPTS)/hold_area.py $(GATED_MEASURE_SCRIPTS)/netlist.py $(GATED_MEASURE_SCRIPTS)/liberty.py
	python3 $(GATED_MEASURE_SCRIPTS)/hold_area.py $< $(GATED_MEASURE_NETLIST) $@ $(SLOW_LIBS)

# loading of each bank, from the monitor's counts
$(GATED_MEASURE_DIR)/loading.json: $(GATED_MEASURE_DIR)/inventory.json $(GATED_MEASURE_DIR)/workload_rtl.log \
		$(GATED_MEASURE_DIR)/workload_measured.log $(GATED_MEASURE_SCRIPTS)/loading.py
	python3 $(GATED_MEASURE_SCRIPTS)/loading.py $< $(GATED_MEASURE_DIR)/workload_rtl.log \
		$(GATED_MEASURE_DIR)/workload_measured.log $@

# sign-off power by unit and group
$(GATED_MEASURE_DIR)/power.json: $(GATED_MEASURE_TABLE) $(GATED_MEASURE_DEF) \
		$(GATED_MEASURE_SCRIPTS)/power.py $(GATED_MEASURE_SCRIPTS)/netlist.py $(GATED_MEASURE_SCRIPTS)/liberty.py
	mkdir -p $(GATED_MEASURE_DIR)
	python3 $(GATED_MEASURE_SCRIPTS)/power.py $(GATED_MEASURE_TABLE) $(GATED_MEASURE_DEF) \
		$(GATED_MEASURE_DIR)/power_by_unit.csv $@ $(GATED_MEASURE_SIGNOFF)/report.json $(GATED_MEASURE_TYP_LIBS)
	cat $(GATED_MEASURE_DIR)/power_by_unit.csv

# the scripts on small hand-made inputs: good ones must give the expected files, bad ones must be refused
GATED_MEASURE_CASES := $(GATED_MEASURE_SCRIPTS)/cases
GATED_MEASURE_CASES_DIR := $(GATED_MEASURE_DIR)/cases

gated-measure-cases:
	@rm -rf $(GATED_MEASURE_CASES_DIR) && mkdir -p $(GATED_MEASURE_CASES_DIR)
	@failures=0; \
	python3 $(GATED_MEASURE_SCRIPTS)/power.py $(GATED_MEASURE_CASES)/power_good.tsv $(GATED_MEASURE_CASES)/small.def \
		$(GATED_MEASURE_CASES_DIR)/power_good.csv $(GATED_MEASURE_CASES_DIR)/power_good.json - $(GATED_MEASURE_TYP_LIBS) > /dev/null \
		&& diff $(GATED_MEASURE_CASES)/power_good.csv $(GATED_MEASURE_CASES_DIR)/power_good.csv \
		&& echo "pass power_good" || { echo "FAIL power_good"; failures=$$((failures + 1)); }; \
	python3 $(GATED_MEASURE_SCRIPTS)/loading.py $(GATED_MEASURE_CASES)/inventory.json $(GATED_MEASURE_CASES)/rtl.log \
		$(GATED_MEASURE_CASES)/measured_good.log $(GATED_MEASURE_CASES_DIR)/loading_good.json > /dev/null \
		&& diff $(GATED_MEASURE_CASES)/loading_good.json $(GATED_MEASURE_CASES_DIR)/loading_good.json \
		&& echo "pass loading_good" || { echo "FAIL loading_good"; failures=$$((failures + 1)); }; \
	for case in power_bad_total power_bad_instance; do \
		if python3 $(GATED_MEASURE_SCRIPTS)/power.py $(GATED_MEASURE_CASES)/$$case.tsv $(GATED_MEASURE_CASES)/small.def \
			$(GATED_MEASURE_CASES_DIR)/$$case.csv $(GATED_MEASURE_CASES_DIR)/$$case.json - $(GATED_MEASURE_TYP_LIBS) \
			> $(GATED_MEASURE_CASES_DIR)/$$case.log 2>&1; then \
			echo "FAIL $$case: accepted"; failures=$$((failures + 1)); \
		else echo "pass $$case: $$(tail -n 1 $(GATED_MEASURE_CASES_DIR)/$$case.log)"; fi; \
	done; \
	for case in measured_bad_figures measured_bad_hold measured_bad_missing; do \
		if python3 $(GATED_MEASURE_SCRIPTS)/loading.py $(GATED_MEASURE_CASES)/inventory.json $(GATED_MEASURE_CASES)/rtl.log \
			$(GATED_MEASURE_CASES)/$$case.log $(GATED_MEASURE_CASES_DIR)/$$case.json \
			> $(GATED_MEASURE_CASES_DIR)/$$case.out 2>&1; then \
			echo "FAIL $$case: accepted"; failures=$$((failures + 1)); \
		else echo "pass $$case: $$(tail -n 1 $(GATED_MEASURE_CASES_DIR)/$$case.out)"; fi; \
	done; \
	exit $$((failures > 0))
