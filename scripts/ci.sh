#!/bin/bash
set -u
cd "$(dirname "$0")/.."

OUT=build/ci
mkdir -p "$OUT"
rm -f "$OUT"/*.result "$OUT"/*.partial

# A check of our own whose miss stands in signoff/pending under its own name
# is open, not failed, as long as it ran to its own verdict lines (those of
# its bad input aside).
listed() {
    awk -v key="$1" '$1 == key { found = 1 } END { exit !found }' signoff/pending
}

# Steps run in groups side by side, so each one writes its lines to
# build/ci/NAME.result and the summary prints them in a fixed order.
step() {
    local name=$1
    shift
    local log="$OUT/$name.log"
    local start=$SECONDS
    {
        if "$@" > "$log" 2>&1; then
            echo "PASS $name ($((SECONDS - start)) s)"
        elif listed "$name" && grep -v '^bad_input' "$log" | grep -q ': FAIL, '; then
            echo "OPEN $name ($((SECONDS - start)) s), listed in signoff/pending:"
            grep -v '^bad_input' "$log" | grep ': FAIL, ' | sed 's/^/    /'
        else
            echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
            tail -15 "$log" | sed 's/^/    /'
        fi
        if [ "$1" = signoff ]; then
            grep -E '^(PASS|FAIL|N/A|OPEN) ' "$log" | sed 's/^/    /'
        fi
    } > "$OUT/$name.partial"
    mv "$OUT/$name.partial" "$OUT/$name.result"
}

# A step that must fail, for a check of our own fed a bad input.
must_fail() {
    ! "$@"
}

signoff_step() {
    local name=$1
    shift
    step "$name" signoff run "$@" --out "$OUT/$name"
}

# A step of another group that this one needs, finished whatever its verdict.
await() {
    while [ ! -f "$OUT/$1.result" ]; do
        sleep 5
    done
}

lane_chain() {
    awk '$1 == "chain" && $3 > longest { longest = $3 } END { print longest + 0 }' \
        build/skew_lane/scan_chains.txt
}

# GROUPS
# Three groups share the machine's 15 cores and 47 GB: the top's function run
# (4), the flow with the checks on its results (4), and the short steps with
# the lane's function run and the early runs (3). The flow and those checks
# take four threads, as in make -j3 signoff. The top's mutants take about 24
# minutes and set the wall time. A fourth group beside these ran the mutant
# equivalence screen out of memory.
# Two make runs at once could both rewrite a layout stage's content stamp,
# and one would then rebuild that stage. Every make step that reads a layout
# database therefore runs in the flow's group, one after another.
function_top() {
    signoff_step function-top signoff/skew_tracker.toml --only lock,design,bench,coverage,mutants -j 4
}

flow_and_checks() {
    local make=(make --no-print-directory NUM_CORES=4)

    # FLOW AT FULL SIZE
    step flow "${make[@]}" ci-flow

    # EQUIVALENCE OF THE LAST NETLISTS
    step equivalence-lane "${make[@]}" equivalence-lane
    step equivalence-top "${make[@]}" equivalence-top

    # OWN CHECKS ON THE ROUTED LEVELS
    # Each target runs its bad input first, which must fail.
    step clock-report "${make[@]}" clock-report
    step flat-timing "${make[@]}" flat-timing
    step placement-legal "${make[@]}" placement-legal
    step loop-latency "${make[@]}" loop-latency
    step feed-points "${make[@]}" feed-points
    step scan-shift "${make[@]}" scan-shift
    step slvt-share "${make[@]}" slvt-share
}

short_steps() {
    # MODEL
    step model python3 model/check_model.py
    step model-bad-input must_fail python3 model/check_model.py --break split

    # RTL
    step four-state make --no-print-directory four-state
    step lane-spectrum make --no-print-directory lane-spectrum
    signoff_step function-lane signoff/skew_lane.toml --only lock,design,bench,coverage,mutants -j 3

    # FLOORPLAN AND SCAN TARGETS
    await flow
    step floorplan-lane python3 scripts/check_floorplan.py skew_lane build/skew_lane/place.def \
        flow/skew_lane/config.mk --scan
    step floorplan-top python3 scripts/check_floorplan.py skew_tracker build/skew_tracker/place.def \
        flow/skew_tracker/config.mk --scan --lef build/skew_lane/skew_lane.lef --lane-chain "$(lane_chain)"
    sed -e 's/export CORE_UTILIZATION = 68/export CORE_UTILIZATION = 75/' flow/skew_lane/config.mk \
        > "$OUT/bad_lane_config.mk"
    step floorplan-bad-input must_fail python3 scripts/check_floorplan.py skew_lane \
        build/skew_lane/place.def "$OUT/bad_lane_config.mk" --scan

    # EARLY SIGN-OFF ON THE PLACED LEVELS
    signoff_step early-lane signoff/skew_lane.toml --early build/skew_lane/place.def -j 3
    signoff_step early-top signoff/skew_tracker.toml --early build/skew_tracker/place.def -j 3
}

# A cancelled run takes its groups down with it.
trap 'trap - TERM; kill 0' INT TERM

function_top &
flow_and_checks &
short_steps &

# SUMMARY
order=(model model-bad-input function-lane function-top flow early-lane early-top
    floorplan-lane floorplan-top floorplan-bad-input four-state lane-spectrum scan-shift slvt-share
    equivalence-lane equivalence-top clock-report flat-timing placement-legal loop-latency
    feed-points)

passed=0
failed=0
open=0
failures=()
for name in "${order[@]}"; do
    while [ ! -f "$OUT/$name.result" ] && [ -n "$(jobs -pr)" ]; do
        sleep 5
    done
    if [ -f "$OUT/$name.result" ]; then
        cat "$OUT/$name.result"
        verdict=$(head -n 1 "$OUT/$name.result" | cut -d ' ' -f 1)
    else
        echo "FAIL $name, did not run"
        verdict=FAIL
    fi
    case $verdict in
        PASS) passed=$((passed + 1)) ;;
        OPEN) open=$((open + 1)) ;;
        *)
            failed=$((failed + 1))
            failures+=("$name")
            ;;
    esac
done
wait

echo
if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $open open, $failed failed"
[ "$failed" -eq 0 ]
