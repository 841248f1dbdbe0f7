VIEWS_DIR = $(BUILD_DIR)/views
VIEWS_THREADS ?= 4
VIEWS_RUN = BUILD_DIR=$(BUILD_DIR) FUNC_SDC=$(FUNC_SDC) THREADS=$(VIEWS_THREADS) $(OPENROAD) -no_init -no_splash -threads $(VIEWS_THREADS) -exit

VIEWS_INPUTS = $(BUILD_DIR)/final/cowslip_tr.odb flow/views.tcl flow/pnr_setup.tcl \
  $(FUNC_SDC) constraints/cowslip_tr_shift.sdc \
  $(PNR_LIBS) $(PNR_FAST_LIBS) $(PNR_PLATFORM)/rcx_patterns.rules

VIEWS = $(addprefix $(VIEWS_DIR)/cowslip_tr, .gds .lef .v _ss.lib _ff.lib _ss_early.lib _ff_early.lib _ss.spef _ff.spef \
  _func.sdc _shift.sdc)

RESERVED_M7_LEF ?= $(VIEWS_DIR)/cowslip_tr.lef
RESERVED_M7_DEF ?= $(BUILD_DIR)/final/cowslip_tr.def

.PHONY: views check-reserved-m7 check-views

views: $(VIEWS)
	@$(MAKE) --no-print-directory check-reserved-m7

$(VIEWS_DIR)/inputs.sha256: $(VIEWS_INPUTS)

$(VIEWS_DIR)/cowslip_tr.lef: $(VIEWS_DIR)/inputs.sha256
	VIEW=lef $(VIEWS_RUN) flow/views.tcl > $(VIEWS_DIR)/lef.log 2>&1 || (tail -20 $(VIEWS_DIR)/lef.log; exit 1)

# one session a corner, so that each model sees only its own libraries; the early view's name matches the
# first pattern too, and make takes the shorter stem
$(VIEWS_DIR)/cowslip_tr_%.lib $(VIEWS_DIR)/cowslip_tr_%_early.lib $(VIEWS_DIR)/cowslip_tr_%.spef: $(VIEWS_DIR)/inputs.sha256
	VIEW=$* $(VIEWS_RUN) flow/views.tcl > $(VIEWS_DIR)/$*.log 2>&1 || (tail -20 $(VIEWS_DIR)/$*.log; exit 1)

$(VIEWS_DIR)/cowslip_tr_%.sdc: $(VIEWS_DIR)/inputs.sha256 $(VIEWS_DIR)/cowslip_tr_ss.spef
	VIEW=$* $(VIEWS_RUN) flow/views.tcl > $(VIEWS_DIR)/$*.log 2>&1 || (tail -20 $(VIEWS_DIR)/$*.log; exit 1)

$(VIEWS_DIR)/cowslip_tr.v: $(BUILD_DIR)/final/cowslip_tr.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/cowslip_tr.gds: $(BUILD_DIR)/final/cowslip_tr.gds
	@mkdir -p $(@D)
	cp $< $@

# the check reads what is built and never rebuilds it, so a missing lef or def fails it
check-reserved-m7:
	@mkdir -p $(VIEWS_DIR)
	CHECK_LEF=$(RESERVED_M7_LEF) CHECK_DEF=$(RESERVED_M7_DEF) CHECK_DIR=$(VIEWS_DIR)/reserved_m7 \
	  $(VIEWS_RUN) scripts/check_reserved_m7.tcl > $(VIEWS_DIR)/reserved_m7.log 2>&1; \
	  grep '^RESERVED M7' $(VIEWS_DIR)/reserved_m7.log || tail -5 $(VIEWS_DIR)/reserved_m7.log
	@grep -q '^RESERVED M7 PASS' $(VIEWS_DIR)/reserved_m7.log

# Each corner is timed in two sessions, the block from its netlist and extracted parasitics, then the views
# under a one-instance wrapper. The check reads what is built and never rebuilds it.
VIEWS_CHECK_DIR ?= $(VIEWS_DIR)/check
VIEWS_CHECK_CORNERS ?= SS FF

check-views:
	@mkdir -p $(VIEWS_CHECK_DIR)
	@status=0; \
	for corner in $(VIEWS_CHECK_CORNERS); do \
	  log=$(VIEWS_CHECK_DIR)/views_$$corner.log; \
	  CHECK_SIDE=block CHECK_CORNER=$$corner CHECK_DIR=$(VIEWS_CHECK_DIR) VIEWS_DIR=$(VIEWS_DIR) \
	    CHECK_SPEF=$(VIEWS_DIR)/cowslip_tr_$$(echo $$corner | tr A-Z a-z).spef $(VIEWS_RUN) scripts/check_views.tcl > $$log 2>&1; \
	  CHECK_SIDE=views CHECK_CORNER=$$corner CHECK_DIR=$(VIEWS_CHECK_DIR) VIEWS_DIR=$(VIEWS_DIR) \
	    $(VIEWS_RUN) scripts/check_views.tcl >> $$log 2>&1; \
	  grep -v '^\[' $$log; \
	  grep -q "^VIEWS $$corner PASS" $$log || status=1; \
	done; \
	exit $$status

# The check's remainder taken apart on each release's views: the block and the views are timed in steps that take
# one effect away at a time, first the reference register, then the clock port's driving cell, then the data ports'.
VIEWS_PARTS_DIR ?= build/views_study/parts
VIEWS_PARTS_RELEASES ?= build/cowslip_tr build/cowslip_tr_eco1
VIEWS_PARTS_STEPS ?= reference:all mean:all clock:data data:none

.PHONY: views-parts

views-parts:
	@mkdir -p $(VIEWS_PARTS_DIR)
	@for release in $(VIEWS_PARTS_RELEASES); do \
	  for corner in $(VIEWS_CHECK_CORNERS); do \
	    for step in $(VIEWS_PARTS_STEPS); do \
	      name=$${step%%:*}; drive=$${step##*:}; budgets=$$([ $$name = reference ] && echo reference || echo mean); \
	      folder=$(VIEWS_PARTS_DIR)/$$(basename $$release)/$$name; mkdir -p $$folder; \
	      for side in block views; do \
	        CHECK_SIDE=$$side CHECK_CORNER=$$corner CHECK_DIR=$$folder VIEWS_DIR=$$release/views CHECK_BUDGETS=$$budgets \
	          CHECK_DRIVE=$$drive CHECK_SPEF=$$release/views/cowslip_tr_$$(echo $$corner | tr A-Z a-z).spef \
	          $(VIEWS_RUN) scripts/check_views.tcl > $$folder/$${side}_$$corner.log 2>&1; \
	      done; \
	      grep -h "^VIEWS" $$folder/block_$$corner.log $$folder/views_$$corner.log | sed "s|^|$$(basename $$release) $$name: |"; \
	    done; \
	  done; \
	done
	tclsh scripts/views_parts.tcl $(VIEWS_PARTS_DIR) $(notdir $(VIEWS_PARTS_RELEASES)) | tee $(VIEWS_PARTS_DIR)/parts.txt
