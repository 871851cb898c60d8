#!/bin/bash
# Negative test of the compressor equivalence check
set -uo pipefail
cd "$(dirname "$0")/../.."

work=${1:-build/checks/equiv_compressor_test}
rm -rf "$work"
mkdir -p "$work/damaged/rtl"

# Copy the RTL and flip one term of the majority in the compressor
echo "test_equiv_compressor: copying the RTL into $work/damaged"
cp design.json "$work/damaged/"
mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
cp "${files[@]}" "$work/damaged/rtl/"
damaged=$work/damaged/rtl/carry_save_compressor.sv
if [ "$(grep -c '(first & third)' "$damaged")" -ne 1 ]; then
    echo "test_equiv_compressor: expected one (first & third) term in $damaged"
    echo "0 passed, 1 failed"
    exit 1
fi
sed -i 's/(first & third)/(first \& ~third)/' "$damaged"
echo "test_equiv_compressor: $damaged now forms (first & ~third)"

passed=0
failed=0
judge() {
    if [ "$1" = ok ]; then
        echo "ok    $2"
        passed=$((passed + 1))
    else
        echo "miss  $2"
        failed=$((failed + 1))
    fi
}

# Run against the damaged copy and a revision that does not exist
scripts/equiv_compressor.sh . "$work/damaged" "$work/bad" > "$work/bad.log" 2>&1
bad_status=$?
scripts/equiv_compressor.sh . no-such-revision "$work/missing" > "$work/missing.log" 2>&1
missing_status=$?
grep -e "^PASS" -e "^FAIL" -e "^RESULT" "$work/bad.log" | sed 's/^/      bad: /'

if [ "$bad_status" -ne 0 ] && grep -q "^RESULT FAIL$" "$work/bad.log" \
    && grep -q "^FAIL  lane .* [1-9][0-9]* unproven" "$work/bad.log" \
    && grep -q "^FAIL  update_engine .* [1-9][0-9]* unproven" "$work/bad.log"; then
    judge ok "the damaged compressor leaves unproven points in the lanes and the update engine"
else
    judge miss "the damaged compressor was not caught (status $bad_status, see $work/bad.log)"
fi
if [ "$missing_status" -ne 0 ] && grep -q "^RESULT FAIL$" "$work/missing.log"; then
    judge ok "a missing revision fails"
else
    judge miss "a missing revision did not fail (status $missing_status, see $work/missing.log)"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
