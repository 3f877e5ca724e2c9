#!/usr/bin/env bash
# ============================================================================
# eco.sh
# ECO stage: extract, repair and reroute until clean
# ============================================================================
#
# flow/eco.sh ORFS_COMMAND... : the flow's make command for the eco variant,
# whose results folder holds 5_eco_in.odb and 5_eco_in.sdc. Writes
# 6_1_fill.odb and 6_1_fill.sdc there for the flow's final steps.

set -euo pipefail

RESULTS_DIR=$1
shift
ORFS=("$@")
MAX_ROUNDS=3

extract() {
    ECO_DB=$1 "${ORFS[@]}" run RUN_SCRIPT="$PWD/flow/eco_extract.tcl" RUN_LOG_NAME_STEM="5_4_eco_extract_$1" \
        | grep '^eco_extract:' | tail -1
    ECO_DB=$1 "${ORFS[@]}" run RUN_SCRIPT="$PWD/flow/eco_clock_slew.tcl" RUN_LOG_NAME_STEM="5_4_eco_clock_$1" \
        | grep '^eco_clock_slew: .* clock pins' | tail -1
}

# A round is clean when setup is met, hold and hold with test_mode high
# keep HOLD_CLEAN_NS, and no slew, capacitance, fanout or clock slew miss is
# left. The fields are those of the two lines that extract prints, joined.
# Sign-off's hold at the fast corner read up to 8 ps below this extraction's
# (r12: +0.015 against +0.007 ns; r14a: +0.012 against +0.0045 ns, a stage
# that stopped on hold >= 0 after one round), so a round that leaves less
# than HOLD_CLEAN_NS is followed by another, whose hold repair aims at the
# flow's HOLD_SLACK_MARGIN of 0.05 ns.
HOLD_CLEAN_NS=0.03
readable() {
    awk '{ exit !($1 == "eco_extract:" && $3 == "setup" && $13 == "shift_hold" && $15 == "eco_clock_slew:" && $18 == "pins") }' \
        <<< "$1" || { echo "eco: cannot read the figures '$1'"; exit 1; }
}

clean() {
    local figures=$1
    awk -v hold="$HOLD_CLEAN_NS" '{ exit !($4 >= 0 && $6 >= hold && $8 == 0 && $10 == 0 && $12 == 0 && $14 >= hold && $19 == 0) }' <<< "$figures"
}

input=5_eco_in
for round in $(seq 1 $MAX_ROUNDS); do
    figures=$(extract $input | tr '\n' ' ')
    extracted=$input
    echo "eco: round $round input $figures"
    readable "$figures"
    if [ "$round" -gt 1 ] && clean "$figures"; then
        break
    fi

    output=5_eco_$round
    ECO_IN=$input ECO_OUT=$output "${ORFS[@]}" run RUN_SCRIPT="$PWD/flow/eco.tcl" RUN_LOG_NAME_STEM="5_4_eco_$round" \
        | tee "$RESULTS_DIR/$output.log"
    changed=$(sed -n 's/^eco: \([0-9]*\) cells new, resized or moved.*/\1/p' "$RESULTS_DIR/$output.log" | tail -1)
    rm -f "$RESULTS_DIR/$output.log"
    if [ -z "$changed" ]; then
        echo "eco: round $round printed no count of changed cells"
        exit 1
    fi
    input=$output
    # A round that changed nothing leaves the next one the same input.
    if [ "$changed" -eq 0 ]; then
        echo "eco: round $round changed no cell"
        break
    fi
done

# The last round's output is extracted and judged once more, unless that
# round changed nothing.
if [ "$input" != "$extracted" ] && [ "${changed:-1}" -ne 0 ]; then
    figures=$(extract $input | tr '\n' ' ')
    echo "eco: after the last round $figures"
    readable "$figures"
fi
clean "$figures" || echo "eco: misses remain after the ECO stage"

cp "$RESULTS_DIR/$input.odb" "$RESULTS_DIR/6_1_fill.odb"
cp "$RESULTS_DIR/$input.sdc" "$RESULTS_DIR/6_1_fill.sdc"
