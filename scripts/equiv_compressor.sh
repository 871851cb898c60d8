#!/bin/bash
# Equivalence of lane and update engine between two RTL versions
#
# Usage: scripts/equiv_compressor.sh GOLD GATE [WORK]
# GOLD and GATE are each a git revision or an RTL tree that holds design.json.
# Both versions are synthesized to Yosys gates, flat, and every lane index the
# top uses and the update engine at the top's lane count are proven with
# equiv_make, equiv_simple, equiv_induct and equiv_status -assert.
set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -lt 2 ]; then
    echo "usage: $0 GOLD GATE [WORK]"
    echo "RESULT FAIL"
    exit 2
fi
work=${3:-build/checks/equiv_compressor}
threads=${NUM_THREADS:-4}
rm -rf "$work"
mkdir -p "$work"

# Report to stderr too, since a failing tree lookup runs in a subshell
fail() {
    echo "equiv_compressor: $*" >&2
    echo "RESULT FAIL" >&2
    exit 1
}

# Find or export one RTL tree
tree() {
    local source=$1 name=$2
    if [ -d "$source" ]; then
        [ -f "$source/design.json" ] || fail "$source holds no design.json"
        (cd "$source" && pwd)
        return
    fi
    git rev-parse --verify -q "$source^{commit}" > /dev/null || fail "$source is neither a folder nor a revision"
    mkdir -p "$work/$name"
    git archive "$source" design.json rtl | tar -x -C "$work/$name" || fail "cannot export $source"
    (cd "$work/$name" && pwd)
}

gold=$(tree "$1" gold) || exit 1
gate=$(tree "$2" gate) || exit 1
echo "equiv_compressor: gold $1 ($gold)"
echo "equiv_compressor: gate $2 ($gate)"

# List a tree's RTL files as absolute paths
files() {
    python3 - "$1" <<'PY' || fail "cannot read the file list of $1"
import json, os, sys
root = sys.argv[1]
names = json.load(open(os.path.join(root, "design.json")))["files"]
missing = [name for name in names if not os.path.isfile(os.path.join(root, name))]
if missing:
    sys.exit("missing: " + " ".join(missing))
print(" ".join(os.path.join(root, name) for name in names))
PY
}
gold_files=$(files "$gold") || exit 1
gate_files=$(files "$gate") || exit 1

# Take the lane count from the top's defaults in the gate tree
top=$gate/rtl/guastalla_ec.sv
echo_lanes=$(sed -n 's/^ *parameter int ECHO_LANES *= *\([0-9]\+\).*/\1/p' "$top")
adjacent_lanes=$(sed -n 's/^ *parameter int ADJ_LANES *= *\([0-9]\+\).*/\1/p' "$top")
[ -n "$echo_lanes" ] && [ -n "$adjacent_lanes" ] || fail "no ECHO_LANES or ADJ_LANES default in $top"
lanes=$((echo_lanes + adjacent_lanes))
echo "equiv_compressor: $lanes lanes ($echo_lanes echo, $adjacent_lanes adjacent)"

checks=()
for ((index = 0; index < lanes; index++)); do
    checks+=("lane LANE_INDEX=$index")
done
checks+=("update_engine LANES=$lanes")

# Read the coefficient macro as a black box from its Liberty view
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
macro_lib=$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_32x46.lib
[ -f "$macro_lib" ] || fail "no Liberty view $macro_lib"

# Write the Yosys script of one check. Both sides stop before ABC, at the
# generic gates the flow's synthesis hands to technology mapping. Cut every
# register and black box into ports of the same name, so each point is a
# combinational cone. Induction over the whole module took 13 minutes for the
# update engine alone, and a register that lost its name leaves an unmatched
# port that fails the check. Split the nets by driver first, because expose
# skips a register that drives only part of its wire (the carry registers,
# whose bit 0 is constant).
equiv_script() {
    local module=$1 parameter=$2
    local read="read_slang -D SYNTHESIS --ignore-assertions --threads $threads --top $module -G $parameter"
    read="$read --blackboxed-module clock_gate"
    cat <<EOF
read_liberty -lib $macro_lib
$read $gold_files
synth -top $module -flatten -booth -noabc -run :fine
memory_map
opt
dffunmap
splitnets -driver
expose -evert-dff t:\$dff %co:+[Q]
expose -evert t:fakeram_32x46 t:clock_gate
synth -top $module -booth -noabc -run fine:
select -assert-none t:fakeram_32x46 t:clock_gate
rename $module gold
design -stash gold

read_liberty -lib $macro_lib
$read $gate_files
synth -top $module -flatten -booth -noabc -run :fine
memory_map
opt
dffunmap
splitnets -driver
expose -evert-dff t:\$dff %co:+[Q]
expose -evert t:fakeram_32x46 t:clock_gate
synth -top $module -booth -noabc -run fine:
select -assert-none t:fakeram_32x46 t:clock_gate
rename $module gate
design -stash gate

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct
tee -o $work/status.$module.$parameter.rpt equiv_status
equiv_status -assert
EOF
}

passed=0
failed=0
for check in "${checks[@]}"; do
    read -r module parameter <<< "$check"
    name=$module.$parameter
    equiv_script "$module" "$parameter" > "$work/$name.ys"
    echo "equiv_compressor: proving $module at $parameter"
    start=$SECONDS
    yosys -q -l "$work/$name.log" -s "$work/$name.ys" > /dev/null 2>&1
    status=$?
    report=$work/status.$module.$parameter.rpt
    found=$(sed -n 's/.*Found \([0-9]\+\) \$equiv cells.*/\1/p' "$report" 2>/dev/null | head -n 1)
    unproven=$(sed -n 's/.*Of those cells \([0-9]\+\) are proven and \([0-9]\+\) are unproven.*/\2/p' "$report" 2>/dev/null | head -n 1)
    if [ "$status" -eq 0 ] && [ -n "$found" ] && [ "$found" -gt 0 ] && [ "$unproven" = 0 ]; then
        echo "PASS  $module $parameter: $found equivalence points proven in $((SECONDS - start)) s"
        passed=$((passed + 1))
    else
        echo "FAIL  $module $parameter: status $status, ${found:-no} points, ${unproven:-unknown} unproven, see $work/$name.log"
        grep -m 5 "Unproven \$equiv" "$work/$name.log" | sed 's/^/      /'
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
if [ "$failed" -eq 0 ] && [ "$passed" -eq ${#checks[@]} ]; then
    echo "RESULT PASS"
    exit 0
fi
echo "RESULT FAIL"
exit 1
