DESIGN := cowslip_tr
BUILD_DIR ?= build/$(DESIGN)
THREADS ?= 8
# the lane count defaults to the RTL's own default
DETECTOR_LANES ?= $(shell sed -n 's/.*parameter int DETECTOR_LANES = \([0-9]\).*/\1/p' rtl/cowslip_tr.sv)
YOSYS ?= yosys
OPENROAD ?= openroad
SIGNOFF ?= signoff
# suffix of the scratch copy that a settings or checksum rule compares before it replaces its file; the
# low-power revision's lane of make signoff gives its own, so that both lanes can check a shared file at once
NEW ?= new

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.DELETE_ON_ERROR:
.PHONY: all synth scan bench early ci signoff

all: final views

include flow/pnr.mk
include flow/stitch.mk
include flow/cts.mk
include flow/route.mk
include flow/views.mk
include flow/checks.mk
include flow/eco1.mk
include flow/grade.mk
include flow/grade_trial.mk
include flow/lowpower.mk

# settings that are not files, the lane count and the tool versions, go into a file that is rewritten only
# when they change, so that they count in the stage checksum like any other input
define replace_if_changed
@if cmp -s $@.$(NEW) $@; then rm $@.$(NEW); else mv $@.$(NEW) $@; fi
endef

# synthesis
synth: $(BUILD_DIR)/synth/$(DESIGN).v

$(BUILD_DIR)/synth/settings: pnr-force
	@mkdir -p $(@D)
	@{ echo "DETECTOR_LANES=$(DETECTOR_LANES)"; $(YOSYS) -V; } > $@.$(NEW)
	$(replace_if_changed)

SYNTH_LIBS := $(addprefix $(PLATFORM_DIR)/lib/NLDM/, \
  asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib fakeregfile_128x64.lib)

$(BUILD_DIR)/synth/inputs.sha256: design.json $(RTL_FILES) flow/synth.tcl $(BUILD_DIR)/synth/settings $(SYNTH_LIBS)

# a layout of another release's netlist takes it as it is (the 1.2 GHz grade)
ifdef SYNTH_FROM
$(BUILD_DIR)/synth/$(DESIGN).v: $(SYNTH_FROM)
	@mkdir -p $(@D)
	cp $< $@
else
$(BUILD_DIR)/synth/$(DESIGN).v: $(BUILD_DIR)/synth/inputs.sha256
	SYNTH_DIR=$(@D) DETECTOR_LANES=$(DETECTOR_LANES) RTL_FILES="$(RTL_FILES)" \
	  $(YOSYS) -q -l $(@D)/synth.log -c flow/synth.tcl > /dev/null 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
endif

# scan flops
scan: $(BUILD_DIR)/scan/$(DESIGN).odb

$(BUILD_DIR)/scan/settings: pnr-force
	@mkdir -p $(@D)
	@$(OPENROAD) -version > $@.$(NEW)
	$(replace_if_changed)

SCAN_LEFS := $(addprefix $(PLATFORM_DIR)/lef/, asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef)

$(BUILD_DIR)/scan/inputs.sha256: $(BUILD_DIR)/synth/$(DESIGN).v flow/scan.tcl flow/pnr_setup.tcl $(BUILD_DIR)/scan/settings $(SCAN_LEFS)

$(BUILD_DIR)/scan/$(DESIGN).odb: $(BUILD_DIR)/scan/inputs.sha256
	$(PNR_RUN) -log $(@D)/scan.log flow/scan.tcl > /dev/null

# sign-off
bench:
	$(SIGNOFF) run signoff/$(DESIGN).toml -j $(THREADS) --only lock,design,bench --out build/signoff/$(DESIGN).bench

early: $(BUILD_DIR)/place/$(DESIGN).odb
	$(SIGNOFF) run signoff/$(DESIGN).toml -j $(THREADS) --early $<

# continuous integration: bench and mutants, the flow through placement, the early sign-off and the floorplan check
ci:
	scripts/ci.sh

# sign-off from a clean checkout in two lanes, once release 1.0's floorplan has given the outline that every
# configuration's core takes. The releases' lane builds every stage of release 1.0 to GDS and the views, release
# 1.1's change on release 1.0's database, the signoff command on both, the own checks on both final databases
# and their views, then the 1.2 GHz grade's layout, sign-off and own checks. The low-power revision's lane builds
# its layout beside it, then its sign-off and own checks. Each step runs even when an earlier one fails, and the
# target fails if any did.
FINAL_ODB = $(BUILD_DIR)/final/$(DESIGN).odb
# the extraction rules are the same at every corner, so one file serves the slow and the fast checks
FINAL_SPEF = $(BUILD_DIR)/views/$(DESIGN)_ss.spef

LANE_DIR := build/lanes

signoff: $(GRADE_OUTLINE)
	@rm -rf $(LANE_DIR) && mkdir -p $(LANE_DIR)
	@status=0; \
	$(MAKE) --no-print-directory NEW=lane.new signoff-lp > $(LANE_DIR)/lp.log 2>&1 & lp_lane=$$!; \
	$(MAKE) --no-print-directory signoff-releases || status=1; \
	touch $(LANE_DIR)/releases.ended; \
	wait $$lp_lane || status=1; \
	echo "== the low-power revision's lane ($(LANE_DIR)/lp.log)"; \
	cat $(LANE_DIR)/lp.log; \
	exit $$status

.PHONY: signoff-releases signoff-lp

signoff-releases: final views
	@touch $(LANE_DIR)/release_1.0.built
	@status=0; \
	$(MAKE) --no-print-directory eco || status=1; \
	$(SIGNOFF) run signoff/$(DESIGN).toml -j $(THREADS) || status=1; \
	$(MAKE) --no-print-directory -k checks CHECK_ODB=$(FINAL_ODB) CHECK_SPEF=$(FINAL_SPEF) || status=1; \
	$(MAKE) --no-print-directory check-views || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(SIGNOFF) run signoff/$(DESIGN)_eco1.toml -j $(THREADS) || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	$(MAKE) --no-print-directory grade || status=1; \
	$(SIGNOFF) run signoff/$(DESIGN)_1200.toml -j $(THREADS) || status=1; \
	$(MAKE) --no-print-directory grade-checks || status=1; \
	exit $$status

# the revision's sign-off reads release 1.0's final database (frozen) and LEF (its own LEF check), so it waits
# until those are built, or until the releases' lane has ended without them
signoff-lp:
	@status=0; \
	$(MAKE) --no-print-directory lp || status=1; \
	until [ -f $(LANE_DIR)/release_1.0.built ] || [ -f $(LANE_DIR)/releases.ended ]; do sleep 30; done; \
	if [ -f $(LANE_DIR)/release_1.0.built ]; then \
	  $(SIGNOFF) run signoff/$(DESIGN)_1200_lp.toml -j $(THREADS) || status=1; \
	  $(MAKE) --no-print-directory lp-checks || status=1; \
	else \
	  echo "release 1.0's final database and views were not built, so the revision is not signed off"; status=1; \
	fi; \
	exit $$status
