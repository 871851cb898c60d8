#!/bin/bash
# Stage-by-stage comparison of two builds
set -uo pipefail

if [ $# -ne 2 ]; then
    echo "usage: scripts/compare_builds.sh BUILD_A BUILD_B (each a folder holding 1_synth.v ... 12_final.def)"
    exit 2
fi
first=$1
second=$2
stages="1_synth.v 2_floorplan.odb 3_scan.odb 4_slice.odb 5_place.odb 6_repair.odb 7_stitch.odb 8_cts.odb
9_grt.odb 10_route.odb 11_eco.odb 12_final.odb 12_final.def 12_final.v 12_final.gds"

# Compare each stage's output by checksum, in flow order
equal=0
differ=0
missing=0
printf "%-16s %-34s %-34s %s\n" stage "$first" "$second" result
for stage in $stages; do
    if [ ! -f "$first/$stage" ] || [ ! -f "$second/$stage" ]; then
        printf "%-16s %-34s %-34s %s\n" "$stage" - - MISSING
        missing=$((missing + 1))
        continue
    fi
    sum_first=$(md5sum < "$first/$stage" | cut -d' ' -f1)
    sum_second=$(md5sum < "$second/$stage" | cut -d' ' -f1)
    if [ "$sum_first" = "$sum_second" ]; then
        result=EQUAL
        equal=$((equal + 1))
    else
        result=DIFFERENT
        differ=$((differ + 1))
    fi
    printf "%-16s %-34s %-34s %s\n" "$stage" "$sum_first" "$sum_second" "$result"
done

echo "$equal equal, $differ different, $missing missing"
if [ $differ -eq 0 ] && [ $missing -eq 0 ]; then
    echo "Builds: PASS, every stage repeats"
    exit 0
fi
echo "Builds: FAIL"
exit 1
