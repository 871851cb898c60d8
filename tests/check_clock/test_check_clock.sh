#!/bin/bash
# Negative test of the clock check
set -euo pipefail
cd "$(dirname "$0")/../.."

work=build/checks/clock_test
tree=${1:-build/checks/tree/4_cts.odb}
placed=build/guastalla_ec/5_place.odb
mkdir -p "$work"

# Build a scratch tree on a copy of the placed database when none is given
if [ ! -f "$tree" ]; then
    if [ ! -f "$placed" ]; then
        echo "test_check_clock: no tree at $tree and no placed database at $placed"
        echo "0 passed, 1 failed"
        exit 1
    fi
    echo "test_check_clock: building a scratch tree from $placed"
    mkdir -p "$(dirname "$tree")"
    cp "$placed" "$work/5_place.odb"
    FLOW_DIR=$PWD/flow FLOW_BLOCK_DIR=$PWD/flow/guastalla_ec FLOW_OUT=$PWD/$work NUM_THREADS=4 \
        TREE_INPUT="$work/5_place.odb" TREE_OUTPUT="$tree" \
        openroad -no_splash -exit -threads 4 tests/check_clock/build_tree.tcl > "$work/build_tree.log" 2>&1
fi

# Delay two register clocks in a copy
echo "test_check_clock: damaging a copy of $tree"
GOOD_DATABASE="$tree" BAD_DATABASE="$work/bad.odb" \
    openroad -no_splash -exit -threads 1 tests/check_clock/make_bad_tree.tcl > "$work/make_bad.log" 2>&1
grep "^bad tree:" "$work/make_bad.log"

# Run the check at SS on both and on a missing database
set +e
scripts/check_clock.py "$tree" "$work/good" --corners ss > "$work/good.log" 2>&1
scripts/check_clock.py "$work/bad.odb" "$work/bad" --corners ss > "$work/bad.log" 2>&1
bad_status=$?
scripts/check_clock.py "$work/missing.odb" "$work/missing" --corners ss > "$work/missing.log" 2>&1
missing_status=$?
set -e

# Each damaged item must pass on the scratch tree and fail on the damaged copy
passed=0
failed=0
for item in "clk port registers" "cfg_clk skew"; do
    if grep -q "^PASS  ss  $item " "$work/good.log" && grep -q "^FAIL  ss  $item " "$work/bad.log"; then
        echo "ok    $item: passes on the scratch tree, fails on the damaged one"
        grep "^FAIL  ss  $item " "$work/bad.log" | sed 's/^/      /'
        passed=$((passed + 1))
    else
        echo "miss  $item: not caught"
        grep "  $item " "$work/good.log" "$work/bad.log" || true
        failed=$((failed + 1))
    fi
done
if [ "$bad_status" -ne 0 ]; then
    echo "ok    exit status $bad_status on the damaged tree"
    passed=$((passed + 1))
else
    echo "miss  exit status 0 on the damaged tree"
    failed=$((failed + 1))
fi
if [ "$missing_status" -ne 0 ] && grep -q "^RESULT FAIL$" "$work/missing.log"; then
    echo "ok    a missing database fails with status $missing_status"
    passed=$((passed + 1))
else
    echo "miss  a missing database does not fail"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
