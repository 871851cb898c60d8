#!/bin/bash
# Negative test of the scan shift check
set -euo pipefail
cd "$(dirname "$0")/../.."

work=${1:-build/checks/scan_shift_test}
good=tests/scan_shift/three_chains.v
rm -rf "$work"
mkdir -p "$work"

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

# Copy the good netlist with one line changed, which must match exactly once
damage() {
    local name=$1 from=$2 to=$3
    local count
    count=$(grep -c -F -- "$from" "$good" || true)
    if [ "$count" -ne 1 ]; then
        echo "test_scan_shift: '$from' occurs $count times in $good"
        return 1
    fi
    python3 -c 'import sys; text = open(sys.argv[1]).read(); open(sys.argv[2], "w").write(text.replace(sys.argv[3], sys.argv[4]))' \
        "$good" "$work/$name.v" "$from" "$to"
    echo "test_scan_shift: $name: '$from' -> '$to'"
}

# Run one netlist and look for the expected verdict lines
expect() {
    local name=$1 netlist=$2 status=$3
    shift 3
    local actual=0
    scripts/scan_shift.py "$netlist" "$work/$name" --clocks clk clk cfg_clk > "$work/$name.log" 2>&1 || actual=$?
    local ok=1
    if [ "$status" -eq 0 ] && [ "$actual" -ne 0 ]; then
        ok=0
    fi
    if [ "$status" -ne 0 ] && [ "$actual" -eq 0 ]; then
        ok=0
    fi
    for pattern in "$@"; do
        grep -q -e "$pattern" "$work/$name.log" || ok=0
    done
    if [ "$ok" -eq 1 ]; then
        judge ok "$name: status $actual, $(grep -e '^FIGURE scan_chains_passing' "$work/$name.log" || echo 'no figure')"
    else
        judge miss "$name: status $actual, expected status $status and lines: $*"
        grep -e "^FAIL" -e "^PASS" -e "^scan_shift: chain" "$work/$name.log" | sed 's/^/      /'
    fi
}

damage enable_low ".SE(scan_en), .SI(q0)" ".SE(data_in[1]), .SI(q0)"
damage clock_mix "SDFHx1_ASAP7_75t_L u_flop8 (.CLK(cfg_clk)" "SDFHx1_ASAP7_75t_L u_flop8 (.CLK(clk)"
damage fork "u_scan_out1 (.A(q6)" "u_scan_out1 (.A(q5)"
damage open_chain ".SE(scan_en), .SI(q5), .QN(q6)" ".SE(scan_en), .SI(data_in[0]), .QN(q6)"
damage falling_edge "SDFHx1_ASAP7_75t_L u_flop2" "SDFLx1_ASAP7_75t_L u_flop2"

expect good "$good" 0 "^PASS  chain 0 shift: length 4" "^PASS  chain 1 shift: length 3" \
    "^PASS  chain 2 shift: length 2" "^FIGURE scan_chains_passing 3$"
expect enable_low "$work/enable_low.v" 1 "^FAIL  chain 0: SE of 1 flops is not scan_en" "^FAIL  chain 0 shift"
expect clock_mix "$work/clock_mix.v" 1 "^FAIL  chain 2: 1 flops on clk"
expect fork "$work/fork.v" 1 "^FAIL  chain 1: chain 1 forks into u_flop6, scan_out\[1\]" \
    "^FAIL  3 scan flops on no chain"
expect open_chain "$work/open_chain.v" 1 "^FAIL  chain 1: chain 1 ends after u_flop5 without reaching scan_out\[1\]"
expect falling_edge "$work/falling_edge.v" 1 "^FAIL  chain 0 shift"
expect missing "$work/missing.v" 1 "^RESULT FAIL$"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
