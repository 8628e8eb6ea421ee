# release 1.3: CAP_GOOD cleared by the self-test's START, as a metal-only change on release 1.2's routed database
# the patches go into copies of release 1.2's patched sources under build/capture_clear, so that rtl/, tb/ and eco/mbist/ stay as they were locked
CC_DIR := build/capture_clear
CC_SOURCES := $(CC_DIR)/sources.sha
CC_PATCHES := eco/capture_clear/rtl.patch eco/capture_clear/tb.patch

.PHONY: capture-clear-sources

capture-clear-sources: $(CC_SOURCES)

$(CC_DIR)/sources.sha: $(MBIST_SOURCES) $(CC_PATCHES) FORCE
	mkdir -p $(CC_DIR)
	sha256sum $(filter-out FORCE,$^) > $@.new
	if cmp -s $@.new $@ && test -d $(CC_DIR)/rtl && test -d $(CC_DIR)/tb; then rm $@.new; else \
		rm -rf $(CC_DIR)/rtl $(CC_DIR)/tb && \
		cp -r $(MBIST_DIR)/rtl $(MBIST_DIR)/tb $(CC_DIR)/ && \
		for patch in $(CC_PATCHES); do \
			test ! -s $$patch || patch -s -p1 -d $(CC_DIR) < $$patch || exit 1; \
		done && \
		mv $@.new $@; fi

CC_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/capture_clear/design.json"))["files"]))')

# the metal-only change on release 1.2's routed layout, in a folder of its own
# its final files take release 1.1's names, so that the hand-off and the project's checks run on it with BUILD_DIR set to that folder
CC_LAYOUT := $(CC_DIR)/layout
CC_START := $(MBIST_LAYOUT)/5_final.def
CC_SDC := constraints/func.sdc eco/mbist/mbist.sdc
CC_LIB := flow/lib/checks.tcl flow/lib/query.tcl flow/lib/rc.tcl flow/capture_clear/lib.tcl
CC_ROUTE_INPUTS := $(CC_START) $(CC_LIB) $(CC_SDC) flow/capture_clear/edit.tcl flow/capture_clear/route.tcl
CC_FINAL_INPUTS := $(CC_LAYOUT)/spliced.def $(CC_LIB) $(CC_SDC) flow/capture_clear/final.tcl flow/capture_clear/paths.tcl flow/scripts/scale_rules.py
CC_FINAL := $(CC_LAYOUT)/5_final.odb $(CC_LAYOUT)/5_final.def $(CC_LAYOUT)/5_final.v $(CC_LAYOUT)/5_final.gds
CC_AS_BUILT := $(foreach file,$(CC_FINAL) $(CC_LAYOUT)/scan_chains.txt,-o $(file))
CC_RANKS := 0 1 2 3
CC_ENV = BUILD_DIR=$(CC_LAYOUT) ECO_START=$(CC_START) SDC_FILES="$(CC_SDC)"

.PHONY: capture-clear-route capture-clear-final capture-clear-paths

capture-clear-route: $(CC_LAYOUT)/spliced.def
capture-clear-final: $(CC_LAYOUT)/5_final.odb

$(CC_LAYOUT)/route.sha: $(CC_ROUTE_INPUTS) FORCE
	$(stamp)
$(CC_LAYOUT)/final.sha: $(CC_FINAL_INPUTS) FORCE
	$(stamp)
$(CC_LAYOUT)/gds.sha: $(CC_LAYOUT)/5_final.def flow/scripts/def2gds.py FORCE
	$(stamp)

# the nearest spare group first, and the next one while the touched nets leave violations with every other net held
$(CC_LAYOUT)/scratch.def: $(CC_LAYOUT)/route.sha
	mkdir -p $(CC_LAYOUT)/logs
	rm -f $@
	for rank in $(CC_RANKS); do \
		log=$(CC_LAYOUT)/logs/route_$$rank.log; \
		$(CC_ENV) SPARE_RANK=$$rank $(PNR) flow/capture_clear/route.tcl > $$log 2>&1; \
		status=$$?; \
		grep -E '^(capture_clear: (chosen|[0-9]+ touched|[0-9]+ nets held)|UNROUTABLE|FAIL)' $$log; \
		if [ $$status -eq 0 ] && [ -f $@ ]; then exit 0; fi; \
		grep -q '^UNROUTABLE' $$log || { tail -20 $$log; exit 1; }; \
	done; \
	echo "FAIL: capture_clear: no spare group of the nearest $(words $(CC_RANKS)) routes"; exit 1

$(CC_LAYOUT)/spliced.def: $(CC_LAYOUT)/scratch.def flow/scripts/splice_def.py
	python3 flow/scripts/splice_def.py $(CC_LAYOUT)/patched.def $< $(CC_LAYOUT)/touched.txt $@

$(CC_LAYOUT)/5_final.odb: $(CC_LAYOUT)/final.sha
	$(CC_ENV) $(PNR) flow/capture_clear/final.tcl > $(CC_LAYOUT)/logs/final.log 2>&1 || { tail -20 $(CC_LAYOUT)/logs/final.log; exit 1; }
	grep -E '^paths after: (worst|enable|next_state)' $(CC_LAYOUT)/logs/final.log
	cmp $(CC_LAYOUT)/spliced.def $(CC_LAYOUT)/5_final.def
	cp $(MBIST_LAYOUT)/scan_chains.txt $(CC_LAYOUT)/scan_chains.txt

$(CC_LAYOUT)/5_final.def $(CC_LAYOUT)/5_final.v $(CC_LAYOUT)/scan_chains.txt: $(CC_LAYOUT)/5_final.odb
	@test -f $@

$(CC_LAYOUT)/5_final.gds: $(CC_LAYOUT)/gds.sha
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/scripts/def2gds.py \
	  -rd design=$(CC_LAYOUT)/5_final.def \
	  -rd lefs="$(GDS_LEFS)" -rd gds="$(GDS_CELLS)" \
	  -rd lyt=$(PLATFORM_DIR)/sg13g2.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd out=$@ > $(CC_LAYOUT)/logs/gds.log 2>&1 || { tail -20 $(CC_LAYOUT)/logs/gds.log; exit 1; }

# the three path groups on release 1.2's layout, for the comparison in the record
capture-clear-paths: $(CC_START) flow/capture_clear/before.tcl flow/capture_clear/paths.tcl
	mkdir -p $(CC_LAYOUT)/before
	BUILD_DIR=$(CC_LAYOUT)/before ECO_START=$(CC_START) SDC_FILES="$(CC_SDC)" $(PNR) flow/capture_clear/before.tcl > $(CC_LAYOUT)/before/paths.log 2>&1 \
		|| { tail -20 $(CC_LAYOUT)/before/paths.log; exit 1; }
	grep -E '^paths before: (worst|enable|next_state)' $(CC_LAYOUT)/before/paths.log
	grep -E '^paths after: (worst|enable|next_state)' $(CC_LAYOUT)/logs/final.log

# picture of the used spares and the rerouted nets on release 1.2's layout
.PHONY: capture-clear-picture
capture-clear-picture: $(CC_LAYOUT)/5_final.png
$(CC_LAYOUT)/5_final.png: $(CC_LAYOUT)/5_final.def flow/capture_clear/picture.tcl $(PICTURE_SCRIPTS)
	LAYOUT=$< USED=$(CC_LAYOUT)/used_spares.txt WIRES=$(CC_LAYOUT)/touched_wires.csv PICTURE=$@ QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit flow/capture_clear/picture.tcl > $(CC_LAYOUT)/logs/picture.log 2>&1 \
		|| { tail -20 $(CC_LAYOUT)/logs/picture.log; exit 1; }
	grep '^picture:' $(CC_LAYOUT)/logs/picture.log

# synthesis of the patched design, for the equivalence checks
CC_SYNTH := $(CC_DIR)/synth
CC_RTL_STAMP := $(CC_DIR)/rtl.sha

$(CC_RTL_STAMP): $(CC_SOURCES) FORCE
	sha256sum $(CC_DIR)/rtl/*.sv > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: capture-clear-synth
capture-clear-synth: $(CC_SYNTH)/tenino_dpd.v

$(CC_SYNTH)/tenino_dpd.v: $(CC_RTL_STAMP) tools/synth.tcl constraints/func.sdc
	rm -rf $(CC_SYNTH)/stages
	mkdir -p $(CC_SYNTH)
	$(SYNTH) tools/synth.tcl $(CC_SYNTH) $(THREADS) 1 constraints/func.sdc $(CC_RTL_FILES) > $(CC_SYNTH)/synth.log 2>&1 \
		|| { tail -20 $(CC_SYNTH)/synth.log; exit 1; }
	cat $(CC_SYNTH)/counts.txt

# the project's own checks on the change: floorplan and scan settings, routed targets with the used spares, scan shift through every chain
.PHONY: capture-clear-checks capture-clear-handoff capture-clear-compare capture-clear-signoff

capture-clear-checks: $(CC_FINAL)
	cp build/tenino_dpd/slices.csv $(CC_LAYOUT)/slices.csv
	mkdir -p $(CC_LAYOUT)/checks
	LAYOUT=$(CC_LAYOUT)/5_final.def FLOW_SCRIPTS="$(FLOW_SCRIPTS)" $(PNR) checks/floorplan.tcl > $(CC_LAYOUT)/checks/floorplan.log 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL|Error)' $(CC_LAYOUT)/checks/floorplan.log; exit $$status
	LAYOUT=$(CC_LAYOUT)/5_final.def $(PNR) checks/scan.tcl > $(CC_LAYOUT)/checks/scan.log 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL|Error)' $(CC_LAYOUT)/checks/scan.log; exit $$status
	$(MAKE) BUILD_DIR=$(CC_LAYOUT) USED_SPARES=$(CC_LAYOUT)/used_spares.txt SPARES_REFERENCE=$(CC_START) $(CC_AS_BUILT) \
		-o $(CC_LAYOUT)/5_final.def routed-checks scan-shift scan-shift-cases

capture-clear-handoff: $(CC_FINAL)
	$(MAKE) BUILD_DIR=$(CC_LAYOUT) $(CC_AS_BUILT) -o $(CC_LAYOUT)/5_final.def handoff

# release 1.2 against release 1.3: only the touched nets may differ in the DEF, and only metal and via layers in the GDS
capture-clear-compare: $(CC_FINAL)
	mkdir -p $(CC_LAYOUT)/checks
	python3 checks/def_compare.py $(CC_START) $(CC_LAYOUT)/5_final.def $(CC_LAYOUT)/touched.txt > $(CC_LAYOUT)/checks/def_compare.log 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL|  )' $(CC_LAYOUT)/checks/def_compare.log; exit $$status
	QT_QPA_PLATFORM=offscreen klayout -b -r checks/gds_layers.py -rd reference=$(MBIST_LAYOUT)/5_final.gds \
		-rd candidate=$(CC_LAYOUT)/5_final.gds -rd threads=$(THREADS) > $(CC_LAYOUT)/checks/gds_layers.log 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL|  )' $(CC_LAYOUT)/checks/gds_layers.log; exit $$status
	START_DEF=$(CC_START) START_GDS=$(MBIST_LAYOUT)/5_final.gds WORK=$(CC_LAYOUT)/checks/compare_cases checks/run_compare_cases.sh

# release 1.3's sign-off, after release 1.2's, with the same arguments
capture-clear-signoff: $(CC_FINAL) $(CC_SYNTH)/tenino_dpd.v capture-clear-picture capture-clear-checks capture-clear-compare \
		capture-clear-handoff reset-x-capture-clear reset-x-capture-clear-cases capture-clear-faults capture-clear-faults-cases \
		capture-clear-faults-netlist
	signoff run signoff/tenino_dpd_capture_clear.toml $(SIGNOFF_ARGS)
