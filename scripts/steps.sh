# ============================================================================
# steps.sh
# Named steps with logs and one pass/fail count
# ============================================================================
# Sourced by ci.sh and signoff.sh, with STEP_LOGS set to the log folder.

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "$STEP_TAG: start $name"
    if "$@" > "$STEP_LOGS/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "$STEP_TAG: PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "$STEP_TAG: FAIL $name ($((SECONDS - start)) s)"
        tail -30 "$STEP_LOGS/$name.log"
    fi
}

summary() {
    for name in "${failures[@]}"; do
        echo "$STEP_TAG: failed step $name (log $STEP_LOGS/$name.log)"
    done
    echo "$STEP_TAG: $passed passed, $failed failed"
    test "$failed" -eq 0
}
