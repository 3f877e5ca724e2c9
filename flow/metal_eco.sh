#!/usr/bin/env bash
# ============================================================================
# metal_eco.sh
# Metal-only ECO stage on the released routed database
# ============================================================================
#
# flow/metal_eco.sh CHANGE BASE BASE_GDS "RESULTS LOGS REPORTS OBJECTS" ORFS_COMMAND...
# BASE holds the released 6_final.odb, 6_final.def and 6_1_fill.sdc, and
# BASE_GDS is its finished GDS. The folders are those of the stage's own
# flow variant, and the flow's make command is given for that variant.

set -euo pipefail

CHANGE=$1
BASE=$2
BASE_GDS=$3
read -r RESULTS_DIR LOG_DIR REPORTS_DIR OBJECTS_DIR <<< "$4"
shift 4
ORFS=("$@")
PYTHON_EXE=${PYTHON_EXE:-python3}

fail() {
    echo "metal_eco: $*" >&2
    exit 1
}

# One of the stage's sessions through the flow's run target, with the
# variables that it reads
run_script() {
    local script=$1 stem=$2
    shift 2
    env "$@" "${ORFS[@]}" run RUN_SCRIPT="$PWD/flow/$script" RUN_LOG_NAME_STEM="$stem" > /dev/null \
        || { tail -5 "$LOG_DIR/$stem.log" >&2; fail "$script stopped, see $LOG_DIR/$stem.log"; }
}

for file in "$CHANGE" "$BASE/6_final.odb" "$BASE/6_final.def" "$BASE/6_1_fill.sdc" "$BASE_GDS"; do
    [ -f "$file" ] || fail "no $file"
done

# Each step's seconds, for the summary
started=$(date +%s)
step_started=$started
times=()
timed() {
    local now
    now=$(date +%s)
    times+=("$(printf '%-22s %5d s' "$1" $((now - step_started)))")
    step_started=$now
}

rm -rf "$RESULTS_DIR" "$LOG_DIR" "$REPORTS_DIR" "$OBJECTS_DIR"
mkdir -p "$RESULTS_DIR" "$LOG_DIR" "$REPORTS_DIR"

# ----------------------------------------------------------------------------
# Change and base
# ----------------------------------------------------------------------------

python3 scripts/eco_change.py --change "$CHANGE" --out "$RESULTS_DIR/metal_eco_moves.tsv"
cp "$BASE/6_final.odb" "$RESULTS_DIR/6_metal_eco_base.odb"
cp "$BASE/6_1_fill.sdc" "$RESULTS_DIR/6_metal_eco_base.sdc"
timed "change and base"

# ----------------------------------------------------------------------------
# Routing in the scratch session and splice
# ----------------------------------------------------------------------------

run_script metal_eco_route.tcl 6_metal_eco_route \
    METAL_ECO_DEF="$BASE/6_final.def" METAL_ECO_MOVES="$RESULTS_DIR/metal_eco_moves.tsv"
grep '^metal_eco:' "$LOG_DIR/6_metal_eco_route.log"
timed "route"

run_script metal_eco_splice.tcl 6_metal_eco_splice METAL_ECO_ODB="$RESULTS_DIR/6_metal_eco_base.odb"
grep '^metal_eco:' "$LOG_DIR/6_metal_eco_splice.log"
cp "$RESULTS_DIR/6_metal_eco_base.sdc" "$RESULTS_DIR/6_1_fill.sdc"
timed "splice"

# ----------------------------------------------------------------------------
# Extraction and timing, released and changed
# ----------------------------------------------------------------------------

# The figures of the repair rounds' own extraction and clock slew check:
# setup and hold in ns, then slew, capacitance, fanout and clock slew
# misses, and hold in the shift-mode view in ns
figures() {
    run_script eco_extract.tcl "6_metal_eco_extract_$1" ECO_DB="$1"
    run_script eco_clock_slew.tcl "6_metal_eco_clock_$1" ECO_DB="$1"
    local extract clock
    extract=$(grep '^eco_extract:' "$LOG_DIR/6_metal_eco_extract_$1.log" | tail -1)
    clock=$(grep '^eco_clock_slew: .* clock pins' "$LOG_DIR/6_metal_eco_clock_$1.log" | tail -1)
    [ -n "$extract" ] && [ -n "$clock" ] || fail "no figures for $1"
    awk '{ if (!($3 == "setup" && $13 == "shift_hold" && $15 == "eco_clock_slew:" && $18 == "pins")) exit 1
           print $4, $6, $8, $10, $12, $19, $14 }' <<< "$extract $clock" || fail "cannot read the figures of $1"
}
released=$(figures 6_metal_eco_base)
changed=$(figures 6_1_fill)
timed "extraction and timing"

# ----------------------------------------------------------------------------
# Final steps, checks and fill
# ----------------------------------------------------------------------------

"${ORFS[@]}" do-6_report do-gds > "$LOG_DIR/6_metal_eco_final.log" 2>&1 \
    || fail "the flow's final steps failed, see $LOG_DIR/6_metal_eco_final.log"
timed "final steps and GDS"

run_script metal_eco_report.tcl 6_metal_eco_report
timed "wiring and rule check"

"$PYTHON_EXE" flow/finish_gds.py --input "$RESULTS_DIR/6_final.gds" --output "$RESULTS_DIR/6_final_sealed.gds" \
    --top cru_chip --work "$RESULTS_DIR/finish" --base-fill "$BASE_GDS" --redraw "$RESULTS_DIR/metal_eco_areas.txt" \
    > "$LOG_DIR/6_metal_eco_fill.log" 2>&1 || fail "fill failed, see $LOG_DIR/6_metal_eco_fill.log"
timed "seal ring and fill"

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

{
    echo "metal_eco: change $CHANGE on $BASE"
    echo "metal_eco: $(wc -l < "$RESULTS_DIR/metal_eco_nets.txt") nets changed: $(tr '\n' ' ' < "$RESULTS_DIR/metal_eco_nets.txt")"
    grep '^metal_eco:' "$LOG_DIR/6_metal_eco_report.log"
    printf 'metal_eco: %-9s %9s %9s %6s %12s %7s %12s %15s\n' "" "setup ns" "hold ns" slew capacitance fanout "clock slew" "shift hold ns"
    printf 'metal_eco: %-9s %9s %9s %6s %12s %7s %12s %15s\n' released $released
    printf 'metal_eco: %-9s %9s %9s %6s %12s %7s %12s %15s\n' changed $changed
    if awk -v released="$released" -v changed="$changed" 'BEGIN {
            split(released, old); split(changed, new)
            exit !((new[1] < 0 && new[1] < old[1]) || (new[2] < 0 && new[2] < old[2]) ||
                   new[3] > old[3] || new[4] > old[4] || new[5] > old[5] || new[6] > old[6] ||
                   (new[7] < 0 && new[7] < old[7])) }'; then
        echo "metal_eco: the change brings new timing or electrical misses; repair them with spare cells in the change"
    fi
    grep '^finish_gds:' "$LOG_DIR/6_metal_eco_fill.log"
    printf 'metal_eco: %s\n' "${times[@]}"
    echo "metal_eco: stage $(( $(date +%s) - started )) s, $(printf '%s\n' "${ORFS[@]}" | sed -n 's/^NUM_CORES=//p') threads"
} | tee "$REPORTS_DIR/metal_eco_summary.txt"
