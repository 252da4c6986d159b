#!/usr/bin/env bash
# Runs every landing check and ends with the count of passed and failed steps.
set -u
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
rm -f "$out"/*.result

# One step: its log goes to build/ci/NAME.log and its verdict to NAME.result.
step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" >"$out/$name.log" 2>&1; then
        echo "PASS $name ($((SECONDS - start)) s)" | tee "$out/$name.result"
    else
        echo "FAIL $name ($((SECONDS - start)) s)" | tee "$out/$name.result"
    fi
}

# FUNCTION
# The bench, its mutants and the simulations need only the sources.
function_checks() {
    step lock signoff lock
    step model make --no-print-directory model
    step reset_x make --no-print-directory check-reset-x check-reset-x-bad
    step delay_line make --no-print-directory check-delay-line check-delay-line-bad
    step commit_wait make --no-print-directory check-commit-wait check-commit-wait-bad
    step target_function signoff run signoff/teg_target.toml --only lock,design,bench,mutants,coverage \
        --out $out/target_function -j 4
    step chip_function signoff run signoff/teg_chip.toml --only lock,design,bench,mutants,coverage \
        --out $out/chip_function -j 4
}

# FLOW
# The partition through global placement, its views for the top, and the early
# sign-off of both levels.
flow_checks() {
    step target_place make --no-print-directory ci-target-place
    step target_scan make --no-print-directory check-scan-target check-scan-bad
    step target_early signoff run signoff/teg_target.toml --early build/teg_target/teg_target.place.odb \
        --out $out/target_early
    step target_views make --no-print-directory ci-target-views
    step chip_synth make --no-print-directory chip-synth
    step chip_early signoff run signoff/teg_chip.toml --early build/teg_chip/teg_chip.synth.v \
        --out $out/chip_early
    step floorplan make --no-print-directory check-floorplan check-floorplan-bad
}

function_checks &
flow_checks &
wait

passed=$(cat "$out"/*.result | grep -c '^PASS')
failed=$(cat "$out"/*.result | grep -c '^FAIL')

for result in "$out"/*.result; do
    if grep -q '^FAIL' "$result"; then
        name=$(basename "$result" .result)
        echo
        echo "last lines of $out/$name.log:"
        tail -n 30 "$out/$name.log" | sed 's/^/    /'
    fi
done

echo
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
