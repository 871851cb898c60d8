#!/bin/bash
# Keep-outs beside a clock wire: a small routed DEF with one clock wire on M4 and one signal
# wire on the next track must give the four free stretches beside the clock wire and the
# two parts of the shared track clear of the signal wire's ends; a clock wire under a
# non-default rule of twice the spacing must get only the keep-outs two pitches away; a named
# clock net must get strips over and under it, cut at a crossing wire; a DEF without a clock
# net, or naming a rule that it does not define, and a named net without a wire must fail.
set -uo pipefail
cd "$(dirname "$0")/../.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

write_def() {
    local use=$1
    local rules=${2:-}
    cat <<DEF
VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6000 3000 ) ;
TRACKS Y 12 DO 60 STEP 48 LAYER M4 ;
$rules
NETS 2 ;
    - ck ( buf Y ) ( ff CLK ) $use
      + ROUTED M4 ( 1000 1020 ) ( 5000 * ) ;
    - n1 ( a Y ) ( b A )
      + ROUTED M4 ( 2000 1068 ) ( 3000 * ) ;
END NETS
END DESIGN
DEF
}

# A DEF whose keep-outs must be exactly the rectangles given after its name, description and
# the script's options
expect_keepouts() {
    local name=$1 what=$2 options=$3
    shift 3
    # shellcheck disable=SC2086
    if ! python3 scripts/clock_keepouts.py "$work/$name.def" "$work/$name.tcl" $options; then
        echo "FAIL: no keep-outs written for $what"
        status=1
        return
    fi
    local got want
    got=$(grep '^  {' "$work/$name.tcl" | tr -d '{}' | sort)
    want=$(printf '%s\n' "$@" | sed 's/^/  /' | sort)
    if [ "$got" != "$want" ]; then
        echo "FAIL: keep-outs for $what differ from the expected $#"
        echo "got:"; echo "$got"; echo "expected:"; echo "$want"
        status=1
    else
        echo "PASS: $# keep-outs for $what"
    fi
}

write_def "+ USE CLOCK" > "$work/clock.def"
expect_keepouts clock "a clock wire, the shared track cut 2 pitches clear of the signal wire" "--layers M4 --pitches 2" \
    "M4 1000 1056 1892 1080" "M4 3108 1056 5000 1080" "M4 1000 960 5000 984" \
    "M4 1000 912 5000 936" "M4 1000 1104 5000 1128"

rules='NONDEFAULTRULES 1 ;
    - WIDE_SPACE
      + LAYER M4 WIDTH 24 SPACING 48
    ;
END NONDEFAULTRULES'
write_def "+ USE CLOCK + NONDEFAULTRULE WIDE_SPACE" "$rules" > "$work/rule.def"
expect_keepouts rule "a clock wire under twice the spacing, two pitches away only" "--layers M4 --pitches 2" \
    "M4 1000 912 5000 936" "M4 1000 1104 5000 1128"

# Keep-outs over and under a named clock net: strips of its footprint on M3 and M5, the M3
# one cut 2 pitches clear of a signal wire that crosses it there
cat > "$work/cross.def" <<DEF
VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6000 3000 ) ;
TRACKS X 9 DO 160 STEP 36 LAYER M3 ;
TRACKS Y 12 DO 60 STEP 48 LAYER M4 ;
TRACKS X 12 DO 120 STEP 48 LAYER M5 ;
NETS 2 ;
    - ck\[1\] ( buf Y ) ( ff CLK ) + USE CLOCK
      + ROUTED M4 ( 1000 1020 ) ( 5000 * ) ;
    - n2 ( a Y ) ( b A )
      + ROUTED M3 ( 2997 900 ) ( * 1200 ) ;
END NETS
END DESIGN
DEF
expect_keepouts cross "strips over and under a named clock net, cut at a crossing wire" \
    "--layers M3,M4,M5 --pitches 0 --cross-nets ck[1]" \
    "M3 1000 1008 2916 1032" "M3 3078 1008 5000 1032" "M5 1000 1008 5000 1032"

# A DEF that must give no keep-outs, with the failure that it must give
expect_failure() {
    local name=$1 pattern=$2 what=$3 options=${4:-}
    # shellcheck disable=SC2086
    if python3 scripts/clock_keepouts.py "$work/$name.def" "$work/$name.tcl" --layers M4 $options > "$work/$name.log" 2>&1; then
        echo "FAIL: $what gave keep-outs"
        status=1
    elif grep -q "$pattern" "$work/$name.log"; then
        echo "PASS: $what fails: $(cat "$work/$name.log")"
    else
        echo "FAIL: wrong failure on $what: $(cat "$work/$name.log")"
        status=1
    fi
}

write_def "+ USE CLOCK + NONDEFAULTRULE MISSING" "" > "$work/missing.def"
expect_failure missing "is not among" "a clock net under an undefined rule"
write_def "" > "$work/plain.def"
expect_failure plain "no clock net" "a DEF without a clock net"
cp "$work/cross.def" "$work/unknown.def"
expect_failure unknown "no wire on" "a crossing keep-out for a net without a wire" "--cross-nets ck[2]"
exit $status
