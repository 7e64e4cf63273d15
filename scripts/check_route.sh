#!/usr/bin/env bash
# ----------------------------------------------------------------------
# check_route.sh
# Router violations and routed slack of one level
# ----------------------------------------------------------------------
set -uo pipefail
level=$1
reports=${2:-build/$level/reports/ihp-sg13g2/$level/base}

# Router violations
drc=$reports/5_route_drc.rpt
if [ ! -f "$drc" ]; then
    echo "FAIL no router report $drc"
    exit 1
fi
if [ -s "$drc" ]; then
    echo "FAIL router violations: $(grep -c . "$drc") lines in $drc"
    exit 1
fi
echo "pass router violations: none"

# Routed slack at both corners
timing=${TIMING_TEXT:-$(make -s --no-print-directory timing LEVEL="$level" TIMING_FROM=route 2>&1)}
if ! grep -q '^parasitics extracted from the routed layout' <<<"$timing"; then
    echo "FAIL the routed stage was not timed with extracted parasitics"
    exit 1
fi
corners=$(grep -c '^corner ' <<<"$timing")
if [ "$corners" -ne 2 ]; then
    echo "FAIL expected two corners in the timing report, found $corners"
    exit 1
fi
status=0
while read -r _ corner _ _ setup _ _ _ _ hold _ _; do
    for slack in "$setup" "$hold"; do
        if ! [[ $slack =~ ^-?[0-9]+(\.[0-9]+)?$ ]]; then
            echo "FAIL unparsed slack '$slack' at $corner"
            status=1
        elif [[ $slack == -* ]]; then
            echo "FAIL negative slack $slack at $corner"
            status=1
        fi
    done
    echo "corner $corner setup $setup hold $hold"
done < <(grep '^corner ' <<<"$timing")
exit $status
