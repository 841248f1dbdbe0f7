PNR_FAST_LIBS = $(wildcard $(PNR_PLATFORM)/lib/NLDM/asap7sc7p5t_*_*VT_FF_nldm_2[12]*.lib*)
PNR_CELL_LEFS = $(PNR_PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach flavour,L R SL,$(PNR_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(PNR_PLATFORM)/lef/fakeregfile_128x64.lef
PNR_CELL_GDS = $(foreach flavour,L R SL,$(PNR_PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

# the stage that routing starts from, which the script reads from ROUTE_FROM (the 1.2 GHz grade passes it)
ROUTE_FROM ?= cts
PNR_ROUTE_INPUTS = $(BUILD_DIR)/$(ROUTE_FROM)/cowslip_tr.odb flow/route.tcl flow/vt_plan.tcl flow/pnr_setup.tcl $(FUNC_SDC) \
  $(PNR_PLATFORM)/setRC.tcl $(PNR_LIBS) $(PNR_FAST_LIBS)
PNR_ECO_INPUTS = $(BUILD_DIR)/route/cowslip_tr.odb flow/eco.tcl flow/vt_plan.tcl flow/pnr_setup.tcl $(FUNC_SDC) \
  $(PNR_PLATFORM)/setRC.tcl $(PNR_LIBS) $(PNR_FAST_LIBS)
PNR_FINAL_INPUTS = $(BUILD_DIR)/eco/cowslip_tr.odb flow/final.tcl flow/pnr_setup.tcl flow/stream_gds.py \
  $(PNR_PLATFORM)/KLayout/asap7.lyt $(PNR_CELL_LEFS) $(PNR_CELL_GDS)

FINAL_VIEWS = $(addprefix $(BUILD_DIR)/final/cowslip_tr., odb def v gds)

# route-repair is release 1.0's repair round on the routed database; eco is the lock change of release 1.1
.PHONY: route route-repair final

route: $(BUILD_DIR)/route/cowslip_tr.odb
route-repair: $(BUILD_DIR)/eco/cowslip_tr.odb
final: $(FINAL_VIEWS)

$(BUILD_DIR)/route/inputs.sha256: $(PNR_ROUTE_INPUTS)
$(BUILD_DIR)/eco/inputs.sha256: $(PNR_ECO_INPUTS)
$(BUILD_DIR)/final/inputs.sha256: $(PNR_FINAL_INPUTS)

$(BUILD_DIR)/route/cowslip_tr.odb: $(BUILD_DIR)/route/inputs.sha256
	$(PNR_RUN) flow/route.tcl > $(@D)/route.log 2>&1 || (tail -20 $(@D)/route.log; exit 1)

$(BUILD_DIR)/eco/cowslip_tr.odb: $(BUILD_DIR)/eco/inputs.sha256
	$(PNR_RUN) flow/eco.tcl > $(@D)/eco.log 2>&1 || (tail -20 $(@D)/eco.log; exit 1)

$(FINAL_VIEWS) &: $(BUILD_DIR)/final/inputs.sha256
	$(PNR_RUN) flow/final.tcl > $(@D)/final.log 2>&1 || (tail -20 $(@D)/final.log; exit 1)
