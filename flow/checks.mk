OPENROAD ?= openroad
CHECK_ODB ?= build/cowslip_tr/place/cowslip_tr.odb
CHECK_SPEF ?=
CHECK_DIR ?= build/checks
CHECK_THREADS ?= 4

# the checks read what the flow has built and never rebuild it, so a missing database fails the check
CHECK_RUN = THREADS=$(CHECK_THREADS) FUNC_SDC=$(FUNC_SDC) CHECK_ODB=$(CHECK_ODB) CHECK_SPEF=$(CHECK_SPEF) \
  $(OPENROAD) -no_init -no_splash -threads $(CHECK_THREADS) -exit

.PHONY: checks check-fourstate check-slvt check-fanout check-stage-slack check-clock-tree check-clock-slew

checks: check-fourstate check-slvt check-fanout check-stage-slack check-clock-tree check-clock-slew check-scan-shift

check-fourstate:
	FOURSTATE_DIR=$(CHECK_DIR)/fourstate scripts/fourstate.sh

check-slvt:
	@mkdir -p $(CHECK_DIR)
	$(CHECK_RUN) scripts/check_slvt.tcl 2>&1 | tee $(CHECK_DIR)/slvt.log
	@grep -q '^SLVT PASS' $(CHECK_DIR)/slvt.log

check-fanout:
	@mkdir -p $(CHECK_DIR)
	$(CHECK_RUN) scripts/check_fanout.tcl 2>&1 | tee $(CHECK_DIR)/fanout.log
	@grep -q '^FANOUT PASS' $(CHECK_DIR)/fanout.log

check-stage-slack:
	@mkdir -p $(CHECK_DIR)
	$(CHECK_RUN) scripts/stage_slack.tcl 2>&1 | tee $(CHECK_DIR)/stage_slack.log
	@grep -q '^STAGE SLACK PASS' $(CHECK_DIR)/stage_slack.log

# one session for each mode and corner
check-clock-tree:
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    log=$(CHECK_DIR)/clock_tree_$${mode}_$$corner.log; \
	    CHECK_MODE=$$mode CHECK_CORNER=$$corner $(CHECK_RUN) scripts/check_clock_tree.tcl > $$log 2>&1; \
	    grep -v '^\[INFO' $$log; \
	    grep -q "^CLOCK TREE $$mode $$corner PASS" $$log || status=1; \
	  done; \
	done; \
	exit $$status

# every pin of both trees against the clock-path transition limit of each mode, on the extracted parasitics of
# the views; the extraction rules are the same at every corner, so TT reads the SS file
CHECK_VIEWS ?= build/cowslip_tr/views
CLOCK_SLEW_MODES ?= func shift
CLOCK_SLEW_CORNERS ?= SS TT FF
check-clock-slew:
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	for mode in $(CLOCK_SLEW_MODES); do \
	  for corner in $(CLOCK_SLEW_CORNERS); do \
	    spef=$(CHECK_VIEWS)/cowslip_tr_$$(echo $$corner | sed 's/TT/SS/' | tr A-Z a-z).spef; \
	    log=$(CHECK_DIR)/clock_slew_$${mode}_$$corner.log; \
	    CHECK_MODE=$$mode CHECK_CORNER=$$corner THREADS=$(CHECK_THREADS) FUNC_SDC=$(FUNC_SDC) CHECK_ODB=$(CHECK_ODB) CHECK_SPEF=$$spef \
	      $(OPENROAD) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/check_clock_slew.tcl > $$log 2>&1; \
	    grep -v '^\[INFO\|^\[WARNING' $$log | grep -v '^mode '; \
	    grep -q "^CLOCK SLEW $$mode $$corner PASS" $$log || status=1; \
	  done; \
	done; \
	exit $$status
