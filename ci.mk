PLACED = $(BUILD_DIR)/2_place.def
CHECK_LOGS = $(BUILD_DIR)/checks
FLOW_SCRIPTS = $(wildcard flow/tenino_dpd/*.tcl)

.PHONY: ci checks check-cases

# the landing test, in the order of the flow
# releases 1.1 to 2.0, whose sources are locked, and release 2.1 of both tops keep their lock, design and bench here, and the
# rest of their checks run in make signoff; the derivative's first release runs through global placement with its checks
ci:
	python3 -m pytest -q model/
	signoff run signoff/tenino_dpd.toml --only lock,design,bench
	$(MAKE) mbist-sources
	signoff run signoff/tenino_dpd_mbist.toml --only lock,design,bench
	$(MAKE) capture-clear-sources
	signoff run signoff/tenino_dpd_capture_clear.toml --only lock,design,bench
	$(MAKE) gated-sources
	signoff run signoff/tenino_dpd_gated.toml --only lock,design,bench
	$(MAKE) t3-sources
	signoff run signoff/tenino_dpd_t3.toml --only lock,design,bench,mutants
	$(MAKE) t3-place
	$(MAKE) t3-equiv
	signoff run signoff/tenino_dpd_t3.toml --early $(T3_LAYOUT)/2_place.def
	$(MAKE) t3-checks
	$(MAKE) bridge-sources
	signoff run signoff/tenino_dpd_bridge.toml --only lock,design,bench
	$(MAKE) bridge-t3-sources
	signoff run signoff/tenino_dpd_t3_bridge.toml --only lock,design,bench

# floorplan and scan targets that sign-off does not measure
checks: $(PLACED)
	mkdir -p $(CHECK_LOGS)
	LAYOUT=$(PLACED) FLOW_SCRIPTS="$(FLOW_SCRIPTS)" $(PNR) checks/floorplan.tcl > $(CHECK_LOGS)/floorplan.log 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL|Error)' $(CHECK_LOGS)/floorplan.log; exit $$status
	LAYOUT=$(PLACED) $(PNR) checks/scan.tcl > $(CHECK_LOGS)/scan.log 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL|Error)' $(CHECK_LOGS)/scan.log; exit $$status

# each check fails on the bad layouts kept for it
check-cases:
	PNR="$(PNR)" LOGS=$(CHECK_LOGS)/cases checks/run_cases.sh
	PNR="$(PNR)" LOGS=$(CHECK_LOGS)/routed_cases checks/run_route_cases.sh

# layout targets that sign-off does not measure, on the routed design
ROUTED = $(BUILD_DIR)/5_final.def
.PHONY: routed-checks

routed-checks: $(ROUTED)
	mkdir -p $(CHECK_LOGS)
	LAYOUT=$(ROUTED) SLICES=$(BUILD_DIR)/slices.csv $(PNR) checks/bitslice.tcl > $(CHECK_LOGS)/bitslice.log 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL|Error)' $(CHECK_LOGS)/bitslice.log; exit $$status
	LAYOUT=$(ROUTED) $(PNR) checks/utilization.tcl > $(CHECK_LOGS)/utilization.log 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL|Error)' $(CHECK_LOGS)/utilization.log; exit $$status
	LAYOUT=$(ROUTED) SDC_FILE=constraints/func.sdc $(PNR) checks/port_clocks.tcl > $(CHECK_LOGS)/port_clocks.log 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL|Error|  )' $(CHECK_LOGS)/port_clocks.log; exit $$status
	for mode in func shift; do \
		LAYOUT=$(ROUTED) SDC_FILE=constraints/$$mode.sdc $(PNR) checks/reset_tree.tcl > $(CHECK_LOGS)/reset_tree_$$mode.log 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL|Error|synchronizer|u_rst)' $(CHECK_LOGS)/reset_tree_$$mode.log; test $$status -eq 0 || exit $$status; \
	done
	LAYOUT=$(ROUTED) $(PNR) checks/spares.tcl > $(CHECK_LOGS)/spares.log 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL|Error|  )' $(CHECK_LOGS)/spares.log; exit $$status
