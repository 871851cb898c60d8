#!/bin/bash
# Negative test of the SLVT count
set -euo pipefail
cd "$(dirname "$0")/../.."

work=${1:-build/checks/slvt_test}
cases=tests/check_slvt
rm -rf "$work"
mkdir -p "$work"
printf 'not a database\n' > "$work/broken.odb"

passed=0
failed=0

# Run one case and compare its exit status and figure with the expected ones
expect() {
    local name=$1 design=$2 status=$3 figure=$4
    local actual=0
    scripts/check_slvt.py "$design" "$work/$name" > "$work/$name.log" 2>&1 || actual=$?
    local found
    found=$(sed -n 's/^FIGURE slvt_pct //p' "$work/$name.log")
    local same_status=0
    if [ "$status" -eq 0 ]; then
        [ "$actual" -eq 0 ] && same_status=1
    else
        [ "$actual" -ne 0 ] && same_status=1
    fi
    if [ "$same_status" -eq 1 ] && [ "$found" = "$figure" ]; then
        echo "ok    $name: status $actual, slvt_pct ${found:-none}"
        passed=$((passed + 1))
    else
        echo "miss  $name: status $actual, slvt_pct ${found:-none}, expected status $status and ${figure:-no figure}"
        sed 's/^/      /' "$work/$name.log"
        failed=$((failed + 1))
    fi
}

expect quarter "$cases/quarter_slvt.v" 0 25.00
expect heavy "$cases/heavy_slvt.v" 1 50.00
expect foreign "$cases/foreign_cell.v" 1 ""
expect missing "$cases/missing.v" 1 ""
expect broken "$work/broken.odb" 1 ""

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
