#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Integration checks with one pass/fail summary
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

STEP_TAG=ci
STEP_LOGS=build/ci
source scripts/steps.sh

# Case generation runs beside the flow, since neither waits for the other
python3 model/make_cases.py --check > build/ci/cases.log 2>&1 &
cases_pid=$!

step bench     make --no-print-directory bench
step flow      make --no-print-directory ci-flow
step early     make --no-print-directory early
step triage    make --no-print-directory test-timing-triage test-gating-slack
step eco-check make --no-print-directory test-metal-eco-pieces

start=$SECONDS
if wait "$cases_pid"; then
    passed=$((passed + 1))
    echo "ci: PASS cases"
else
    failed=$((failed + 1))
    failures+=("cases")
    echo "ci: FAIL cases"
    tail -30 build/ci/cases.log
fi

summary
