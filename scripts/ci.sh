#!/bin/bash
set -u
cd "$(dirname "$0")/.."

OUT=build/ci
mkdir -p "$OUT"
passed=0
failed=0
open=0
failures=()

# A check of our own whose miss stands in signoff/pending under its own name
# is open, not failed, as long as it ran to its own verdict lines (those of
# its bad input aside).
listed() {
    awk -v key="$1" '$1 == key { found = 1 } END { exit !found }' signoff/pending
}

step() {
    local name=$1
    shift
    local log="$OUT/$name.log"
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    elif listed "$name" && grep -v '^bad_input' "$log" | grep -q ': FAIL, '; then
        open=$((open + 1))
        echo "OPEN $name ($((SECONDS - start)) s), listed in signoff/pending:"
        grep -v '^bad_input' "$log" | grep ': FAIL, ' | sed 's/^/    /'
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
        tail -15 "$log" | sed 's/^/    /'
    fi
}

# A step that must fail, for a check of our own fed a bad input.
must_fail() {
    ! "$@"
}

signoff_step() {
    local name=$1
    shift
    step "$name" signoff run "$@" --out "$OUT/$name"
    grep -E '^(PASS|FAIL|N/A|OPEN) ' "$OUT/$name.log" | sed 's/^/    /' || true
}

lane_chain() {
    awk '$1 == "chain" && $3 > longest { longest = $3 } END { print longest + 0 }' \
        build/skew_lane/scan_chains.txt
}

# MODEL
step model python3 model/check_model.py
step model-bad-input must_fail python3 model/check_model.py --break split

# FUNCTION
signoff_step function-lane signoff/skew_lane.toml --only lock,design,bench,coverage,mutants -j 4
signoff_step function-top signoff/skew_tracker.toml --only lock,design,bench,coverage,mutants -j 4

# FLOW AT FULL SIZE
step flow make --no-print-directory ci-flow

# EARLY SIGN-OFF ON THE PLACED LEVELS
signoff_step early-lane signoff/skew_lane.toml --early build/skew_lane/place.def
signoff_step early-top signoff/skew_tracker.toml --early build/skew_tracker/place.def

# FLOORPLAN AND SCAN TARGETS
step floorplan-lane python3 scripts/check_floorplan.py skew_lane build/skew_lane/place.def \
    flow/skew_lane/config.mk --scan
step floorplan-top python3 scripts/check_floorplan.py skew_tracker build/skew_tracker/place.def \
    flow/skew_tracker/config.mk --scan --lef build/skew_lane/skew_lane.lef --lane-chain "$(lane_chain)"
sed -e 's/export CORE_UTILIZATION = 68/export CORE_UTILIZATION = 75/' flow/skew_lane/config.mk \
    > "$OUT/bad_lane_config.mk"
step floorplan-bad-input must_fail python3 scripts/check_floorplan.py skew_lane \
    build/skew_lane/place.def "$OUT/bad_lane_config.mk" --scan

# OWN CHECKS ON THE RTL AND THE ROUTED NETLISTS
step four-state make --no-print-directory four-state
step scan-shift make --no-print-directory scan-shift
step slvt-share make --no-print-directory slvt-share

# EQUIVALENCE OF THE LAST NETLISTS
step equivalence-lane make --no-print-directory equivalence-lane
step equivalence-top make --no-print-directory equivalence-top

# OWN CHECKS ON THE ROUTED LEVELS
# Each target runs its bad input first, which must fail.
step clock-report make --no-print-directory clock-report
step flat-timing make --no-print-directory flat-timing
step placement-legal make --no-print-directory placement-legal
step loop-latency make --no-print-directory loop-latency
step feed-points make --no-print-directory feed-points

echo
if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $open open, $failed failed"
[ "$failed" -eq 0 ]
