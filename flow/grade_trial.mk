GRADE_BUILD := build/cowslip_tr_1200
GRADE_SDC := constraints/cowslip_tr_1200_func.sdc
GRADE_OUTLINE := $(GRADE_BUILD)/outline.txt
GRADE_CHECK = THREADS=$(THREADS) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit

# release 1.1's netlist on release 1.0's core, with the grade's constraints and its own repair stages
GRADE_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(GRADE_BUILD) FUNC_SDC=$(GRADE_SDC) \
  SYNTH_FROM=$(ECO_BUILD)/synth/cowslip_tr.v FLOORPLAN_OUTLINE=$(GRADE_OUTLINE) \
  ROUTE_FROM=groute \
  PNR_STAGE_ENV="FLOORPLAN_OUTLINE=$(GRADE_OUTLINE) CTS_REPAIR_TIMING=0 ROUTE_FROM=groute REPAIR_VT_PLAN=lvt_first \
  PORT_BUFFERS_AT_PINS=1"

.PHONY: grade-trial grade-trial-stages grade-synth grade-early

grade-trial: $(GRADE_OUTLINE) $(ECO_BUILD)/synth/cowslip_tr.v
	$(GRADE_MAKE) grade-trial-stages

# the core of release 1.0's floorplan, not one sized from the grade's netlist, so that the die and pins stay
$(GRADE_OUTLINE): build/cowslip_tr/floorplan/cowslip_tr.odb flow/outline.tcl
	@mkdir -p $(@D)
	OUTLINE_ODB=$< OUTLINE_FILE=$@.$(NEW) $(OPENROAD) -no_init -no_splash -exit flow/outline.tcl > /dev/null
	@if cmp -s $@.$(NEW) $@; then rm $@.$(NEW); else mv $@.$(NEW) $@; fi

GRADE_REPAIR_INPUTS = flow/grade_repair.tcl flow/pnr_setup.tcl $(GRADE_SDC) /opt/signoff/sdc.tcl \
  $(PNR_PLATFORM)/setRC.tcl $(PNR_LIBS) $(CTS_FAST_LIBS)

$(BUILD_DIR)/repair_setup/inputs.sha256: $(BUILD_DIR)/cts/cowslip_tr.odb $(GRADE_REPAIR_INPUTS)
$(BUILD_DIR)/repair_hold/inputs.sha256: $(BUILD_DIR)/repair_setup/cowslip_tr.odb $(GRADE_REPAIR_INPUTS)
$(BUILD_DIR)/groute/inputs.sha256: $(BUILD_DIR)/repair_hold/cowslip_tr.odb $(GRADE_REPAIR_INPUTS)

$(BUILD_DIR)/repair_setup/cowslip_tr.odb: $(BUILD_DIR)/repair_setup/inputs.sha256
	REPAIR_STEP=setup $(PNR_RUN) flow/grade_repair.tcl > $(@D)/repair.log 2>&1 || (tail -20 $(@D)/repair.log; exit 1)

$(BUILD_DIR)/repair_hold/cowslip_tr.odb: $(BUILD_DIR)/repair_hold/inputs.sha256
	REPAIR_STEP=hold $(PNR_RUN) flow/grade_repair.tcl > $(@D)/repair.log 2>&1 || (tail -20 $(@D)/repair.log; exit 1)

$(BUILD_DIR)/groute/cowslip_tr.odb: $(BUILD_DIR)/groute/inputs.sha256
	REPAIR_STEP=groute $(PNR_RUN) flow/grade_repair.tcl > $(@D)/groute.log 2>&1 || (tail -20 $(@D)/groute.log; exit 1)

# stage slack, threshold-voltage share by unit and a picture of each checkpoint that the trial reads; the
# routed stage is timed on its own extraction, the final database on the views' extraction
GRADE_STAGE_PARASITICS = $(if $(filter groute,$*),CHECK_PARASITICS=global_route)$(if $(filter route,$*),\
  CHECK_SPEF=$(BUILD_DIR)/route/cowslip_tr.spef)$(if $(filter final,$*),CHECK_SPEF=$(BUILD_DIR)/views/cowslip_tr_ss.spef)

$(BUILD_DIR)/%/grade_stages.rpt: $(BUILD_DIR)/%/cowslip_tr.odb scripts/stage_slack.tcl $(GRADE_SDC)
	@CHECK_ODB=$< CHECK_SDC=$(GRADE_SDC) $(GRADE_STAGE_PARASITICS) $(GRADE_CHECK) \
	  scripts/stage_slack.tcl 2>&1 | grep -v '^\[INFO\|^\[WARNING' > $@.log
	@grep -q '^stage ' $@.log && mv $@.log $@

$(BUILD_DIR)/final/grade_stages.rpt: $(BUILD_DIR)/views/cowslip_tr_ss.spef

# the route stage's database after its repair on global-route wires and before detailed routing
$(BUILD_DIR)/route/global_route.odb: $(BUILD_DIR)/route/cowslip_tr.odb ;

$(BUILD_DIR)/route/grade_stages_global.rpt: $(BUILD_DIR)/route/global_route.odb scripts/stage_slack.tcl $(GRADE_SDC)
	@CHECK_ODB=$< CHECK_SDC=$(GRADE_SDC) CHECK_PARASITICS=global_route $(GRADE_CHECK) \
	  scripts/stage_slack.tcl 2>&1 | grep -v '^\[INFO\|^\[WARNING' > $@.log
	@grep -q '^stage ' $@.log && mv $@.log $@

# the global route stage keeps its database from before its repair as well
$(BUILD_DIR)/groute/before_repair.odb: $(BUILD_DIR)/groute/cowslip_tr.odb ;

$(BUILD_DIR)/groute/grade_stages_before.rpt: $(BUILD_DIR)/groute/before_repair.odb scripts/stage_slack.tcl $(GRADE_SDC)
	@CHECK_ODB=$< CHECK_SDC=$(GRADE_SDC) CHECK_PARASITICS=global_route $(GRADE_CHECK) \
	  scripts/stage_slack.tcl 2>&1 | grep -v '^\[INFO\|^\[WARNING' > $@.log
	@grep -q '^stage ' $@.log && mv $@.log $@

$(BUILD_DIR)/%/grade_slvt.rpt: $(BUILD_DIR)/%/cowslip_tr.odb scripts/slvt_by_unit.tcl
	@CHECK_ODB=$< $(GRADE_CHECK) scripts/slvt_by_unit.tcl 2>&1 | grep -v '^\[INFO\|^\[WARNING' > $@.log
	@grep -q '^all ' $@.log && mv $@.log $@

$(BUILD_DIR)/groute/cowslip_tr.png: $(BUILD_DIR)/groute/cowslip_tr.odb flow/layout_image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$< IMAGE_PNG=$@ $(OPENROAD) -no_init -no_splash -gui -exit flow/layout_image.tcl > $(@D)/image.log 2>&1
	test -s $@

GRADE_REPORTS = $(foreach stage,cts repair_setup repair_hold groute,$(BUILD_DIR)/$(stage)/grade_stages.rpt \
  $(BUILD_DIR)/$(stage)/grade_slvt.rpt) $(BUILD_DIR)/groute/grade_stages_before.rpt

grade-trial-stages: $(BUILD_DIR)/place/cowslip_tr.png $(BUILD_DIR)/groute/cowslip_tr.odb $(BUILD_DIR)/groute/cowslip_tr.png \
  $(GRADE_REPORTS)

# sign-off's early checks on the grade's synthesized netlist, release 1.1's own
grade-synth: $(ECO_BUILD)/synth/cowslip_tr.v
	$(GRADE_MAKE) $(GRADE_BUILD)/synth/cowslip_tr.v

grade-early: grade-synth $(GRADE_BUILD)/design.json
	$(SIGNOFF) run signoff/cowslip_tr_1200.toml -j $(THREADS) --early $(GRADE_BUILD)/synth/cowslip_tr.v \
	  --out build/signoff/cowslip_tr_1200.early

# The grade's layout from its repaired global route to the final database and views, through the release's
# route, repair and final scripts (ROUTE_FROM and REPAIR_VT_PLAN in GRADE_MAKE), with the stage tables of each
# checkpoint
.PHONY: grade grade-stages

grade: $(GRADE_OUTLINE) $(ECO_BUILD)/synth/cowslip_tr.v $(GRADE_BUILD)/design.json
	$(GRADE_MAKE) grade-stages

grade-stages: grade-trial-stages $(FINAL_VIEWS) views $(BUILD_DIR)/final/cowslip_tr.png $(BUILD_DIR)/final/hold_buffers.rpt \
  $(foreach stage,route final,$(BUILD_DIR)/$(stage)/grade_stages.rpt $(BUILD_DIR)/$(stage)/grade_slvt.rpt) \
  $(BUILD_DIR)/route/grade_stages_global.rpt

$(BUILD_DIR)/final/cowslip_tr.png: $(BUILD_DIR)/final/cowslip_tr.odb flow/layout_image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$< IMAGE_PNG=$@ $(OPENROAD) -no_init -no_splash -gui -exit flow/layout_image.tcl > $(@D)/image.log 2>&1
	test -s $@

# The own checks on the grade's final database and views, as on the releases, with the grade's functional
# constraints. Its footprint and pins are release 1.0's, so its abstract must be release 1.0's byte for byte.
GRADE_FINAL_ODB = $(GRADE_BUILD)/final/cowslip_tr.odb
GRADE_CHECKS = CHECK_ODB=$(GRADE_FINAL_ODB) CHECK_SPEF=$(GRADE_BUILD)/views/cowslip_tr_ss.spef \
  CHECK_DIR=$(GRADE_BUILD)/checks CHECK_VIEWS=$(GRADE_BUILD)/views FUNC_SDC=$(GRADE_SDC)

.PHONY: grade-checks check-grade-lef

grade-checks:
	@status=0; \
	(cd $(GRADE_SOURCE) && FOURSTATE_DIR=$(CURDIR)/$(GRADE_BUILD)/checks/fourstate $(CURDIR)/scripts/fourstate.sh) || status=1; \
	$(MAKE) --no-print-directory -k check-slvt check-fanout check-stage-slack check-clock-tree check-clock-slew \
	  $(GRADE_CHECKS) || status=1; \
	STITCH_ODB=$(GRADE_FINAL_ODB) STITCH_CHAINS=$(GRADE_BUILD)/stitch/chains.rpt SCAN_SHIFT_DIR=$(GRADE_BUILD)/checks/scan_shift \
	  SCAN_SHIFT_THREADS=$(CHECK_THREADS) scripts/scan_shift.sh || status=1; \
	$(MAKE) --no-print-directory check-views VIEWS_DIR=$(GRADE_BUILD)/views FUNC_SDC=$(GRADE_SDC) \
	  VIEWS_CHECK_DIR=$(GRADE_BUILD)/views/check || status=1; \
	$(MAKE) --no-print-directory check-reserved-m7 VIEWS_DIR=$(GRADE_BUILD)/views \
	  RESERVED_M7_DEF=$(GRADE_BUILD)/final/cowslip_tr.def || status=1; \
	CHECK_ODB=$(GRADE_FINAL_ODB) $(GRADE_MAKE) check-floorplan || status=1; \
	$(MAKE) --no-print-directory check-grade-lef || status=1; \
	exit $$status

GRADE_LEF ?= $(GRADE_BUILD)/views/cowslip_tr.lef
check-grade-lef:
	@if [ ! -f $(GRADE_LEF) ] || [ ! -f build/cowslip_tr/views/cowslip_tr.lef ]; then \
	  echo "GRADE LEF FAIL: $(GRADE_LEF) or build/cowslip_tr/views/cowslip_tr.lef is missing"; exit 1; \
	elif cmp -s $(GRADE_LEF) build/cowslip_tr/views/cowslip_tr.lef; then \
	  echo "GRADE LEF PASS: equal to release 1.0's"; \
	else \
	  diff build/cowslip_tr/views/cowslip_tr.lef $(GRADE_LEF) | head -40; \
	  echo "GRADE LEF FAIL: $(GRADE_LEF) differs from release 1.0's"; exit 1; \
	fi

# hold buffers of the final database by unit, on scan and functional paths, at FF on the views' extraction
$(BUILD_DIR)/final/hold_buffers.rpt: $(BUILD_DIR)/final/cowslip_tr.odb $(BUILD_DIR)/views/cowslip_tr_ss.spef \
  scripts/hold_buffers.tcl $(GRADE_SDC)
	@CHECK_ODB=$< CHECK_SPEF=$(BUILD_DIR)/views/cowslip_tr_ss.spef FUNC_SDC=$(GRADE_SDC) $(GRADE_CHECK) \
	  scripts/hold_buffers.tcl 2>&1 | grep -v '^\[INFO\|^\[WARNING' > $@.log
	@grep -q '^HOLD BUFFERS DONE' $@.log && mv $@.log $@
