#!/bin/bash
# Negative test of the floorplan check
set -euo pipefail
cd "$(dirname "$0")/../.."

good=${1:-build/guastalla_ec/2_floorplan.odb}
work=build/constraints/floorplan_test
mkdir -p "$work"

if [ ! -f "$good" ]; then
    echo "test_check_floorplan: no database at $good"
    echo "0 passed, 1 failed"
    exit 1
fi

# Build the damaged copy
echo "test_check_floorplan: damaging a copy of $good"
GOOD_DATABASE="$good" BAD_DATABASE="$work/bad.odb" \
    openroad -no_splash -exit -threads 1 tests/floorplan/make_bad_floorplan.tcl > "$work/make_bad.log" 2>&1
grep "^bad floorplan:" "$work/make_bad.log"

# Run the check on both
set +e
scripts/check_floorplan.sh "$good" floorplan > "$work/good.log" 2>&1
scripts/check_floorplan.sh "$work/bad.odb" floorplan > "$work/bad.log" 2>&1
bad_status=$?
set -e

# Each damaged item must pass on the good copy and fail on the bad one
passed=0
failed=0
for item in "macro orientation" "pins clk" "pins on tracks"; do
    if grep -q "^PASS  $item " "$work/good.log" && grep -q "^FAIL  $item " "$work/bad.log"; then
        echo "ok    $item: passes on the good copy, fails on the damaged one"
        passed=$((passed + 1))
    else
        echo "miss  $item: not caught"
        grep "  $item " "$work/good.log" "$work/bad.log" || true
        failed=$((failed + 1))
    fi
done
if [ "$bad_status" -ne 0 ]; then
    echo "ok    exit status $bad_status on the damaged copy"
    passed=$((passed + 1))
else
    echo "miss  exit status 0 on the damaged copy"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
