THREADS ?= 8
BUILD_DIR ?= build/cowslip_tr
OPENROAD ?= openroad
FUNC_SDC ?= constraints/cowslip_tr_func.sdc

# a layout built from other stages' results passes their settings here (the 1.2 GHz grade)
PNR_STAGE_ENV ?=
PNR_ENV = BUILD_DIR=$(BUILD_DIR) THREADS=$(THREADS) FUNC_SDC=$(FUNC_SDC) $(PNR_STAGE_ENV)
PNR_RUN = $(PNR_ENV) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit

# a stage that fails part way must not leave a database that looks current
.DELETE_ON_ERROR:

PNR_PLATFORM = $(FLOW_HOME)/platforms/asap7
PNR_LIBS = $(wildcard $(PNR_PLATFORM)/lib/NLDM/asap7sc7p5t_*_*VT_SS_nldm_2*.lib*) $(PNR_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib

PNR_FLOORPLAN_INPUTS = $(BUILD_DIR)/scan/cowslip_tr.odb flow/floorplan.tcl flow/pnr_setup.tcl \
  $(PNR_PLATFORM)/openRoad/make_tracks.tcl $(FLOORPLAN_OUTLINE)
PNR_PDN_INPUTS = $(BUILD_DIR)/floorplan/cowslip_tr.odb flow/pdn.tcl flow/pnr_setup.tcl
PNR_PLACE_INPUTS = $(BUILD_DIR)/pdn/cowslip_tr.odb flow/place.tcl flow/pnr_setup.tcl $(FUNC_SDC) \
  $(PNR_PLATFORM)/setRC.tcl $(PNR_LIBS)

.PHONY: floorplan pdn place check-floorplan pnr-force

floorplan: $(BUILD_DIR)/floorplan/cowslip_tr.odb
pdn: $(BUILD_DIR)/pdn/cowslip_tr.odb
place: $(BUILD_DIR)/place/cowslip_tr.odb $(BUILD_DIR)/place/cowslip_tr.png

# a stage's checksum file is rewritten only when the contents of its inputs change, so a stage
# reruns on a changed input and not on a touched one
$(BUILD_DIR)/%/inputs.sha256: pnr-force
	@mkdir -p $(@D)
	@sha256sum $(filter-out pnr-force,$^) > $@.$(NEW)
	@if cmp -s $@.$(NEW) $@; then rm $@.$(NEW); else mv $@.$(NEW) $@; fi

$(BUILD_DIR)/floorplan/inputs.sha256: $(PNR_FLOORPLAN_INPUTS)
$(BUILD_DIR)/pdn/inputs.sha256: $(PNR_PDN_INPUTS)
$(BUILD_DIR)/place/inputs.sha256: $(PNR_PLACE_INPUTS)

$(BUILD_DIR)/floorplan/cowslip_tr.odb: $(BUILD_DIR)/floorplan/inputs.sha256
	$(PNR_RUN) flow/floorplan.tcl > $(@D)/floorplan.log 2>&1 || (tail -20 $(@D)/floorplan.log; exit 1)

$(BUILD_DIR)/pdn/cowslip_tr.odb: $(BUILD_DIR)/pdn/inputs.sha256
	$(PNR_RUN) flow/pdn.tcl > $(@D)/pdn.log 2>&1 || (tail -20 $(@D)/pdn.log; exit 1)

$(BUILD_DIR)/place/cowslip_tr.odb: $(BUILD_DIR)/place/inputs.sha256
	$(PNR_RUN) flow/place.tcl > $(@D)/place.log 2>&1 || (tail -20 $(@D)/place.log; exit 1)

# save_image needs the gui, which renders off screen here
$(BUILD_DIR)/place/cowslip_tr.png: $(BUILD_DIR)/place/cowslip_tr.odb flow/layout_image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$< IMAGE_PNG=$@ $(OPENROAD) -no_init -no_splash -gui -exit flow/layout_image.tcl > $(@D)/image.log 2>&1
	test -s $@

check-floorplan: $(BUILD_DIR)/place/cowslip_tr.odb $(BUILD_DIR)/floorplan/cowslip_tr.odb
	$(PNR_RUN) scripts/check_floorplan.tcl
