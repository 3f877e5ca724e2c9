#!/usr/bin/env bash
# ============================================================================
# signoff.sh
# Full rebuild to GDS, sign-off run and project checks
# ============================================================================
# The scan checks and the failing cases that need no sign-off output run
# beside the sign-off command, whose drc with the extra rules is the longest
# step; the post-route checks read sign-off's parasitics and currents, so they
# follow it.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/signoff_steps

STEP_TAG=signoff
STEP_LOGS=build/signoff_steps
source scripts/steps.sh

# Layout: the flow to the routed base run, the ECO stage, seal ring and fill
step flow        make --no-print-directory eco
step gds         make --no-print-directory finish-gds

# Hand-off views, which sign-off's rebuilt check compares with views/
step views       make --no-print-directory views

# Beside the command: scan checks on the routed netlist and their cases.
# Their pass/fail counts come back through a status file per step.
beside() {
    local name=$1
    shift
    ( passed=0; failed=0; failures=()
      step "$name" "$@"
      echo "$failed" > "$STEP_LOGS/$name.failed" ) &
}
rm -f "$STEP_LOGS"/*.failed
beside scan          make --no-print-directory -k scan-chains scan-shift four-state
beside scan-cases    make --no-print-directory -k test-scan-chains test-scan-shift test-four-state test-finish

# The sign-off command's verdict is its last line; OPEN exits 0 too.
# SIGNOFF_ARGS=--record renews runs/signoff.csv.
step command     signoff run signoff/cru_chip.toml ${SIGNOFF_ARGS:-}
grep -E "^SIGNOFF " build/signoff_steps/command.log || echo "signoff: no verdict line"

wait
for name in scan scan-cases; do
    if [ "$(cat "$STEP_LOGS/$name.failed" 2>/dev/null)" = 0 ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("$name")
    fi
done

# Project checks on the routed design, each with its failing case
step post-route  make --no-print-directory -k post-route
step cases       make --no-print-directory -k test-post-route

summary
