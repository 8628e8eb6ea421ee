# simulator runs of release 2.0's measurement: the workload on release 1.3's RTL, and on the measured netlist beside the load monitor
# (included after gated/measure/measure.mk)
GATED_MEASURE_BENCH = $(CC_DIR)/tb/dpd_tb_pkg.sv $(CC_DIR)/tb/tenino_dpd_tb.sv
GATED_MEASURE_SIM = $(MODEL_SIM) --threads 4 --build-threads 4

$(GATED_MEASURE_DIR)/workload_rtl.log: $(CC_SOURCES)
	mkdir -p $(@D)
	$(GATED_MEASURE_SIM) --top tenino_dpd_tb $(GATED_MEASURE_BENCH) $(CC_RTL_FILES) +test=workload > $@.new 2>&1; \
		status=$$?; test $$status -eq 0 && $(call bench_passed,$@.new) || { tail -20 $@.new; exit 1; }
	mv $@.new $@

# the monitor is a second top that reaches into the bench's dut
$(GATED_MEASURE_DIR)/workload_measured.log: $(GATED_MEASURE_DIR)/measured.v $(GATED_MEASURE_DIR)/monitor.sv $(CC_SOURCES)
	$(GATED_MEASURE_SIM) --top tenino_dpd_tb --top gated_measure_monitor $(GATED_MEASURE_BENCH) $(CC_DIR)/rtl/tenino_dpd_pkg.sv \
		$(GATED_MEASURE_DIR)/measured.v $(GATED_MEASURE_DIR)/monitor.sv +test=workload > $@.new 2>&1; \
		status=$$?; test $$status -eq 0 || { tail -20 $@.new; exit 1; }
	mv $@.new $@
