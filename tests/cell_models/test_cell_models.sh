#!/bin/bash
# Cell models against the kit's Verilog, and a damaged copy
set -euo pipefail
cd "$(dirname "$0")/../.."

work=${1:-build/checks/cell_models_test}
rm -rf "$work"
mkdir -p "$work"

# Write the RVT models, which the kit's Verilog also covers
python3 scripts/cell_models.py "$work/rvt.v" --vt R | tail -1

# Swap the scan input of SDFHx1 for its data input in a copy
python3 - "$work/rvt.v" "$work/damaged.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
pattern = r"(module SDFHx1_ASAP7_75t_R .*?asap7_model_dff[^;]*?)\(SE & ~SI\)"
damaged, count = re.subn(pattern, r"\1(SE & ~D)", text, count=1, flags=re.DOTALL)
if count != 1:
    sys.exit("test_cell_models: no SDFHx1_ASAP7_75t_R next state to damage")
open(sys.argv[2], "w").write(damaged)
print("test_cell_models: SDFHx1_ASAP7_75t_R shifts D instead of SI in the damaged copy")
PY

passed=0
failed=0
set +e
python3 tests/cell_models/compare_models.py "$work/rvt.v" "$work/good" > "$work/good.log" 2>&1
good_status=$?
python3 tests/cell_models/compare_models.py "$work/damaged.v" "$work/bad" > "$work/bad.log" 2>&1
bad_status=$?
set -e
sed 's/^/      good: /' "$work/good.log"
sed 's/^/      bad: /' "$work/bad.log"

if [ "$good_status" -eq 0 ] && grep -q "^compare_models: \([0-9]*\) of \1 cells agree" "$work/good.log"; then
    echo "ok    every generated RVT model agrees with the kit's"
    passed=$((passed + 1))
else
    echo "miss  the generated models differ from the kit's (status $good_status)"
    failed=$((failed + 1))
fi
if [ "$bad_status" -ne 0 ] && grep -q "^compare_models: differs SDFHx1_ASAP7_75t_R " "$work/bad.log"; then
    echo "ok    the damaged SDFHx1 model is caught"
    passed=$((passed + 1))
else
    echo "miss  the damaged SDFHx1 model is not caught (status $bad_status)"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
