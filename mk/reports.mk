# ============================================================================
# reports.mk
# Timing triage and clock tree reports of a sign-off run
# ============================================================================

# ============================================================================
# Inputs
# ============================================================================

# Sign-off's parasitics carry the instance names of its own copy of the final
# database, so the clock report reads that copy rather than the ECO result.
SIGNOFF_DIR      ?= build/signoff/cru_chip
REPORTS_WORK     ?= build/reports
CLOCK_ODB        ?= $(SIGNOFF_DIR)/layout/final.odb
CLOCK_STAGES     ?= $(RESULTS)/4_cts.odb $(RESULTS)/5_route.odb $(ECO_RESULTS)/6_final.odb
CLOCK_CORNERS    := slow typ fast
REPORTS_OPENROAD  = openroad -no_splash -threads 4
TRIAGE_CASES     := tests/reports

.PHONY: timing-triage test-timing-triage clock-report gating-slack test-gating-slack

# ============================================================================
# Reports
# ============================================================================

timing-triage:
	@mkdir -p $(REPORTS_WORK)
	python3 scripts/timing_triage.py $(SIGNOFF_DIR) --out $(REPORTS_WORK)/timing_triage.txt

# Worst setup and hold slack at the clock gates' enable pins, every mode and
# corner, from sign-off's sta.tsv
gating-slack:
	@mkdir -p $(REPORTS_WORK)
	python3 scripts/gating_slack.py $(SIGNOFF_DIR) --out $(REPORTS_WORK)/gating_slack.txt

# One session for each corner. Hold buffers do not depend on the corner, so
# only the slow session counts them.
clock-report:
	@mkdir -p $(REPORTS_WORK)
	@for corner in $(CLOCK_CORNERS); do \
	    stages=$$(test $$corner = slow && echo "$(CLOCK_STAGES)"); \
	    CLOCK_ODB=$(CLOCK_ODB) CLOCK_CORNER=$$corner CLOCK_SIGNOFF=$(SIGNOFF_DIR) CLOCK_STAGES="$$stages" \
	        CLOCK_OUT=$(REPORTS_WORK)/clock_$$corner.txt \
	        $(REPORTS_OPENROAD) -exit scripts/clock_report.tcl > $(REPORTS_WORK)/clock_$$corner.log 2>&1; \
	    status=$$?; grep -v '^\[INFO\|^\[WARNING' $(REPORTS_WORK)/clock_$$corner.log; \
	    test $$status -eq 0 || exit 1; \
	done
	$(MAKE) --no-print-directory power-breakdown POWER_RUN=$(SIGNOFF_DIR) POWER_OUT=$(REPORTS_WORK)/power > /dev/null
	@echo "Clock power by class and by tree, sign-off's per-instance figures (mW)"
	@grep -E '^(TOTAL|CLASS|TREE)' $(REPORTS_WORK)/power/breakdown.txt | tee $(REPORTS_WORK)/clock_power.txt

# ============================================================================
# Failing cases
# ============================================================================

# A cut-off pin line in a setup path, an empty setup report and an absent
# corner must each fail, and the case without the cut-off line must pass.
test-timing-triage:
	@rm -rf $(REPORTS_WORK)/triage_cases && mkdir -p $(REPORTS_WORK)/triage_cases
	@cp -r $(TRIAGE_CASES)/unparsed $(REPORTS_WORK)/triage_cases/clean
	@grep -v '_11439_/Y (sg13g2_o21ai$$' $(TRIAGE_CASES)/unparsed/timing/func/slow_1p08V_125C/setup.rpt \
	    > $(REPORTS_WORK)/triage_cases/clean/timing/func/slow_1p08V_125C/setup.rpt
	@cp -r $(TRIAGE_CASES)/unparsed $(REPORTS_WORK)/triage_cases/empty
	@: > $(REPORTS_WORK)/triage_cases/empty/timing/func/slow_1p08V_125C/setup.rpt
	@passed=0; failed=0; \
	expect() { \
	    name=$$1; reason=$$2; shift 2; \
	    if python3 scripts/timing_triage.py "$$@" --out $(REPORTS_WORK)/triage_cases/$$name.txt \
	            > $(REPORTS_WORK)/triage_cases/$$name.log 2>&1; then \
	        echo "test-timing-triage: $$name passed"; failed=$$((failed + 1)); \
	    elif grep -qE "$$reason" $(REPORTS_WORK)/triage_cases/$$name.log; then \
	        grep '^FAIL' $(REPORTS_WORK)/triage_cases/$$name.log; passed=$$((passed + 1)); \
	    else \
	        echo "test-timing-triage: $$name failed without '$$reason'"; \
	        tail -3 $(REPORTS_WORK)/triage_cases/$$name.log; failed=$$((failed + 1)); \
	    fi; \
	}; \
	expect unparsed "^FAIL .*setup.rpt:47: unparsed line in a path" \
	    $(TRIAGE_CASES)/unparsed --config $(TRIAGE_CASES)/one_corner.toml; \
	expect empty "^FAIL .*setup.rpt: no paths in the report" \
	    $(REPORTS_WORK)/triage_cases/empty --config $(TRIAGE_CASES)/one_corner.toml; \
	expect absent "^FAIL .*fast_1p32V_m40C: missing mode and corner" \
	    $(REPORTS_WORK)/triage_cases/clean --config $(TRIAGE_CASES)/two_corners.toml; \
	if python3 scripts/timing_triage.py $(REPORTS_WORK)/triage_cases/clean --config $(TRIAGE_CASES)/one_corner.toml \
	        --out $(REPORTS_WORK)/triage_cases/clean.txt > $(REPORTS_WORK)/triage_cases/clean.log 2>&1; then \
	    echo "test-timing-triage: clean case passes"; passed=$$((passed + 1)); \
	else \
	    echo "test-timing-triage: clean case failed"; tail -3 $(REPORTS_WORK)/triage_cases/clean.log; failed=$$((failed + 1)); \
	fi; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# The good case is four rows of r21's func slow sta.tsv (two at GATE pins).
# A table without a hold row at a GATE pin, a slack that is no number and an
# absent corner must each fail, and the good case must pass.
GATING_CASES := tests/reports/gating

test-gating-slack:
	@rm -rf $(REPORTS_WORK)/gating_cases && mkdir -p $(REPORTS_WORK)/gating_cases
	@table=timing/func/slow_1p08V_125C/sta.tsv; \
	cp -r $(GATING_CASES)/good $(REPORTS_WORK)/gating_cases/no_hold; \
	grep -v 'min	hold' $(GATING_CASES)/good/$$table > $(REPORTS_WORK)/gating_cases/no_hold/$$table; \
	cp -r $(GATING_CASES)/good $(REPORTS_WORK)/gating_cases/bad_number; \
	sed 's/1\.141333/1.14x/' $(GATING_CASES)/good/$$table > $(REPORTS_WORK)/gating_cases/bad_number/$$table; \
	passed=0; failed=0; \
	expect() { \
	    name=$$1; reason=$$2; shift 2; \
	    if python3 scripts/gating_slack.py "$$@" --out $(REPORTS_WORK)/gating_cases/$$name.txt \
	            > $(REPORTS_WORK)/gating_cases/$$name.log 2>&1; then \
	        echo "test-gating-slack: $$name passed"; failed=$$((failed + 1)); \
	    elif grep -qE "$$reason" $(REPORTS_WORK)/gating_cases/$$name.log; then \
	        grep '^FAIL' $(REPORTS_WORK)/gating_cases/$$name.log; passed=$$((passed + 1)); \
	    else \
	        echo "test-gating-slack: $$name failed without '$$reason'"; \
	        tail -3 $(REPORTS_WORK)/gating_cases/$$name.log; failed=$$((failed + 1)); \
	    fi; \
	}; \
	expect no_hold "^FAIL .*no hold row at a clock gate's GATE pin" \
	    $(REPORTS_WORK)/gating_cases/no_hold --config $(TRIAGE_CASES)/one_corner.toml; \
	expect bad_number "^FAIL .*sta.tsv:4: unparsed slack '1.14x'" \
	    $(REPORTS_WORK)/gating_cases/bad_number --config $(TRIAGE_CASES)/one_corner.toml; \
	expect absent "^FAIL .*fast_1p32V_m40C.*missing mode and corner" \
	    $(GATING_CASES)/good --config $(TRIAGE_CASES)/two_corners.toml; \
	if python3 scripts/gating_slack.py $(GATING_CASES)/good --config $(TRIAGE_CASES)/one_corner.toml \
	        --out $(REPORTS_WORK)/gating_cases/good.txt > $(REPORTS_WORK)/gating_cases/good.log 2>&1; then \
	    echo "test-gating-slack: good case passes"; passed=$$((passed + 1)); \
	else \
	    echo "test-gating-slack: good case failed"; tail -3 $(REPORTS_WORK)/gating_cases/good.log; failed=$$((failed + 1)); \
	fi; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0
