# views for the chip's top level
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_SCRIPTS := $(FLOW_DIR)/handoff.tcl $(FLOW_DIR)/handoff_netlist.tcl $(FLOW_DIR)/handoff_sdc.tcl \
	$(FLOW_DIR)/handoff_model.tcl $(FLOW_DIR)/handoff_readback.tcl flow/lib/checks.tcl
HANDOFF_INPUTS := $(BUILD_DIR)/5_final.odb $(BUILD_DIR)/5_final.gds $(BUILD_DIR)/5_final.v \
	constraints/func.sdc constraints/shift.sdc $(HANDOFF_SCRIPTS)

.PHONY: handoff handoff-cases pin-table
handoff: $(HANDOFF_DIR)/SHA256SUMS

$(BUILD_DIR)/handoff.sha: $(HANDOFF_INPUTS) FORCE
	$(stamp)

# the final stage writes the timing netlist beside its database
$(BUILD_DIR)/5_final.v: $(BUILD_DIR)/5_final.odb
	@test -f $@

# a timing model counts an input's driving cell into every arc, so the models are written from copies of the constraints without it
# the shift copy also leaves scan_en free, because a port held by case analysis gets no arcs and the chip times the enable as data
SCAN_ENABLE_CASE := set_case_analysis 1 [get_ports scan_en]

$(HANDOFF_DIR)/SHA256SUMS: $(BUILD_DIR)/handoff.sha
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	grep -v -w set_driving_cell constraints/func.sdc > $(BUILD_DIR)/func_model.sdc
	grep -q -x -F '$(SCAN_ENABLE_CASE)' constraints/shift.sdc
	grep -v -w set_driving_cell constraints/shift.sdc | grep -v -x -F '$(SCAN_ENABLE_CASE)' > $(BUILD_DIR)/shift_model.sdc
	export HANDOFF_CORNER=slow; $(call run_stage,handoff,handoff_slow)
	export HANDOFF_CORNER=fast; $(call run_stage,handoff,handoff_fast)
	cp $(BUILD_DIR)/5_final.v $(HANDOFF_DIR)/$(TOP).timing.v
	$(call run_stage,handoff_netlist,handoff_netlist)
	export HANDOFF_MODE=func; $(call run_stage,handoff_sdc,handoff_sdc_func)
	export HANDOFF_MODE=shift; $(call run_stage,handoff_sdc,handoff_sdc_shift)
	export HANDOFF_MODE=func HANDOFF_CORNER=slow; $(call run_stage,handoff_model,handoff_func_slow)
	export HANDOFF_MODE=func HANDOFF_CORNER=fast; $(call run_stage,handoff_model,handoff_func_fast)
	export HANDOFF_MODE=shift HANDOFF_CORNER=slow; $(call run_stage,handoff_model,handoff_shift_slow)
	export HANDOFF_MODE=shift HANDOFF_CORNER=fast; $(call run_stage,handoff_model,handoff_shift_fast)
	for mode in func shift; do for corner in slow fast; do \
		export HANDOFF_SDC=$(HANDOFF_DIR)/$(TOP)_$$mode.sdc HANDOFF_CORNER=$$corner; \
		$(call run_stage,handoff_readback,handoff_readback_$${mode}_$$corner) || exit 1; \
	done; done
	cp $(BUILD_DIR)/5_final.gds $(HANDOFF_DIR)/$(TOP).gds
	cd $(HANDOFF_DIR) && sha256sum $(TOP)* > SHA256SUMS.new && mv SHA256SUMS.new SHA256SUMS

# each case breaks a copy of one view, which its check must then refuse with the words given
# a case whose script ends in _fast.sed reads back at the fast corner, and the others at the slow one
HANDOFF_CASES_DIR := $(BUILD_DIR)/checks/handoff_cases

handoff-cases: $(HANDOFF_DIR)/SHA256SUMS
	@failures=0; \
	while read -r view script expected; do \
		view=$${view/#tenino_dpd/$(TOP)}; \
		corner=slow; case $$script in *_fast.sed) corner=fast ;; esac; \
		dir=$(HANDOFF_CASES_DIR)/$${script%.sed}; \
		rm -rf $$dir; mkdir -p $$dir; \
		sed -f tests/cases/handoff/$$script $(HANDOFF_DIR)/$$view > $$dir/$$view || exit 1; \
		if cmp -s $(HANDOFF_DIR)/$$view $$dir/$$view; then \
			echo "FAIL $$script: changes nothing in $$view"; failures=$$((failures + 1)); continue; \
		fi; \
		case $$view in \
			*.sdc) HANDOFF_SDC=$$dir/$$view HANDOFF_CORNER=$$corner $(PNR) $(FLOW_DIR)/handoff_readback.tcl > $$dir/check.log 2>&1 ;; \
			*.lef) python3 flow/scripts/pin_table.py $$dir/$$view $$dir/pins.rst > $$dir/check.log 2>&1 ;; \
			*) echo "FAIL $$script: no check reads $$view"; exit 1 ;; \
		esac; \
		status=$$?; \
		if [ $$status -eq 1 ] && grep -q -F -- "$$expected" $$dir/check.log; then \
			echo "pass $$script: $$(grep -E -m 1 '^(FAIL|pin_table)' $$dir/check.log)"; \
		else \
			echo "FAIL $$script: the check of $$view gave $$status without naming $$expected"; failures=$$((failures + 1)); \
		fi; \
	done < tests/cases/handoff/cases.txt; \
	exit $$((failures > 0))

# pin table of the abstract
pin-table: doc/pins.rst

doc/pins.rst: $(HANDOFF_DIR)/SHA256SUMS flow/scripts/pin_table.py
	python3 flow/scripts/pin_table.py $(HANDOFF_DIR)/$(TOP).lef $@

# the worst read-back paths on the kit's standard-cell views and on sign-off's copy, arc by arc
.PHONY: liberty-arcs
liberty-arcs: $(HANDOFF_DIR)/SHA256SUMS flow/scripts/liberty_arcs.tcl
	PATHS=3 $(PNR) flow/scripts/liberty_arcs.tcl > $(BUILD_DIR)/liberty_arcs.rpt 2>&1 || { tail -20 $(BUILD_DIR)/liberty_arcs.rpt; exit 1; }
	grep -E '^(Startpoint|Endpoint|Corner)|slack' $(BUILD_DIR)/liberty_arcs.rpt
