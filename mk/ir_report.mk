# ============================================================================
# ir_report.mk
# IR drop and electromigration report of a sign-off run
# ============================================================================

# ============================================================================
# Inputs
# ============================================================================

# A sign-off run and the post-route checks made on its database. RUN names
# the run, and the commit defaults to the checkout's own.
RUN              ?=
IR_SIGNOFF       ?= build/signoff/cru_chip
IR_POST          ?= build/post_route
IR_PLAN          ?= build/flow/floorplan/plan.json
IR_FLOORPLAN     ?= flow/floorplan.toml
IR_CONFIG        ?= signoff/cru_chip.toml
IR_COMMIT        ?= $(shell git rev-parse --short HEAD 2>/dev/null)
IR_REPO          ?= .
IR_DOC           ?= doc/ir_report.rst
IR_WORK          ?= build/ir_report
IR_PYTHON        ?= python3
IR_CASES         := tests/reports/ir_report

.PHONY: ir-report test-ir-report

# ============================================================================
# Report
# ============================================================================

# The drop maps are written beside the report as ir_CASE_NET.png.
ir-report:
	@test -n "$(RUN)" || { echo "ir-report: name the run, as in make ir-report RUN=r09"; exit 1; }
	@test -n "$(IR_COMMIT)" || { echo "ir-report: no commit, set IR_COMMIT"; exit 1; }
	$(IR_PYTHON) scripts/ir_report.py --signoff $(IR_SIGNOFF) --post $(IR_POST) --plan $(IR_PLAN) \
	    --floorplan $(IR_FLOORPLAN) --config $(IR_CONFIG) --run $(RUN) --commit $(IR_COMMIT) \
	    --repo $(IR_REPO) --out $(IR_DOC)

# ============================================================================
# Failing cases
# ============================================================================

# Each case is the good input with one fault. The good case must pass.
test-ir-report:
	@rm -rf $(IR_WORK)/tests && mkdir -p $(IR_WORK)/tests
	@for name in good cut_voltage bad_row cut_current no_em_ratio no_ir_check no_bist_log; do \
	    cp -r $(IR_CASES)/good $(IR_WORK)/tests/$$name || exit 1; \
	done
	@head -c -12 $(IR_CASES)/good/signoff/ir/VDD.voltage.csv > $(IR_WORK)/tests/cut_voltage/signoff/ir/VDD.voltage.csv
	@sed '4s/,0\.002320$$/,0.0023x0/' $(IR_CASES)/good/signoff/ir/VSS.voltage.csv \
	    > $(IR_WORK)/tests/bad_row/signoff/ir/VSS.voltage.csv
	@sed '$$d' $(IR_CASES)/good/signoff/ir/VDD.current.csv > $(IR_WORK)/tests/cut_current/signoff/ir/VDD.current.csv
	@grep -v '^em: worst ratio' $(IR_CASES)/good/post_route/em_dc_bist.log \
	    > $(IR_WORK)/tests/no_em_ratio/post_route/em_dc_bist.log
	@sed 's/"ir": {/"ir_removed": {/' $(IR_CASES)/good/signoff/report.json \
	    > $(IR_WORK)/tests/no_ir_check/signoff/report.json
	@rm $(IR_WORK)/tests/no_bist_log/post_route/ir_bist.log
	@passed=0; failed=0; \
	report() { \
	    $(IR_PYTHON) scripts/ir_report.py --signoff $(IR_WORK)/tests/$$1/signoff --post $(IR_WORK)/tests/$$1/post_route \
	        --plan $(IR_WORK)/tests/$$1/plan.json --floorplan $(IR_CASES)/floorplan.toml \
	        --config $(IR_WORK)/tests/$$1/cru_chip.toml --run test --commit none \
	        --out $(IR_WORK)/tests/$$1/ir_report.rst > $(IR_WORK)/tests/$$1.log 2>&1; \
	}; \
	expect() { \
	    if report $$1; then \
	        echo "test-ir-report: $$1 passed"; failed=$$((failed + 1)); \
	    elif grep -qE "$$2" $(IR_WORK)/tests/$$1.log; then \
	        grep '^FAIL' $(IR_WORK)/tests/$$1.log; passed=$$((passed + 1)); \
	    else \
	        echo "test-ir-report: $$1 failed without '$$2'"; tail -3 $(IR_WORK)/tests/$$1.log; failed=$$((failed + 1)); \
	    fi; \
	}; \
	expect cut_voltage "^FAIL .*VDD\.voltage\.csv:9: cut short"; \
	expect bad_row "^FAIL .*VSS\.voltage\.csv:4: cannot parse"; \
	expect cut_current "^FAIL .*em_dc\.log: 6 segments of VDD, but .* has 5"; \
	expect no_em_ratio "^FAIL .*em_dc_bist\.log: no 'em: worst ratio' line"; \
	expect no_ir_check "^FAIL .*report\.json: no ir check"; \
	expect no_bist_log "^FAIL .*ir_bist\.log: missing"; \
	if report good && test -s $(IR_WORK)/tests/good/ir_report.rst \
	        && test -s $(IR_WORK)/tests/good/ir_workload_vss.png && test -s $(IR_WORK)/tests/good/ir_bist_vdd.png; then \
	    echo "test-ir-report: good case passes"; passed=$$((passed + 1)); \
	else \
	    echo "test-ir-report: good case failed"; tail -3 $(IR_WORK)/tests/good.log; failed=$$((failed + 1)); \
	fi; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0
