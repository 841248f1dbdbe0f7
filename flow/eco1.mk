ECO_BUILD := build/cowslip_tr_eco1
ECO_SOURCE := $(ECO_BUILD)/source
ECO_PATCH := eco/lock_qualification.patch
ECO_RUN = BUILD_DIR=$(ECO_BUILD) THREADS=$(THREADS) FUNC_SDC=$(FUNC_SDC) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit
ECO_VIEWS_RUN = BUILD_DIR=$(ECO_BUILD) THREADS=$(VIEWS_THREADS) $(OPENROAD) -no_init -no_splash -threads $(VIEWS_THREADS) -exit
ECO_FINAL_ODB = $(ECO_BUILD)/final/cowslip_tr.odb
ECO_VIEWS = $(addprefix $(ECO_BUILD)/views/cowslip_tr, .gds .lef .v _ss.lib _ff.lib _ss_early.lib _ff_early.lib _ss.spef \
  _ff.spef _func.sdc _shift.sdc)

.PHONY: eco eco-source eco-synth eco-bench eco-checks check-eco-lef

eco: $(ECO_BUILD)/design.json $(ECO_BUILD)/synth/cowslip_tr.v $(ECO_FINAL_ODB) $(ECO_VIEWS) $(ECO_BUILD)/final/eco1.png

$(ECO_BUILD)/%/inputs.sha256: pnr-force
	@mkdir -p $(@D)
	@sha256sum $(filter-out pnr-force,$^) > $@.$(NEW)
	@if cmp -s $@.$(NEW) $@; then rm $@.$(NEW); else mv $@.$(NEW) $@; fi

# patched copy of the sources, with the cases of release 1.1 generated in it, and a design file for
# sign-off whose paths count from the project's root
eco-source: $(ECO_BUILD)/design.json

ECO_SOURCE_INPUTS = $(ECO_PATCH) eco/design_paths.py design.json $(RTL_FILES) $(wildcard model/*.py) \
  $(wildcard tb/*.sv tb/models/*.sv tests/fourstate/*.sv tests/scan/*.sv)

$(ECO_BUILD)/patch/inputs.sha256: $(ECO_SOURCE_INPUTS)

$(ECO_BUILD)/design.json: $(ECO_BUILD)/patch/inputs.sha256
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)/tests
	cp -r rtl model tb design.json $(ECO_SOURCE)/
	cp -r tests/cases tests/fourstate tests/scan $(ECO_SOURCE)/tests/
	patch -d $(ECO_SOURCE) -p1 --quiet --no-backup-if-mismatch < $(ECO_PATCH)
	cd $(ECO_SOURCE) && python3 model/make_cases.py > $(CURDIR)/$(ECO_BUILD)/patch/cases.log
	python3 eco/design_paths.py $(ECO_SOURCE) > $@

# the patched rtl through release 1.0's synthesis script
eco-synth: $(ECO_BUILD)/synth/cowslip_tr.v

# the patched files come with the copy; their content, not the design file's paths, decides a new synthesis
ECO_RTL_FILES = $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
$(ECO_RTL_FILES): $(ECO_BUILD)/design.json ;

# release 1.0's synthesis settings by their own path, since other layouts call make with another BUILD_DIR
$(ECO_BUILD)/synth/inputs.sha256: $(ECO_BUILD)/design.json $(ECO_RTL_FILES) flow/synth.tcl build/cowslip_tr/synth/settings \
  $(SYNTH_LIBS)

$(ECO_BUILD)/synth/cowslip_tr.v: $(ECO_BUILD)/synth/inputs.sha256
	SYNTH_DIR=$(@D) DETECTOR_LANES=$(DETECTOR_LANES) RTL_FILES="$(ECO_RTL_FILES)" \
	  $(YOSYS) -q -l $(@D)/synth.log -c flow/synth.tcl > /dev/null 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

# the change on release 1.0's final database
ECO_INPUTS = $(BUILD_DIR)/final/cowslip_tr.odb flow/eco1.tcl flow/pnr_setup.tcl $(FUNC_SDC) \
  $(PNR_PLATFORM)/setRC.tcl $(PNR_PLATFORM)/rcx_patterns.rules $(PNR_LIBS) $(PNR_FAST_LIBS)

$(ECO_BUILD)/eco/inputs.sha256: $(ECO_INPUTS)

$(ECO_BUILD)/eco/cowslip_tr.odb: $(ECO_BUILD)/eco/inputs.sha256
	ECO_START=$(BUILD_DIR)/final/cowslip_tr.odb $(ECO_RUN) flow/eco1.tcl > $(@D)/eco.log 2>&1 || (tail -20 $(@D)/eco.log; exit 1)

# picture of the changed region, from the final database (save_image needs the gui, which renders off screen)
$(ECO_BUILD)/final/eco1.png: $(ECO_FINAL_ODB) flow/eco1_image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$< IMAGE_PNG=$@ $(OPENROAD) -no_init -no_splash -gui -exit flow/eco1_image.tcl \
	  > $(@D)/image.log 2>&1
	test -s $@

# database, def, netlist and gds, then the views, from release 1.0's scripts
$(ECO_BUILD)/final/inputs.sha256: $(ECO_BUILD)/eco/cowslip_tr.odb flow/final.tcl flow/pnr_setup.tcl flow/stream_gds.py \
  $(PNR_PLATFORM)/KLayout/asap7.lyt $(PNR_CELL_LEFS) $(PNR_CELL_GDS)

$(addprefix $(ECO_BUILD)/final/cowslip_tr., odb def v gds) &: $(ECO_BUILD)/final/inputs.sha256
	$(ECO_RUN) flow/final.tcl > $(@D)/final.log 2>&1 || (tail -20 $(@D)/final.log; exit 1)

$(ECO_BUILD)/views/inputs.sha256: $(ECO_FINAL_ODB) flow/views.tcl flow/pnr_setup.tcl \
  constraints/cowslip_tr_func.sdc constraints/cowslip_tr_shift.sdc \
  $(PNR_LIBS) $(PNR_FAST_LIBS) $(PNR_PLATFORM)/rcx_patterns.rules

$(ECO_BUILD)/views/cowslip_tr.lef: $(ECO_BUILD)/views/inputs.sha256
	VIEW=lef $(ECO_VIEWS_RUN) flow/views.tcl > $(@D)/lef.log 2>&1 || (tail -20 $(@D)/lef.log; exit 1)

$(ECO_BUILD)/views/cowslip_tr_%.lib $(ECO_BUILD)/views/cowslip_tr_%_early.lib $(ECO_BUILD)/views/cowslip_tr_%.spef: \
  $(ECO_BUILD)/views/inputs.sha256
	VIEW=$* $(ECO_VIEWS_RUN) flow/views.tcl > $(@D)/$*.log 2>&1 || (tail -20 $(@D)/$*.log; exit 1)

$(ECO_BUILD)/views/cowslip_tr_%.sdc: $(ECO_BUILD)/views/inputs.sha256 $(ECO_BUILD)/views/cowslip_tr_ss.spef
	VIEW=$* $(ECO_VIEWS_RUN) flow/views.tcl > $(@D)/$*.log 2>&1 || (tail -20 $(@D)/$*.log; exit 1)

$(ECO_BUILD)/views/cowslip_tr.v: $(ECO_BUILD)/final/cowslip_tr.v
	@mkdir -p $(@D)
	cp $< $@

$(ECO_BUILD)/views/cowslip_tr.gds: $(ECO_BUILD)/final/cowslip_tr.gds
	@mkdir -p $(@D)
	cp $< $@

# bench, coverage and mutants of release 1.1
eco-bench: $(ECO_BUILD)/design.json
	$(SIGNOFF) run signoff/cowslip_tr_eco1.toml -j $(THREADS) --only lock,design,bench --out build/signoff/cowslip_tr_eco1.bench

# the own checks on the ECO's final database and views; no pin moves, so the LEF must equal release 1.0's
ECO_CHECKS = CHECK_ODB=$(ECO_FINAL_ODB) CHECK_SPEF=$(ECO_BUILD)/views/cowslip_tr_ss.spef CHECK_DIR=$(ECO_BUILD)/checks \
  CHECK_VIEWS=$(ECO_BUILD)/views

eco-checks:
	@status=0; \
	(cd $(ECO_SOURCE) && FOURSTATE_DIR=$(CURDIR)/$(ECO_BUILD)/checks/fourstate $(CURDIR)/scripts/fourstate.sh) || status=1; \
	$(MAKE) --no-print-directory -k check-slvt check-fanout check-stage-slack check-clock-tree check-clock-slew \
	  $(ECO_CHECKS) || status=1; \
	STITCH_ODB=$(ECO_FINAL_ODB) STITCH_CHAINS=$(ECO_BUILD)/eco/chains.rpt SCAN_SHIFT_DIR=$(ECO_BUILD)/checks/scan_shift \
	  SCAN_SHIFT_THREADS=$(CHECK_THREADS) scripts/scan_shift.sh || status=1; \
	$(MAKE) --no-print-directory check-views VIEWS_DIR=$(ECO_BUILD)/views || status=1; \
	$(MAKE) --no-print-directory check-reserved-m7 VIEWS_DIR=$(ECO_BUILD)/views \
	  RESERVED_M7_DEF=$(ECO_BUILD)/final/cowslip_tr.def || status=1; \
	CHECK_ODB=$(ECO_FINAL_ODB) $(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory check-eco-lef || status=1; \
	exit $$status

# no pin moves in the change, so its abstract must be release 1.0's byte for byte
ECO_LEF ?= $(ECO_BUILD)/views/cowslip_tr.lef
check-eco-lef:
	@if [ ! -f $(ECO_LEF) ] || [ ! -f $(VIEWS_DIR)/cowslip_tr.lef ]; then \
	  echo "ECO LEF FAIL: $(ECO_LEF) or $(VIEWS_DIR)/cowslip_tr.lef is missing"; exit 1; \
	elif cmp -s $(ECO_LEF) $(VIEWS_DIR)/cowslip_tr.lef; then \
	  echo "ECO LEF PASS: equal to release 1.0's"; \
	else \
	  echo "ECO LEF FAIL: $(ECO_LEF) differs from $(VIEWS_DIR)/cowslip_tr.lef"; exit 1; \
	fi
