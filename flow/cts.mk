CTS_FAST_LIBS = $(wildcard $(PNR_PLATFORM)/lib/NLDM/asap7sc7p5t_*_*VT_FF_nldm_2*.lib*)
PNR_CTS_INPUTS = $(BUILD_DIR)/stitch/cowslip_tr.odb flow/cts.tcl flow/scan_order.tcl flow/scan_order.py flow/pnr_setup.tcl $(FUNC_SDC) /opt/signoff/sdc.tcl \
  $(PNR_PLATFORM)/setRC.tcl $(PNR_LIBS) $(CTS_FAST_LIBS)

CTS_CHECK = THREADS=$(THREADS) CHECK_ODB=$(BUILD_DIR)/cts/cowslip_tr.odb $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit

.PHONY: cts

cts: $(BUILD_DIR)/cts/cowslip_tr.odb $(BUILD_DIR)/cts/clock_tree.rpt $(BUILD_DIR)/cts/slvt.rpt $(BUILD_DIR)/cts/stages.rpt

$(BUILD_DIR)/cts/inputs.sha256: $(PNR_CTS_INPUTS)

$(BUILD_DIR)/cts/cowslip_tr.odb: $(BUILD_DIR)/cts/inputs.sha256
	$(PNR_RUN) flow/cts.tcl > $(@D)/cts.log 2>&1 || (tail -20 $(@D)/cts.log; exit 1)

# own checks on the new tree
# a report is kept only when its check passes, and the session log stays beside it either way
$(BUILD_DIR)/cts/clock_tree.rpt: $(BUILD_DIR)/cts/cowslip_tr.odb scripts/check_clock_tree.tcl constraints/cowslip_tr_shift.sdc
	@rm -f $@.log; status=0; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    CHECK_MODE=$$mode CHECK_CORNER=$$corner $(CTS_CHECK) scripts/check_clock_tree.tcl 2>&1 | grep -v '^\[INFO' >> $@.log; \
	    grep -q "^CLOCK TREE $$mode $$corner PASS" $@.log || status=1; \
	  done; \
	done; \
	grep '^CLOCK TREE' $@.log; \
	if [ $$status -eq 0 ]; then cp $@.log $@; fi; exit $$status

$(BUILD_DIR)/cts/slvt.rpt: $(BUILD_DIR)/cts/cowslip_tr.odb scripts/check_slvt.tcl
	@$(CTS_CHECK) scripts/check_slvt.tcl > $@.log 2>&1; grep '^SLVT' $@.log
	@grep -q '^SLVT PASS' $@.log && cp $@.log $@

# the stage table is kept whatever its verdict, because whether every endpoint belongs to a stage is judged by
# make checks
$(BUILD_DIR)/cts/stages.rpt: $(BUILD_DIR)/cts/cowslip_tr.odb scripts/stage_slack.tcl
	@$(CTS_CHECK) scripts/stage_slack.tcl 2>&1 | grep -v '^\[INFO\|^\[WARNING' > $@.log; grep '^STAGE SLACK' $@.log
	@grep -q '^stage ' $@.log && cp $@.log $@
