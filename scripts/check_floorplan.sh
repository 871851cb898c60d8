#!/bin/bash
# Floorplan check
set -euo pipefail

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
    echo "usage: scripts/check_floorplan.sh DATABASE floorplan|placed [chains]" >&2
    exit 2
fi

cd "$(dirname "$0")/.."
export CHECK_DATABASE="$1"
export CHECK_STAGE="$2"
export CHECK_CHAINS=0
if [ "${3:-}" = chains ]; then
    CHECK_CHAINS=1
fi
exec openroad -no_splash -exit -threads 1 scripts/check_floorplan.tcl
