#!/bin/bash
# Planted faults for the macro pin checks
#
# Usage: tb/planted_faults.sh [SCRATCH_FOLDER]
# Copies the sources into the scratch folder, plants each fault by hand in the copy, builds the bench with
# Verilator and expects the named run to fail on the named check. The repository itself is not changed.

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
scratch=${1:-$(mktemp -d)}
period=$(python3 -c "import json; print(json.load(open('$root/design.json'))['clocks'][0]['period_ns'])")
failed=0

# Build one copy of the sources with a fault planted by a Perl substitution
build_copy() {
  local name=$1 file=$2 substitution=$3
  local copy=$scratch/$name
  rm -rf "$copy"
  mkdir -p "$copy/tests"
  cp -r "$root/rtl" "$root/tb" "$root/design.json" "$copy/"
  cp -r "$root/tests/cases" "$copy/tests/"
  if [ -n "$file" ]; then
    perl -0pi -e "$substitution" "$copy/$file"
    if cmp -s "$root/$file" "$copy/$file"; then
      echo "planted_faults: $name: the substitution did not change $file"
      return 1
    fi
  fi
  local files models
  files=$(python3 -c "import json; print(' '.join('$copy/' + f for f in json.load(open('$copy/design.json'))['files']))")
  models=$(python3 -c "import json; print(' '.join('$copy/tb/models/' + m + '.sv' for m in json.load(open('$copy/design.json'))['macros']))")
  echo "planted_faults: $name: building"
  verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir "$copy/obj" --cc --main --exe --prefix Vbench \
    --top-module guastalla_ec_tb -o bench --build -j 4 -I"$copy/tb" -I"$copy/rtl" \
    $models $files "$copy/tb/guastalla_ec_tb.sv" > "$copy/build.log" 2>&1
}

# Run one test of a copy and compare its verdict with the one expected
run_copy() {
  local name=$1 test=$2 expected=$3
  local copy=$scratch/$name
  local log=$copy/run_$test.log
  (cd "$copy" && ./obj/bench +verilator+seed+1 "+test=$test" "+period_ns=$period") > "$log" 2>&1
  if [ -z "$expected" ]; then
    if grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
      echo "planted_faults: $name: $test passes"
      return
    fi
  elif grep -q "BENCH FAIL.*$expected" "$log"; then
    echo "planted_faults: $name: $test fails as expected"
    grep -m 1 "BENCH FAIL.*$expected" "$log"
    return
  fi
  echo "planted_faults: $name: $test gave an unexpected verdict, see $log"
  grep -m 3 "BENCH" "$log"
  failed=1
}

try_fault() {
  local name=$1 file=$2 substitution=$3 test=$4 expected=$5
  if ! build_copy "$name" "$file" "$substitution"; then
    echo "planted_faults: $name: build failed, see $scratch/$name/build.log"
    failed=1
    return
  fi
  run_copy "$name" "$test" "$expected"
}

echo "planted_faults: scratch folder $scratch"

# Unchanged sources
try_fault clean "" "" workload ""

# Lane 4 macro enabled on every edge
try_fault lane4_enable rtl/lane.sv \
  's/\.chip_enable\s*\(chip_enable_q\)/.chip_enable  (LANE_INDEX == 4 ? 1'"'"'b1 : chip_enable_q)/' \
  workload "lane 4 macro: ce_in 1 we_in 0"

# Lane 3 never marks a port access served
try_fault lane3_served rtl/lane.sv \
  's/(port_served_q <= )1'"'"'b1;/${1}LANE_INDEX == 3 ? 1'"'"'b0 : 1'"'"'b1;/' \
  workload "made macro access 2"

# Deferred ring write set during initialization
try_fault ring_deferred rtl/history.sv \
  's/(else if \(initializing\) begin\n(?:[^\n]*\n){2}\s*deferred_q <= )1'"'"'b0;/${1}1'"'"'b1;/' \
  workload "ring: write 1 since initialization"

# Core acknowledge raised at decode
try_fault ack_at_decode rtl/reg_port_core.sv \
  's/(else if \(start\) begin\n\s*decode_q <= 1'"'"'b1;)/${1}\n      acknowledge_q <= 1'"'"'b1;/' \
  reset_core "reg_ack rose 2 cfg_clk edges after the macro access"

if [ "$failed" -ne 0 ]; then
  echo "planted_faults: FAIL"
  exit 1
fi
echo "planted_faults: PASS, every planted fault was caught by its check"
