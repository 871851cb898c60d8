#!/bin/bash
# Negative test of the build comparison
set -uo pipefail
cd "$(dirname "$0")/../.."

work=build/tests/compare_builds
rm -rf "$work"
mkdir -p "$work/first" "$work/second"
passed=0
failed=0

# Make two equal builds of small stand-in files
for stage in 1_synth.v 2_floorplan.odb 3_scan.odb 4_slice.odb 5_place.odb 6_repair.odb 7_stitch.odb 8_cts.odb \
    9_grt.odb 10_route.odb 11_eco.odb 12_final.odb 12_final.def 12_final.v 12_final.gds; do
    echo "$stage contents" > "$work/first/$stage"
    cp "$work/first/$stage" "$work/second/$stage"
done

expect() {
    local name=$1 status=$2 wanted=$3
    if [ "$status" -eq "$wanted" ]; then
        echo "ok    $name"
        passed=$((passed + 1))
    else
        echo "FAIL  $name (exit $status, expected $wanted)"
        failed=$((failed + 1))
    fi
}

echo "test_compare_builds: equal builds"
scripts/compare_builds.sh "$work/first" "$work/second" > "$work/equal.log"
expect "equal builds pass" $? 0

echo "test_compare_builds: one byte changed in the tree database"
echo "one more line" >> "$work/second/8_cts.odb"
scripts/compare_builds.sh "$work/first" "$work/second" > "$work/differ.log"
expect "a changed stage fails" $? 1
grep -q "^8_cts.odb .*DIFFERENT" "$work/differ.log"
expect "the changed stage is named" $? 0

echo "test_compare_builds: a stage missing"
cp "$work/first/8_cts.odb" "$work/second/8_cts.odb"
rm "$work/second/12_final.def"
scripts/compare_builds.sh "$work/first" "$work/second" > "$work/missing.log"
expect "a missing stage fails" $? 1

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
