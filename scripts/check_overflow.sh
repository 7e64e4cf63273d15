#!/usr/bin/env bash
# ----------------------------------------------------------------------
# check_overflow.sh
# Global-route overflow of one level after repair
# ----------------------------------------------------------------------
# usage: check_overflow.sh LEVEL [REPORTS LOG INPUT [PENDING]]
set -uo pipefail
level=$1
reports=${2:-build/$level/reports/ihp-sg13g2/$level/base}
log=${3:-build/$level/logs/ihp-sg13g2/$level/base/5_1_grt.log}
pending=${5:-signoff/pending}

# A pending row overflow_LEVEL lists a miss, and its text must begin with
# the count of edges that it allows, such as "1 gcell edge".
row=""
listed=0
if [ -f "$pending" ]; then
    row=$(grep -E "^overflow_$level([[:space:]]|$)" "$pending")
fi
if [ -n "$row" ]; then
    listed=$(sed -nE "s/^overflow_$level[[:space:]]+([0-9]+) gcell edges?\b.*/\1/p" <<< "$row")
    if [ -z "$listed" ] || [ "$listed" -eq 0 ]; then
        echo "FAIL the pending row overflow_$level does not begin with its count of gcell edges"
        exit 1
    fi
fi

# The global-route stage routes incrementally after each round of repair,
# and the last round, after power recovery, holds the routes that the
# detailed router follows. The router writes that round's congestion
# report only when an edge is over capacity, so the stage's log must show
# that the round ran before a missing report can mean no overflow.
last=$reports/congestion_post_recover_power.rpt
if [ ! -f "$log" ]; then
    echo "FAIL no global-route log $log"
    exit 1
fi
if ! grep -q -- "-end_incremental -congestion_report_file [^ ]*/congestion_post_recover_power.rpt" "$log"; then
    echo "FAIL $log does not show the last incremental route after repair"
    exit 1
fi
# A report older than the stage's input is left from an earlier run.
input=${4:-build/$level/results/ihp-sg13g2/$level/base/4_cts.odb}
if [ ! -f "$input" ]; then
    echo "FAIL no input of the global-route stage $input"
    exit 1
fi
if [ -f "$last" ] && [ "$last" -ot "$input" ]; then
    echo "FAIL $last is older than the stage's input $input: a report of an earlier run"
    exit 1
fi
if [ ! -f "$last" ]; then
    if [ -n "$row" ]; then
        echo "FAIL no gcell edge over capacity after repair, so the pending row overflow_$level must be removed"
        exit 1
    fi
    echo "pass global route: no gcell edge over capacity after repair (the last round wrote no congestion report)"
    exit 0
fi
edges=$(grep -c '^violation type: ' "$last")
if [ "$edges" -eq 0 ]; then
    echo "FAIL $last exists but lists no edge that the check can read"
    exit 1
fi

# A count below the listed one fails too, so that the row keeps the
# current figure.
if [ "$edges" -eq "$listed" ]; then
    echo "MISS $edges gcell edges over the router's capacity after repair, listed in $pending as overflow_$level"
    status=0
elif [ -n "$row" ]; then
    echo "FAIL $edges gcell edges over the router's capacity after repair, against $listed in the pending row overflow_$level"
    status=1
else
    echo "FAIL $edges gcell edges over the router's capacity after repair"
    status=1
fi
grep -A3 '^violation type: ' "$last" | grep -E 'comment|bbox' | paste - - | sed 's/^/    /'
exit $status
