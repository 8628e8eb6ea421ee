# release 2.0's clock stage and the checks of its layout
# the stage is flow/gated/cts.tcl, given to the base flow as CTS_SCRIPT; the checks read a routed DEF
GATED_LAYOUT ?= $(GATED_DIR)/layout
GATED_CTS := flow/gated/cts.tcl
GATED_CHECK_LOGS := $(GATED_DIR)/checks
GATED_CHECKS := macro_clocks insertion clock_gates

# trials: the clock stage on a placed database of the baseline, then the base flow's later stages, in a folder of its own
# $(1) is the placed database and $(2) the folder
define gated_trial
	test -f $(1) || { echo "no $(1): make gated-baseline first"; exit 1; }
	rm -rf $(2)
	mkdir -p $(2)/logs
	cp $(1) $(2)/2_place.odb
	cp $(GATED_BASELINE)/scan_chains.txt $(GATED_BASELINE)/slices.csv $(2)/
	BUILD_DIR=$(2) SDC_FILE=$(GATED_SDC) THREADS=$(THREADS) $(PNR) $(GATED_CTS) > $(2)/logs/3_cts.log 2>&1 \
		|| { tail -20 $(2)/logs/3_cts.log; exit 1; }
	for stage in route:4_route eco:4_eco final:5_final; do \
		BUILD_DIR=$(2) SDC_FILE=$(GATED_SDC) THREADS=$(THREADS) $(PNR) $(FLOW_DIR)/$${stage%%:*}.tcl > $(2)/logs/$${stage##*:}.log 2>&1 \
			|| { tail -20 $(2)/logs/$${stage##*:}.log; exit 1; }; \
	done
	grep -E '^(cts|u_|gate )|^worst slack' $(2)/logs/3_cts.log
	grep -E '^worst slack' $(2)/logs/4_eco.log | tail -2
endef

GATED_TRIAL := $(GATED_DIR)/flow_trial
GATED_TRIAL_GATES := $(GATED_DIR)/flow_trial_gates

.PHONY: gated-trial gated-trial-gates gated-layout-checks gated-layout-cases

gated-trial: $(GATED_SDC)
	$(call gated_trial,$(GATED_BASELINE)/2_place.odb,$(GATED_TRIAL))

# the baseline's placement with two banks of core registers behind gates of their own, as release 2.0 adds them
gated-trial-gates: $(GATED_SDC)
	mkdir -p $(GATED_DIR)/trial_gates
	BUILD_DIR=$(GATED_DIR)/trial_gates PLACED=$(GATED_BASELINE)/2_place.odb SDC_FILE=$(GATED_SDC) \
		$(PNR) tests/cases/gated_flow/add_gates.tcl > $(GATED_DIR)/trial_gates/add_gates.log 2>&1 \
		|| { tail -20 $(GATED_DIR)/trial_gates/add_gates.log; exit 1; }
	$(call gated_trial,$(GATED_DIR)/trial_gates/2_place.odb,$(GATED_TRIAL_GATES))

# the checks on a routed layout, release 2.0's unless GATED_CHECKED names another
GATED_CHECKED ?= $(GATED_LAYOUT)/5_final.def

gated-layout-checks: $(GATED_SDC)
	test -f $(GATED_CHECKED) || { echo "no $(GATED_CHECKED)"; exit 1; }
	mkdir -p $(GATED_CHECK_LOGS)
	status=0; \
	for check in $(GATED_CHECKS); do \
		LAYOUT=$(GATED_CHECKED) SDC_FILE=$(GATED_SDC) $(PNR) checks/$$check.tcl > $(GATED_CHECK_LOGS)/$$check.log 2>&1 || status=1; \
		grep -E '^(PASS|FAIL|Error|macro |u_|gate |sinks |registers |macro_pins )' $(GATED_CHECK_LOGS)/$$check.log; \
	done; \
	exit $$status

# each check fails on the bad layouts kept for it and passes on the good one
# the baseline's own layout is a bad case too: the base clock stage leaves each macro's two clock pins on leaves of their own
# and a window of 10 ps fails on any real tree
GATED_BAD := $(GATED_BASELINE)/5_final.def
GATED_CASE_LOGS := $(GATED_CHECK_LOGS)/cases

gated-layout-cases: $(GATED_SDC)
	PNR="$(PNR)" LOGS=$(GATED_CASE_LOGS) checks/run_gated_cases.sh
	test -f $(GATED_BAD) || { echo "no $(GATED_BAD): make gated-baseline first"; exit 1; }
	LAYOUT=$(GATED_BAD) $(PNR) checks/macro_clocks.tcl > $(GATED_CASE_LOGS)/macro_clocks_baseline.log 2>&1; \
		status=$$?; grep -E '^FAIL' $(GATED_CASE_LOGS)/macro_clocks_baseline.log | cut -c1-160; \
		test $$status -eq 1 && grep -q '^FAIL macro_clocks:.*A_BIST_CLK' $(GATED_CASE_LOGS)/macro_clocks_baseline.log
	LAYOUT=$(GATED_BAD) SDC_FILE=$(GATED_SDC) INSERTION_MIN=1.30 INSERTION_MAX=1.31 $(PNR) checks/insertion.tcl \
		> $(GATED_CASE_LOGS)/insertion_narrow.log 2>&1; \
		status=$$?; grep -E '^FAIL' $(GATED_CASE_LOGS)/insertion_narrow.log | cut -c1-160; \
		test $$status -eq 1 && grep -q '^FAIL insertion:' $(GATED_CASE_LOGS)/insertion_narrow.log
