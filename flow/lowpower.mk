LP_BUILD := build/cowslip_tr_1200_lp
LP_SOURCE := $(LP_BUILD)/source
LP_RELEASE := $(LP_BUILD)/release
LP_PATCHES := eco/lock_qualification.patch eco/sram_clock_gating.patch eco/loop_repair.patch eco/lock_mean.patch
# release 1.0's cases with the phases of empty sums held, as the revision's loop holds them, and the
# revision's LOCK_THRESHOLD reset value
LP_RELEASE_PATCHES := eco/loop_repair_release.patch eco/lock_mean_release.patch
LP_NETLIST := $(LP_BUILD)/synth_patched/cowslip_tr.v

.PHONY: lp-source lp-synth lp-early lp-bench lp-trial lp lp-checks

$(LP_BUILD)/%/inputs.sha256: pnr-force
	@mkdir -p $(@D)
	@sha256sum $(filter-out pnr-force,$^) > $@.$(NEW)
	@if cmp -s $@.$(NEW) $@; then rm $@.$(NEW); else mv $@.$(NEW) $@; fi

$(LP_BUILD)/patch/settings: pnr-force
	@mkdir -p $(@D)
	@echo "GRADE_CLK_NS=$(GRADE_CLK_NS)" > $@.$(NEW)
	$(replace_if_changed)

# the grade's sources with the bank clock gates on top of the lock change, their cases at the grade's period
lp-source: $(LP_BUILD)/design.json

$(LP_BUILD)/patch/inputs.sha256: $(LP_PATCHES) $(LP_RELEASE_PATCHES) $(filter-out $(GRADE_PATCH) $(GRADE_BUILD)/patch/settings,$(GRADE_SOURCE_INPUTS)) \
  $(LP_BUILD)/patch/settings

$(LP_BUILD)/design.json: $(LP_BUILD)/patch/inputs.sha256
	rm -rf $(LP_SOURCE) $(LP_RELEASE)
	mkdir -p $(LP_SOURCE)/tests $(LP_RELEASE)/tests
	cp -r rtl model tb design.json $(LP_SOURCE)/
	cp -r tests/cases tests/fourstate tests/scan $(LP_SOURCE)/tests/
	for patch in $(LP_PATCHES); do patch -d $(LP_SOURCE) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; done
	python3 flow/set_clock_period.py $(LP_SOURCE)/design.json clk $(GRADE_CLK_NS) constraints/cowslip_tr_1200_func.sdc
	cd $(LP_SOURCE) && python3 model/make_cases.py > $(CURDIR)/$(LP_BUILD)/patch/cases.log
	cp -r rtl model design.json $(LP_RELEASE)/
	cp -r tests/cases $(LP_RELEASE)/tests/
	for patch in $(LP_RELEASE_PATCHES); do patch -d $(LP_RELEASE) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; done
	python3 flow/set_clock_period.py $(LP_RELEASE)/design.json clk $(GRADE_CLK_NS)
	cd $(LP_RELEASE) && python3 model/make_cases.py > $(CURDIR)/$(LP_BUILD)/patch/release_cases.log
	python3 eco/design_paths.py $(LP_SOURCE) $(LP_RELEASE)/tests/cases > $@

lp-bench: $(LP_BUILD)/design.json
	$(SIGNOFF) run signoff/cowslip_tr_1200_lp.toml -j $(THREADS) --only lock,design,bench --out build/signoff/cowslip_tr_1200_lp.bench

# the patched rtl through release 1.1's synthesis settings
lp-synth: $(LP_NETLIST)

LP_RTL_FILES = $(addprefix $(LP_SOURCE)/,$(RTL_FILES))
$(LP_RTL_FILES): $(LP_BUILD)/design.json ;

$(LP_BUILD)/synth_patched/inputs.sha256: $(LP_BUILD)/design.json $(LP_RTL_FILES) flow/synth.tcl build/cowslip_tr/synth/settings \
  $(SYNTH_LIBS)

$(LP_NETLIST): $(LP_BUILD)/synth_patched/inputs.sha256
	SYNTH_DIR=$(@D) DETECTOR_LANES=$(DETECTOR_LANES) RTL_FILES="$(LP_RTL_FILES)" \
	  $(YOSYS) -q -l $(@D)/synth.log -c flow/synth.tcl > /dev/null 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

# sign-off's early checks on the revision's synthesized netlist
lp-early: $(LP_NETLIST) $(LP_BUILD)/design.json
	$(LP_MAKE) $(LP_BUILD)/synth/cowslip_tr.v
	$(SIGNOFF) run signoff/cowslip_tr_1200_lp.toml -j $(THREADS) --early $(LP_BUILD)/synth/cowslip_tr.v \
	  --out build/signoff/cowslip_tr_1200_lp.early

# The grade's layout and closure stages on release 1.0's core. The tree hangs the bank gates from an early tap
# and the chains are stitched again after the tree from the measured arrivals.
LP_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(LP_BUILD) FUNC_SDC=$(GRADE_SDC) \
  SYNTH_FROM=$(LP_NETLIST) FLOORPLAN_OUTLINE=$(GRADE_OUTLINE) ROUTE_FROM=groute \
  PNR_STAGE_ENV="FLOORPLAN_OUTLINE=$(GRADE_OUTLINE) CTS_REPAIR_TIMING=0 ROUTE_FROM=groute REPAIR_VT_PLAN=lvt_first \
  PORT_BUFFERS_AT_PINS=1 SCAN_ORDER=arrival"

lp-trial: $(GRADE_OUTLINE) $(LP_NETLIST)
	$(LP_MAKE) grade-trial-stages

lp: $(GRADE_OUTLINE) $(LP_NETLIST) $(LP_BUILD)/design.json
	$(LP_MAKE) grade-stages
	$(MAKE) --no-print-directory $(LP_BUILD)/final/bank_clocks.rpt

# own checks on the revision's final database and views, as on the grade
LP_FINAL_ODB = $(LP_BUILD)/final/cowslip_tr.odb
LP_CHECKS = CHECK_ODB=$(LP_FINAL_ODB) CHECK_SPEF=$(LP_BUILD)/views/cowslip_tr_ss.spef \
  CHECK_DIR=$(LP_BUILD)/checks CHECK_VIEWS=$(LP_BUILD)/views FUNC_SDC=$(GRADE_SDC)

lp-checks:
	@status=0; \
	(cd $(LP_SOURCE) && FOURSTATE_DIR=$(CURDIR)/$(LP_BUILD)/checks/fourstate $(CURDIR)/scripts/fourstate.sh) || status=1; \
	$(MAKE) --no-print-directory -k check-slvt check-fanout check-stage-slack check-clock-tree check-clock-slew \
	  $(LP_CHECKS) || status=1; \
	STITCH_ODB=$(LP_FINAL_ODB) STITCH_CHAINS=$(LP_BUILD)/cts/chains.rpt SCAN_SHIFT_DIR=$(LP_BUILD)/checks/scan_shift \
	  SCAN_SHIFT_THREADS=$(CHECK_THREADS) scripts/scan_shift.sh || status=1; \
	$(MAKE) --no-print-directory check-views VIEWS_DIR=$(LP_BUILD)/views FUNC_SDC=$(GRADE_SDC) \
	  VIEWS_CHECK_DIR=$(LP_BUILD)/views/check || status=1; \
	$(MAKE) --no-print-directory check-reserved-m7 VIEWS_DIR=$(LP_BUILD)/views \
	  RESERVED_M7_DEF=$(LP_BUILD)/final/cowslip_tr.def || status=1; \
	CHECK_ODB=$(LP_FINAL_ODB) $(LP_MAKE) check-floorplan || status=1; \
	$(MAKE) --no-print-directory check-grade-lef GRADE_LEF=$(LP_BUILD)/views/cowslip_tr.lef || status=1; \
	exit $$status

# bank clock arrival, slew and enable slack at SS and FF, and hold buffers by class, at the trial's global
# route and on the final database's extraction
LP_CHECK = THREADS=$(THREADS) FUNC_SDC=$(GRADE_SDC) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit
LP_PARASITICS = $(if $(filter groute,$*),CHECK_PARASITICS=global_route)$(if $(filter final,$*),\
  CHECK_SPEF=$(LP_BUILD)/views/cowslip_tr_ss.spef)

.PHONY: lp-trial-reports

lp-trial-reports: $(LP_BUILD)/groute/bank_clocks.rpt $(LP_BUILD)/groute/hold_buffers.rpt

$(LP_BUILD)/%/bank_clocks.rpt: $(LP_BUILD)/%/cowslip_tr.odb scripts/bank_clocks.tcl $(GRADE_SDC)
	@rm -f $@.log
	@for corner in SS FF; do \
	  CHECK_ODB=$< CHECK_CORNER=$$corner $(LP_PARASITICS) $(LP_CHECK) scripts/bank_clocks.tcl 2>&1 \
	    | grep -v '^\[INFO\|^\[WARNING' >> $@.log; \
	done
	@grep -q '^BANK CLOCKS SS DONE' $@.log && grep -q '^BANK CLOCKS FF DONE' $@.log && mv $@.log $@

$(LP_BUILD)/final/bank_clocks.rpt: $(LP_BUILD)/views/cowslip_tr_ss.spef

$(LP_BUILD)/groute/hold_buffers.rpt: $(LP_BUILD)/groute/cowslip_tr.odb scripts/hold_buffers.tcl $(GRADE_SDC)
	@CHECK_ODB=$< CHECK_PARASITICS=global_route $(LP_CHECK) scripts/hold_buffers.tcl 2>&1 \
	  | grep -v '^\[INFO\|^\[WARNING' > $@.log
	@grep -q '^HOLD BUFFERS DONE' $@.log && mv $@.log $@
