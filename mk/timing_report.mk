# ============================================================================
# timing_report.mk
# Timing report of a sign-off run and its failing cases
# ============================================================================

# ============================================================================
# Inputs
# ============================================================================

# RUN names the sign-off run in the report (for example RUN=r09).
# TIMING_COMMIT defaults to the checkout's HEAD, and TIMING_ROOT is the
# checkout whose constraints and sign-off configuration the run read.
RUN                ?=
TIMING_COMMIT      ?=
TIMING_ROOT        ?= .
TIMING_SIGNOFF     ?= build/signoff/cru_chip
TIMING_TRIAGE      ?= $(or $(REPORTS_WORK),build/reports)/timing_triage.txt
TIMING_CLOCKS      ?= $(or $(REPORTS_WORK),build/reports)
TIMING_SKEW_SLOW   ?= $(or $(POST_WORK),build/post_route)/pair_skew_slow.log
TIMING_SKEW_FAST   ?= $(or $(POST_WORK),build/post_route)/pair_skew_fast.log
TIMING_OUT         ?= doc/timing_report.rst
TIMING_WORK        ?= build/timing_report
TIMING_PYTHON      ?= python3
TIMING_CASES       := tests/reports/timing_report

timing_report       = $(TIMING_PYTHON) scripts/timing_report.py --run "$(RUN)" \
                      $(if $(TIMING_COMMIT),--commit $(TIMING_COMMIT))

.PHONY: timing-report test-timing-report

# ============================================================================
# Report
# ============================================================================

# The triage, clock and pair skew outputs are read as they stand. Make them
# first with make timing-triage, clock-report and check-pair-skew.
timing-report:
	@$(timing_report) --root $(TIMING_ROOT) --signoff $(TIMING_SIGNOFF) --triage $(TIMING_TRIAGE) \
	    --clock-dir $(TIMING_CLOCKS) --pair-skew-slow $(TIMING_SKEW_SLOW) --pair-skew-fast $(TIMING_SKEW_FAST) \
	    --out $(TIMING_OUT)

# ============================================================================
# Failing cases
# ============================================================================

# The good case is r07's sign-off output cut down to the lines that the
# report reads, with that run's constraints, triage, clock reports and pair
# skew logs. Each broken copy must fail with its own message, and the good
# case must pass.
TIMING_GOOD        := $(TIMING_CASES)/good
TIMING_BROKEN      := $(TIMING_WORK)/cases
TIMING_FAST_GOOD   := $(TIMING_GOOD)/pair_skew_fast.txt

timing_case         = $(TIMING_PYTHON) scripts/timing_report.py --run r07 --commit test --root $(1) --signoff $(2) \
                      --triage $(TIMING_GOOD)/timing_triage.txt --clock-dir $(TIMING_GOOD) \
                      --pair-skew-slow $(TIMING_GOOD)/pair_skew_slow.txt --pair-skew-fast $(3) \
                      --out $(TIMING_BROKEN)/$(4).rst

test-timing-report:
	@rm -rf $(TIMING_BROKEN) && mkdir -p $(TIMING_BROKEN)
	@cp -r $(TIMING_GOOD)/signoff $(TIMING_BROKEN)/cut_json
	@head -n 40 $(TIMING_GOOD)/signoff/report.json > $(TIMING_BROKEN)/cut_json/report.json
	@cp -r $(TIMING_GOOD)/signoff $(TIMING_BROKEN)/missing_item
	@grep -v '"name": "hold/bist/fast_1p32V_m40C"' $(TIMING_GOOD)/signoff/report.json \
	    > $(TIMING_BROKEN)/missing_item/report.json
	@cp -r $(TIMING_GOOD)/root $(TIMING_BROKEN)/no_reason
	@sed 's/^# No hold check on the asynchronous reset$$//' $(TIMING_GOOD)/root/flow/cru_chip_common.sdc \
	    > $(TIMING_BROKEN)/no_reason/flow/cru_chip_common.sdc
	@grep -v '^pair skew fast:' $(TIMING_GOOD)/pair_skew_fast.txt > $(TIMING_BROKEN)/no_skew_fast.txt
	@passed=0; failed=0; \
	expect() { \
	    name=$$1; reason=$$2; shift 2; \
	    if "$$@" > $(TIMING_BROKEN)/$$name.log 2>&1; then \
	        echo "test-timing-report: $$name passed"; failed=$$((failed + 1)); \
	    elif grep -qE "$$reason" $(TIMING_BROKEN)/$$name.log; then \
	        grep '^FAIL' $(TIMING_BROKEN)/$$name.log; passed=$$((passed + 1)); \
	    else \
	        echo "test-timing-report: $$name failed without '$$reason'"; \
	        tail -3 $(TIMING_BROKEN)/$$name.log; failed=$$((failed + 1)); \
	    fi; \
	}; \
	expect cut_json "^FAIL .*cut_json/report.json: cannot parse" \
	    $(call timing_case,$(TIMING_GOOD)/root,$(TIMING_BROKEN)/cut_json,$(TIMING_FAST_GOOD),cut_json); \
	expect missing_item "^FAIL .*report.json: no hold/bist/fast_1p32V_m40C item" \
	    $(call timing_case,$(TIMING_GOOD)/root,$(TIMING_BROKEN)/missing_item,$(TIMING_FAST_GOOD),missing_item); \
	expect no_reason "^FAIL .*cru_chip_common.sdc:82: set_false_path has no reason comment" \
	    $(call timing_case,$(TIMING_BROKEN)/no_reason,$(TIMING_GOOD)/signoff,$(TIMING_FAST_GOOD),no_reason); \
	expect no_skew "^FAIL .*no_skew_fast.txt: no pair skew summary line" \
	    $(call timing_case,$(TIMING_GOOD)/root,$(TIMING_GOOD)/signoff,$(TIMING_BROKEN)/no_skew_fast.txt,no_skew); \
	if $(call timing_case,$(TIMING_GOOD)/root,$(TIMING_GOOD)/signoff,$(TIMING_FAST_GOOD),good) \
	        > $(TIMING_BROKEN)/good.log 2>&1; then \
	    echo "test-timing-report: good case passes"; passed=$$((passed + 1)); \
	else \
	    echo "test-timing-report: good case failed"; tail -3 $(TIMING_BROKEN)/good.log; failed=$$((failed + 1)); \
	fi; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0
