#!/bin/bash
# Negative test of the scan port check
set -euo pipefail
cd "$(dirname "$0")/../.."

good=${1:-build/guastalla_ec/7_stitch.odb}
work=build/constraints/scan_port_test
mkdir -p "$work"

if [ ! -f "$good" ]; then
    echo "test_check_scan_ports: no stitched database at $good"
    echo "0 passed, 1 failed"
    exit 1
fi

# Build the damaged copy
echo "test_check_scan_ports: moving a scan port on a copy of $good"
GOOD_DATABASE="$good" BAD_DATABASE="$work/bad.odb" \
    openroad -no_splash -exit -threads 1 tests/floorplan/make_bad_scan_port.tcl > "$work/make_bad.log" 2>&1
grep "^bad scan port:" "$work/make_bad.log"

# Run the check on both
echo "test_check_scan_ports: checking the good and the damaged copy"
set +e
scripts/check_floorplan.sh "$good" placed chains > "$work/good.log" 2>&1
scripts/check_floorplan.sh "$work/bad.odb" placed chains > "$work/bad.log" 2>&1
bad_status=$?
set -e

# Each item must pass on the good copy and fail on the damaged one
passed=0
failed=0
for item in "scan ports 6" "scan port order"; do
    if grep -q "^PASS  $item " "$work/good.log" && grep -q "^FAIL  $item " "$work/bad.log"; then
        echo "ok    $item: passes on the good copy, fails on the damaged one"
        grep "^FAIL  $item " "$work/bad.log"
        passed=$((passed + 1))
    else
        echo "miss  $item: not caught"
        grep "  $item " "$work/good.log" "$work/bad.log" || true
        failed=$((failed + 1))
    fi
done

# Only the moved port may fail
others=$(grep "^FAIL " "$work/bad.log" | grep -v -e "^FAIL  scan ports 6 " -e "^FAIL  scan port order " || true)
if [ -z "$others" ]; then
    echo "ok    no other item fails on the damaged copy"
    passed=$((passed + 1))
else
    echo "miss  other items fail on the damaged copy:"
    echo "$others"
    failed=$((failed + 1))
fi

if [ "$bad_status" -ne 0 ]; then
    echo "ok    exit status $bad_status on the damaged copy"
    passed=$((passed + 1))
else
    echo "miss  exit status 0 on the damaged copy"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
