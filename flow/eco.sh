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

# A round is clean when setup and hold are met with no slew, capacitance,
# fanout or clock slew miss.
clean() {
    local figures=$1
    awk '{ exit !($4 >= 0 && $6 >= 0 && $8 == 0 && $10 == 0 && $12 == 0 && $17 == 0) }' <<< "$figures"
}

input=5_eco_in
for round in $(seq 1 $MAX_ROUNDS); do
    figures=$(extract $input | tr '\n' ' ')
    echo "eco: round $round input $figures"
    if [ "$round" -gt 1 ] && clean "$figures"; then
        break
    fi

    output=5_eco_$round
    ECO_IN=$input ECO_OUT=$output "${ORFS[@]}" run RUN_SCRIPT="$PWD/flow/eco.tcl" RUN_LOG_NAME_STEM="5_4_eco_$round"
    input=$output
done

if [ "$input" = "5_eco_$MAX_ROUNDS" ]; then
    figures=$(extract $input | tr '\n' ' ')
    echo "eco: after round $MAX_ROUNDS $figures"
    clean "$figures" || echo "eco: misses remain after $MAX_ROUNDS rounds"
fi

cp "$RESULTS_DIR/$input.odb" "$RESULTS_DIR/6_1_fill.odb"
cp "$RESULTS_DIR/$input.sdc" "$RESULTS_DIR/6_1_fill.sdc"
