GRADE_BUILD := build/cowslip_tr_1200
GRADE_SOURCE := $(GRADE_BUILD)/source
GRADE_RELEASE := $(GRADE_BUILD)/release
GRADE_PATCH := eco/lock_qualification.patch
GRADE_CLK_NS := 0.833333

.PHONY: grade-source grade-bench

$(GRADE_BUILD)/%/inputs.sha256: pnr-force
	@mkdir -p $(@D)
	@sha256sum $(filter-out pnr-force,$^) > $@.$(NEW)
	@if cmp -s $@.$(NEW) $@; then rm $@.$(NEW); else mv $@.$(NEW) $@; fi

$(GRADE_BUILD)/patch/settings: pnr-force
	@mkdir -p $(@D)
	@echo "GRADE_CLK_NS=$(GRADE_CLK_NS)" > $@.$(NEW)
	$(replace_if_changed)

# release 1.1's sources at the grade's clk period, with their cases generated at that period, and a
# design file whose paths count from the project's root
grade-source: $(GRADE_BUILD)/design.json

GRADE_SOURCE_INPUTS = $(GRADE_PATCH) eco/design_paths.py flow/set_clock_period.py design.json $(RTL_FILES) \
  $(wildcard model/*.py) $(wildcard tb/*.sv tb/models/*.sv tests/fourstate/*.sv tests/scan/*.sv) \
  tests/cases/README.rst $(GRADE_BUILD)/patch/settings

$(GRADE_BUILD)/patch/inputs.sha256: $(GRADE_SOURCE_INPUTS)

# release 1.0's committed cases hold their reset trials at 942 ps, so the replay in run release gets
# release 1.0's cases generated again at the grade's period
$(GRADE_BUILD)/design.json: $(GRADE_BUILD)/patch/inputs.sha256
	rm -rf $(GRADE_SOURCE) $(GRADE_RELEASE)
	mkdir -p $(GRADE_SOURCE)/tests $(GRADE_RELEASE)/tests
	cp -r rtl model tb design.json $(GRADE_SOURCE)/
	cp -r tests/cases tests/fourstate tests/scan $(GRADE_SOURCE)/tests/
	patch -d $(GRADE_SOURCE) -p1 --quiet --no-backup-if-mismatch < $(GRADE_PATCH)
	python3 flow/set_clock_period.py $(GRADE_SOURCE)/design.json clk $(GRADE_CLK_NS) constraints/cowslip_tr_1200_func.sdc
	cd $(GRADE_SOURCE) && python3 model/make_cases.py > $(CURDIR)/$(GRADE_BUILD)/patch/cases.log
	cp -r rtl model design.json $(GRADE_RELEASE)/
	cp -r tests/cases $(GRADE_RELEASE)/tests/
	python3 flow/set_clock_period.py $(GRADE_RELEASE)/design.json clk $(GRADE_CLK_NS)
	cd $(GRADE_RELEASE) && python3 model/make_cases.py > $(CURDIR)/$(GRADE_BUILD)/patch/release_cases.log
	python3 eco/design_paths.py $(GRADE_SOURCE) $(GRADE_RELEASE)/tests/cases > $@

# bench of the grade at 834 ps
grade-bench: $(GRADE_BUILD)/design.json
	$(SIGNOFF) run signoff/cowslip_tr_1200.toml -j $(THREADS) --only lock,design,bench --out build/signoff/cowslip_tr_1200.bench
