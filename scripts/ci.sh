#!/bin/bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

build=build/guastalla_ec
logs=build/ci
mkdir -p "$logs"
passed=0
failed=0
failures=()

# Run one step and count it
step() {
    local name=$1
    shift
    echo "ci: $name"
    local start=$SECONDS
    if "$@" > "$logs/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of $logs/$name.log:"
        tail -n 25 "$logs/$name.log"
    fi
}

# Check the model and its vectors
step model_checks python3 model/test_model.py
step vectors_current python3 model/cases.py --check

# Run the testbench and the mutants under sign-off
step function signoff run signoff/guastalla_ec.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_function

# Patch the sources for release 1.1 and run its bench under sign-off
step eco_sources make eco-sources
step eco_cases_match python3 eco/output_saturation/compare_cases.py
step eco_function signoff run signoff/output_saturation.toml --only lock,design,bench -j 8 --out build/signoff/ci_eco_function

# Run the flow through global placement, then repair and scan stitching
step flow make place NUM_THREADS=8
step stitch make stitch NUM_THREADS=8

# Judge the constraints and taps on the placed database
step early signoff run signoff/guastalla_ec.toml --early "$build/5_place.odb" -j 8 --out build/signoff/ci_early

# Hold the floorplan and placement to their targets
step floorplan_check scripts/check_floorplan.sh "$build/2_floorplan.odb" floorplan
step placed_check scripts/check_floorplan.sh "$build/5_place.odb" placed
step floorplan_check_negative tests/floorplan/test_check_floorplan.sh "$build/2_floorplan.odb"
step chains_check scripts/check_floorplan.sh "$build/7_stitch.odb" placed chains
step scan_ports_negative tests/floorplan/test_check_scan_ports.sh "$build/7_stitch.odb"

# Keep-outs beside the clock wires for the ECO route, on a small DEF and on one without a clock
step clock_keepouts tests/clock_keepouts/test_clock_keepouts.sh

# See the build comparison fail on a changed stage
step compare_builds_negative tests/compare_builds/test_compare_builds.sh

if [ ${#failures[@]} -gt 0 ]; then
    echo "ci: failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
