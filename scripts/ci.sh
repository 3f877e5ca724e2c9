#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Integration checks with one pass/fail summary
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "ci: start $name"
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: FAIL $name ($((SECONDS - start)) s)"
        tail -30 "build/ci/$name.log"
    fi
}

# Case generation runs beside the flow, since neither waits for the other
python3 model/make_cases.py --check > build/ci/cases.log 2>&1 &
cases_pid=$!

step bench     make --no-print-directory bench
step flow      make --no-print-directory ci-flow
step early     make --no-print-directory early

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

for name in "${failures[@]}"; do
    echo "ci: failed step $name (log build/ci/$name.log)"
done
echo "ci: $passed passed, $failed failed"
test "$failed" -eq 0
