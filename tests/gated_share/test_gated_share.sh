#!/bin/bash
# Negative test of the gated flop share
set -euo pipefail
cd "$(dirname "$0")/../.."

database=${1:-build/guastalla_ec/12_final.odb}
work=${2:-build/checks/gated_share_test}
rm -rf "$work"
mkdir -p "$work"
printf 'not a database\n' > "$work/broken.odb"

passed=0
failed=0

# Run the count on one database and compare status and message with the expected ones
expect() {
    local name=$1 design=$2 status=$3 pattern=$4
    local actual=0
    GATED_DATABASE="$design" openroad -no_splash -no_init -threads 1 -exit scripts/gated_share.tcl \
        > "$work/$name.log" 2>&1 || actual=$?
    if [ "$actual" -eq "$status" ] && grep -q "$pattern" "$work/$name.log"; then
        echo "ok    $name: status $actual"
        grep "$pattern" "$work/$name.log" | head -1 | sed 's/^/      /'
        passed=$((passed + 1))
    else
        echo "miss  $name: status $actual, expected $status and a line with '$pattern'"
        tail -5 "$work/$name.log" | sed 's/^/      /'
        failed=$((failed + 1))
    fi
}

expect missing "$work/missing.odb" 1 "no database at"
expect broken "$work/broken.odb" 1 "RESULT FAIL"

# Check the real database and a copy with a logic pin on a gated clock
if [ -f "$database" ]; then
    expect good "$database" 0 "^FIGURE gated_flop_pct"
    echo "test_gated_share: damaging a copy of $database"
    GOOD_DATABASE="$database" BAD_DATABASE="$work/bad.odb" \
        openroad -no_splash -no_init -threads 1 -exit tests/gated_share/make_bad.tcl > "$work/make_bad.log" 2>&1
    grep "^bad database:" "$work/make_bad.log"
    expect bad "$work/bad.odb" 1 "cannot classify"
else
    echo "miss  good and bad: no database at $database"
    failed=$((failed + 2))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
