# memory self-test ECO on release 1.1
# the patches and new files go into copies under build/mbist, so that rtl/ and tb/ stay as release 1.1 locked them
MBIST_DIR := build/mbist
MBIST_RTL_NEW := $(wildcard eco/mbist/rtl/*.sv)
MBIST_TB_NEW := $(wildcard eco/mbist/tb/*.sv)
MBIST_SOURCES := $(MBIST_DIR)/sources.sha

.PHONY: mbist-sources

mbist-sources: $(MBIST_SOURCES)

$(MBIST_DIR)/sources.sha: rtl/*.sv tb/*.sv eco/mbist/rtl.patch eco/mbist/tb.patch $(MBIST_RTL_NEW) $(MBIST_TB_NEW) FORCE
	mkdir -p $(MBIST_DIR)
	sha256sum $(filter-out FORCE,$^) > $@.new
	if cmp -s $@.new $@ && test -d $(MBIST_DIR)/rtl && test -d $(MBIST_DIR)/tb; then rm $@.new; else \
		rm -rf $(MBIST_DIR)/rtl $(MBIST_DIR)/tb && \
		cp -r rtl tb $(MBIST_DIR)/ && \
		for patch in eco/mbist/rtl.patch eco/mbist/tb.patch; do \
			test ! -s $$patch || patch -s -p1 -d $(MBIST_DIR) < $$patch || exit 1; \
		done && \
		for file in $(MBIST_RTL_NEW) $(MBIST_TB_NEW); do cp $$file $(MBIST_DIR)/$$(basename $$(dirname $$file))/; done && \
		mv $@.new $@; fi

# synthesis of the patched design, for the equivalence checks, and of the two new modules alone, for the layout change
MBIST_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/mbist/design.json"))["files"]))')
MBIST_SYNTH := $(MBIST_DIR)/synth
MBIST_MODULE_FILES = build/mbist/rtl/dpd_mbist_compare.sv build/mbist/rtl/dpd_mbist.sv
MBIST_MODULES := $(MBIST_SYNTH)/dpd_mbist.v $(MBIST_SYNTH)/compare32.v $(MBIST_SYNTH)/compare64.v
MBIST_RTL_STAMP := $(MBIST_DIR)/rtl.sha

# synthesis follows the patched rtl alone, not the benches
$(MBIST_RTL_STAMP): $(MBIST_SOURCES) FORCE
	sha256sum $(MBIST_DIR)/rtl/*.sv > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: mbist-synth
mbist-synth: $(MBIST_SYNTH)/tenino_dpd.v $(MBIST_MODULES)

$(MBIST_SYNTH)/tenino_dpd.v: $(MBIST_RTL_STAMP) tools/synth.tcl constraints/func.sdc
	rm -rf $(MBIST_SYNTH)/stages
	mkdir -p $(MBIST_SYNTH)
	$(SYNTH) tools/synth.tcl $(MBIST_SYNTH) $(THREADS) 1 constraints/func.sdc $(MBIST_RTL_FILES) > $(MBIST_SYNTH)/synth.log 2>&1 \
		|| { tail -20 $(MBIST_SYNTH)/synth.log; exit 1; }
	cat $(MBIST_SYNTH)/counts.txt

$(MBIST_SYNTH)/dpd_mbist.v: $(MBIST_RTL_STAMP) tools/synth_module.tcl eco/mbist/module.sdc
	mkdir -p $(MBIST_SYNTH)
	$(SYNTH) tools/synth_module.tcl $(MBIST_SYNTH) $(THREADS) dpd_mbist eco/mbist/module.sdc \
		build/mbist/rtl/tenino_dpd_pkg.sv $(MBIST_MODULE_FILES) > $(MBIST_SYNTH)/dpd_mbist.log 2>&1 \
		|| { tail -20 $(MBIST_SYNTH)/dpd_mbist.log; exit 1; }

$(MBIST_SYNTH)/compare%.v: $(MBIST_RTL_STAMP) tools/synth_module.tcl eco/mbist/module.sdc
	mkdir -p $(MBIST_SYNTH)
	MODULE_PARAMETERS=WIDTH=$* MODULE_NAME=compare$* $(SYNTH) tools/synth_module.tcl $(MBIST_SYNTH) $(THREADS) dpd_mbist_compare \
		eco/mbist/module.sdc build/mbist/rtl/tenino_dpd_pkg.sv $(MBIST_MODULE_FILES) > $(MBIST_SYNTH)/compare$*.log 2>&1 \
		|| { tail -20 $(MBIST_SYNTH)/compare$*.log; exit 1; }

# the layout change on release 1.1's routed database, in a folder of its own
# its final files take release 1.1's names, so that the hand-off and the project's checks run on it with BUILD_DIR set to that folder
MBIST_LAYOUT := $(MBIST_DIR)/layout
MBIST_START := build/tenino_dpd/5_final.odb
MBIST_ECO_INPUTS := $(MBIST_START) build/tenino_dpd/scan_chains.txt $(MBIST_MODULES) $(COMMON) flow/mbist/eco.tcl flow/mbist/edit.tcl \
	flow/mbist/lib.tcl flow/mbist/connect.tcl flow/mbist/recover.tcl flow/scripts/netlist_tcl.py flow/scripts/scale_rules.py eco/mbist/mbist.sdc
MBIST_FINAL_INPUTS := $(MBIST_LAYOUT)/mbist_eco.odb $(COMMON) flow/mbist/final.tcl
MBIST_FINAL := $(MBIST_LAYOUT)/5_final.odb $(MBIST_LAYOUT)/5_final.def $(MBIST_LAYOUT)/5_final.v $(MBIST_LAYOUT)/5_final.gds
# make in that folder takes these as built, and never the flow of release 1.1
MBIST_AS_BUILT := $(foreach file,$(MBIST_FINAL) $(MBIST_LAYOUT)/scan_chains.txt,-o $(file))

.PHONY: mbist-eco mbist-final mbist-gds mbist-frozen

mbist-eco: $(MBIST_LAYOUT)/mbist_eco.odb
mbist-final: $(MBIST_LAYOUT)/5_final.odb
mbist-gds: $(MBIST_LAYOUT)/5_final.gds

$(MBIST_LAYOUT)/mbist_eco.sha: $(MBIST_ECO_INPUTS) FORCE
	$(stamp)
$(MBIST_LAYOUT)/mbist_final.sha: $(MBIST_FINAL_INPUTS) FORCE
	$(stamp)
$(MBIST_LAYOUT)/mbist_gds.sha: $(MBIST_LAYOUT)/5_final.def flow/scripts/def2gds.py FORCE
	$(stamp)

$(MBIST_LAYOUT)/mbist_eco.odb: $(MBIST_LAYOUT)/mbist_eco.sha
	mkdir -p $(MBIST_LAYOUT)/logs
	for module in dpd_mbist compare32 compare64; do \
		python3 flow/scripts/netlist_tcl.py $(MBIST_SYNTH)/$$module.v $$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' $(MBIST_SYNTH)/$$module.v | head -1) \
			$(MBIST_LAYOUT)/$$module.tcl || exit 1; \
	done
	BUILD_DIR=$(MBIST_LAYOUT) ECO_START=$(MBIST_START) MODULE_DIR=$(MBIST_LAYOUT) CHAINS=build/tenino_dpd/scan_chains.txt \
		SDC_FILE=$(SDC_FILE) $(PNR) flow/mbist/eco.tcl 2>&1 | tee $(MBIST_LAYOUT)/logs/mbist_eco.log; test $${PIPESTATUS[0]} -eq 0

$(MBIST_LAYOUT)/5_final.odb: $(MBIST_LAYOUT)/mbist_final.sha
	BUILD_DIR=$(MBIST_LAYOUT) $(PNR) flow/mbist/final.tcl 2>&1 | tee $(MBIST_LAYOUT)/logs/mbist_final.log; test $${PIPESTATUS[0]} -eq 0

$(MBIST_LAYOUT)/5_final.def $(MBIST_LAYOUT)/5_final.v: $(MBIST_LAYOUT)/5_final.odb
	@test -f $@

$(MBIST_LAYOUT)/5_final.gds: $(MBIST_LAYOUT)/mbist_gds.sha
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/scripts/def2gds.py \
	  -rd design=$(MBIST_LAYOUT)/5_final.def \
	  -rd lefs="$(GDS_LEFS)" -rd gds="$(GDS_CELLS)" \
	  -rd lyt=$(PLATFORM_DIR)/sg13g2.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd out=$@ 2>&1 | tee $(MBIST_LAYOUT)/logs/mbist_final_gds.log; test $${PIPESTATUS[0]} -eq 0

# the frozen comparison names every cell that the change removed, with its reason
mbist-frozen: signoff/tenino_dpd_mbist.frozen.toml
signoff/tenino_dpd_mbist.frozen.toml: $(MBIST_LAYOUT)/mbist_eco.odb flow/scripts/frozen_except.py
	python3 flow/scripts/frozen_except.py $(MBIST_LAYOUT)/removed.txt $@

# the project's own checks on the layout change: floorplan and scan settings, routed targets, scan shift through every chain, hand-off
.PHONY: mbist-checks mbist-handoff mbist-signoff

mbist-checks: $(MBIST_FINAL)
	cp build/tenino_dpd/slices.csv $(MBIST_LAYOUT)/slices.csv
	mkdir -p $(MBIST_LAYOUT)/checks
	LAYOUT=$(MBIST_LAYOUT)/5_final.def FLOW_SCRIPTS="$(FLOW_SCRIPTS)" $(PNR) checks/floorplan.tcl > $(MBIST_LAYOUT)/checks/floorplan.log 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL|Error)' $(MBIST_LAYOUT)/checks/floorplan.log; exit $$status
	LAYOUT=$(MBIST_LAYOUT)/5_final.def $(PNR) checks/scan.tcl > $(MBIST_LAYOUT)/checks/scan.log 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL|Error)' $(MBIST_LAYOUT)/checks/scan.log; exit $$status
	$(MAKE) BUILD_DIR=$(MBIST_LAYOUT) $(MBIST_AS_BUILT) -o $(MBIST_LAYOUT)/5_final.def routed-checks scan-shift scan-shift-cases

mbist-handoff: $(MBIST_FINAL)
	$(MAKE) BUILD_DIR=$(MBIST_LAYOUT) $(MBIST_AS_BUILT) -o $(MBIST_LAYOUT)/5_final.def handoff

# release 1.2's sign-off, after release 1.1's, with the same arguments
mbist-signoff: $(MBIST_FINAL) $(MBIST_SYNTH)/tenino_dpd.v mbist-picture mbist-frozen mbist-checks mbist-handoff reset-x-mbist reset-x-mbist-cases mbist-faults mbist-faults-cases mbist-faults-netlist
	signoff run signoff/tenino_dpd_mbist.toml $(SIGNOFF_ARGS)

# picture of the change's cells on release 1.1's layout
.PHONY: mbist-picture
mbist-picture: $(MBIST_LAYOUT)/5_final.png
$(MBIST_LAYOUT)/5_final.png: $(MBIST_LAYOUT)/5_final.def flow/mbist/picture.tcl $(PICTURE_SCRIPTS)
	LAYOUT=$< ADDED=$(MBIST_LAYOUT)/added.txt PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/mbist/picture.tcl \
		> $(MBIST_LAYOUT)/logs/picture.log 2>&1 || { tail -20 $(MBIST_LAYOUT)/logs/picture.log; exit 1; }
	grep '^picture:' $(MBIST_LAYOUT)/logs/picture.log

# the area that release 1.1 can give back at the kit's setup margin, measured alone for the record
.PHONY: mbist-recoverable
mbist-recoverable: build/tenino_dpd/5_final.odb flow/mbist/recoverable.tcl flow/mbist/recover.tcl
	mkdir -p $(MBIST_DIR)/recoverable
	BUILD_DIR=$(MBIST_DIR)/recoverable SDC_FILE=$(SDC_FILE) $(PNR) flow/mbist/recoverable.tcl > $(MBIST_DIR)/recoverable/recoverable.log 2>&1 \
		|| { tail -20 $(MBIST_DIR)/recoverable/recoverable.log; exit 1; }
	grep -E '^(recoverable|recover_area|worst slack)' $(MBIST_DIR)/recoverable/recoverable.log
