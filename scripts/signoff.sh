#!/usr/bin/env bash
# ============================================================================
# signoff.sh
# Full rebuild to GDS, sign-off run and project checks
# ============================================================================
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

# The sign-off command's verdict is its last line; OPEN exits 0 too.
# SIGNOFF_ARGS=--record renews runs/signoff.csv.
step command     signoff run signoff/cru_chip.toml ${SIGNOFF_ARGS:-}
grep -E "^SIGNOFF " build/signoff_steps/command.log || echo "signoff: no verdict line"

# Project checks on the routed design, each with its failing case
step post-route  make --no-print-directory -k post-route
step scan        make --no-print-directory -k scan-chains scan-shift four-state
step cases       make --no-print-directory -k test-post-route test-scan-chains test-scan-shift \
                     test-four-state test-finish

summary
