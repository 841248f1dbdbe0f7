STITCH_INPUTS = $(BUILD_DIR)/place/cowslip_tr.odb flow/stitch.tcl flow/pnr_setup.tcl $(FUNC_SDC) \
  $(PNR_PLATFORM)/setRC.tcl $(PNR_LIBS)

.PHONY: stitch check-scan-shift

stitch: $(BUILD_DIR)/stitch/cowslip_tr.odb

$(BUILD_DIR)/stitch/inputs.sha256: $(STITCH_INPUTS)

$(BUILD_DIR)/stitch/cowslip_tr.odb: $(BUILD_DIR)/stitch/inputs.sha256
	$(PNR_RUN) flow/stitch.tcl > $(@D)/stitch.log 2>&1 || (tail -20 $(@D)/stitch.log; exit 1)

# like the other checks, it reads the database that CHECK_ODB names and never rebuilds it; the chains are the
# stitch stage's, which the later hold buffers lengthen in wire only
check-scan-shift:
	STITCH_ODB=$(CHECK_ODB) STITCH_CHAINS=$(BUILD_DIR)/stitch/chains.rpt SCAN_SHIFT_DIR=$(CHECK_DIR)/scan_shift \
	  SCAN_SHIFT_THREADS=$(CHECK_THREADS) scripts/scan_shift.sh
