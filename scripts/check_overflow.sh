#!/usr/bin/env bash
# ----------------------------------------------------------------------
# check_overflow.sh
# Global-route overflow of one level after repair
# ----------------------------------------------------------------------
set -uo pipefail
level=$1
reports=${2:-build/$level/reports/ihp-sg13g2/$level/base}

# The router writes one report after each incremental round of repair at
# global route, and the last one holds the routes that the detailed
# router follows.
last=$reports/congestion_post_recover_power.rpt
if [ ! -f "$last" ]; then
    echo "FAIL no congestion report $last"
    exit 1
fi
edges=$(grep -c '^violation type: ' "$last")
if [ "$edges" -gt 0 ]; then
    echo "FAIL $edges gcell edges over the router's capacity after repair"
    grep -A3 '^violation type: ' "$last" | grep -E 'comment|bbox' | paste - - | sed 's/^/    /'
    exit 1
fi
echo "pass global route: no gcell edge over capacity after repair"
