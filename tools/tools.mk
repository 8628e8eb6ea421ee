THREADS ?= 8
BUILD_DIR ?= build/tenino_dpd
# the top module and the synthesized netlist's name
TOP ?= tenino_dpd
# instances that synthesis keeps as written
SYNTH_KEEP ?=
export TOP SYNTH_KEEP

SYNTH = gatesyn
PNR = laypnr -exit -no_init -threads $(THREADS)
SIM = poppy sim
EQUIV = eqcheck

KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
SLOW_LIBS = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# synthesis
SYNTH_DIR = $(BUILD_DIR)/synth
SYNTH_INPUTS = tools/tools.mk tools/synth.tcl constraints/func.sdc $(RTL_FILES)

.PHONY: synth trial-taps equiv equiv-netlists FORCE
synth: $(SYNTH_DIR)/$(TOP).v

# the stamp changes only with the content of the inputs, so a fresh checkout does not resynthesize
$(SYNTH_DIR)/inputs.sha: FORCE
	mkdir -p $(@D)
	{ $(SYNTH) --version; $(if $(SYNTH_KEEP),echo 'kept: $(SYNTH_KEEP)';) cat $(SYNTH_INPUTS) $(SLOW_LIBS) | sha256sum; } > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/inputs.sha
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTH) tools/synth.tcl $(SYNTH_DIR) $(THREADS) 1 constraints/func.sdc $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h -E 'FLOW-04[012]' $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/counts.txt

# trial synthesis at every size the architects accept
TRIAL_DIR = $(BUILD_DIR)/trial
TAPS_VALUES = 1 2 3

# one build at a time, as each takes its own threads
.NOTPARALLEL: trial-taps

trial-taps: $(foreach taps,$(TAPS_VALUES),$(TRIAL_DIR)/taps$(taps)/counts.txt)
	for taps in $(TAPS_VALUES); do \
		printf 'taps %s ' $$taps; \
		tr '\n' ' ' < $(TRIAL_DIR)/taps$$taps/counts.txt; \
		grep -h -E '^(area|worst slack)' $(TRIAL_DIR)/taps$$taps/results.txt | tr '\n' ' '; \
		grep -h -o 'the clock of .*to spare' $(TRIAL_DIR)/taps$$taps/synth.log; \
	done | tee $(TRIAL_DIR)/counts.txt

# the package is copied with its size changed, so rtl/ stays as it is
$(TRIAL_DIR)/taps%/counts.txt: $(RTL_FILES) tools/synth.tcl constraints/func.sdc
	rm -f $@
	mkdir -p $(@D)
	sed 's/localparam int TAPS = [0-9]*;/localparam int TAPS = $*;/' rtl/tenino_dpd_pkg.sv > $(@D)/tenino_dpd_pkg.sv
	grep -q 'localparam int TAPS = $*;' $(@D)/tenino_dpd_pkg.sv
	$(SYNTH) tools/synth.tcl $(@D) $(THREADS) 0 constraints/func.sdc \
		$(@D)/tenino_dpd_pkg.sv $(filter-out rtl/tenino_dpd_pkg.sv,$(RTL_FILES)) > $(@D)/synth.log 2>&1 \
		|| { tail -20 $(@D)/synth.log; exit 1; }

# equivalence of the placed netlist with the rtl
# the checker refuses paths through links and inputs in its own folder, so it runs in the real folder with its inputs one level down
EQUIV_DIR = $(BUILD_DIR)/equiv
EQUIV_NETLIST ?= $(BUILD_DIR)/2_place.def
EQUIV_JOB ?= tools/equiv.yaml

equiv: $(EQUIV_NETLIST) $(SYNTH_DIR)/$(TOP).v
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top $(TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out \
		--findings $(EQUIV_DIR)/in/ref.found -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
		|| { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	NETLIST=$(EQUIV_NETLIST) OUT=$(EQUIV_DIR)/in/net.v $(PNR) tools/equiv_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1 \
		|| { tail -20 $(EQUIV_DIR)/netlist.log; exit 1; }
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	sed -e 's|@KIT@|$(KIT)|g' -e 's|@THREADS@|$(THREADS)|g' -e "s|'tenino_dpd'|'$(TOP)'|" $(EQUIV_JOB) > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV) --config job.yaml > equiv.log 2>&1 \
		|| { tail -30 equiv.log; exit 1; }
	tail -5 $(EQUIV_DIR)/equiv.log

# equivalence of two netlists of one layout, such as the final netlist against the placed one, with the same job
# EQUIV_CHANGE gives a cell and a master to swap in the candidate's copy, and the checker must then refuse it
EQUIV_GOLDEN ?= $(BUILD_DIR)/2_place.def
EQUIV_CHANGE ?=

equiv-netlists: $(EQUIV_GOLDEN) $(EQUIV_NETLIST) $(SYNTH_DIR)/$(TOP).v
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	NETLIST=$(EQUIV_GOLDEN) OUT=$(EQUIV_DIR)/in/ref.v $(PNR) tools/equiv_netlist.tcl > $(EQUIV_DIR)/golden.log 2>&1 \
		|| { tail -20 $(EQUIV_DIR)/golden.log; exit 1; }
	NETLIST=$(EQUIV_NETLIST) OUT=$(EQUIV_DIR)/in/net.v CHANGE="$(EQUIV_CHANGE)" $(PNR) tools/equiv_netlist.tcl \
		> $(EQUIV_DIR)/netlist.log 2>&1 || { tail -20 $(EQUIV_DIR)/netlist.log; exit 1; }
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	sed -e 's|@KIT@|$(KIT)|g' -e 's|@THREADS@|$(THREADS)|g' -e "s|'tenino_dpd'|'$(TOP)'|" -e "s%\['in/\(ref\|net\)\.v', 'in/ref\.v\.boxes'\]%'in/\1.v'%" \
		$(EQUIV_JOB) > $(EQUIV_DIR)/job.yaml
	grep -q "^  - 'in/ref.v'$$" $(EQUIV_DIR)/job.yaml && grep -q "^  - 'in/net.v'$$" $(EQUIV_DIR)/job.yaml \
		|| { echo "FAIL equiv-netlists: $(EQUIV_JOB) does not name in/ref.v and in/net.v as the two designs"; exit 1; }
	(cd $$(realpath $(EQUIV_DIR)) && $(EQUIV) --config job.yaml > equiv.log 2>&1); status=$$?; \
	tail -5 $(EQUIV_DIR)/equiv.log; \
	if [ -z "$(EQUIV_CHANGE)" ]; then \
		test $$status -eq 0 || { echo "FAIL equiv-netlists: $(EQUIV_NETLIST) against $(EQUIV_GOLDEN) gave exit $$status"; exit 1; }; \
		echo "PASS equiv-netlists: $(EQUIV_NETLIST) equivalent to $(EQUIV_GOLDEN)"; \
	else \
		test $$status -eq 1 || { echo "FAIL equiv-netlists: with $(EQUIV_CHANGE) the checker gave exit $$status, not a difference"; exit 1; }; \
		echo "pass equiv-netlists: $(EQUIV_NETLIST) with $(EQUIV_CHANGE) refused as different"; \
	fi
