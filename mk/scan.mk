# ============================================================================
# scan.mk
# Scan chain, scan shift and four-state reset checks
# ============================================================================

# The routed netlist once it exists, the placed database before
SCAN_RESULTS   ?= build/flow/results/ihp-sg13g2/cru_chip/$(or $(VARIANT),base)
SCAN_DESIGN    ?= $(firstword $(wildcard $(SCAN_RESULTS)/6_final.v) $(SCAN_RESULTS)/3_place.odb)
SCAN_WORK      ?= build/scan
SCAN_PATTERNS  ?= alternating,random
SCAN_JOBS      ?= 2
SCAN_CYCLES    ?= 400

.PHONY: scan-chains scan-shift four-state test-scan-chains test-scan-shift test-four-state scan-checks

# ============================================================================
# Checks
# ============================================================================

scan-chains:
	python3 scripts/check_scan_chains.py --design $(SCAN_DESIGN) --work $(SCAN_WORK)/chains

scan-shift:
	python3 scripts/scan_shift_sim.py --design $(SCAN_DESIGN) --work $(SCAN_WORK)/shift \
	    --patterns $(SCAN_PATTERNS) --jobs $(SCAN_JOBS)

four-state:
	python3 scripts/four_state_sim.py --design $(SCAN_DESIGN) --work $(SCAN_WORK)/four_state \
	    --cycles $(SCAN_CYCLES) --rtl

# ============================================================================
# Faulty netlists, made from the real one at run time
# ============================================================================

test-scan-chains:
	python3 tests/scan/run_cases.py --check chains --design $(SCAN_DESIGN) --work $(SCAN_WORK)/cases/chains

test-scan-shift:
	python3 tests/scan/run_cases.py --check shift --design $(SCAN_DESIGN) --work $(SCAN_WORK)/cases/shift \
	    --jobs $(SCAN_JOBS)

test-four-state:
	python3 tests/scan/run_cases.py --check four_state --design $(SCAN_DESIGN) --work $(SCAN_WORK)/cases/four_state

scan-checks: scan-chains scan-shift four-state test-scan-chains test-scan-shift test-four-state
