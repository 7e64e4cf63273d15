#!/usr/bin/env bash
# ----------------------------------------------------------------------
# ci.sh
# Every CI step with its result, and the count
# ----------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
missed=0

# One step: its name, then its command, logged to build/ci/NAME.log
# A project check judges its own listed misses, such as its rows of
# signoff/pending, passes on them and prints each on a line that begins
# with MISS.
step() {
    local name=$1
    shift
    local started=$SECONDS
    if "$@" > "$out/$name.log" 2>&1; then
        if grep -q '^MISS ' "$out/$name.log"; then
            missed=$((missed + 1))
            echo "miss $name (listed)"
            grep '^MISS ' "$out/$name.log" | sed 's/^/    /'
        else
            passed=$((passed + 1))
            echo "pass $name"
        fi
    else
        failed=$((failed + 1))
        echo "FAIL $name"
        tail -n 20 "$out/$name.log" | sed 's/^/    /'
    fi
    echo "$name $((SECONDS - started))" >> "$out/seconds.txt"
}

# A run of the sign-off command passes on PARTIAL or OPEN, and fails on
# FAIL, on ERROR and on a run that prints no verdict. Its output is kept
# beside its report.
signoff_log() {
    local previous=""
    for argument in "$@"; do
        if [ "$previous" = "--out" ]; then
            echo "$argument.txt"
        fi
        previous=$argument
    done
}

verdict() {
    local log
    log=$(signoff_log "$@")
    mkdir -p "$(dirname "$log")"
    signoff run "$@" | tee "$log"
    [ "${PIPESTATUS[0]}" -eq 0 ] && grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log"
}

rm -f "$out/seconds.txt"

# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------

step lock signoff lock
step recursion python3 model/check_recursion.py

# The copies' design files are generated, and must match their source.
partition_designs() {
    python3 scripts/partition_designs.py && git diff --exit-code -- designs/
}
step partition_designs partition_designs
step partition_cases python3 model/partition_cases.py --check
step phase_check make phase-check
step phase_check_selftest make phase-check-selftest
step cell_counts_selftest make cell-counts-selftest
step antenna_strict_selftest make antenna-strict-selftest
step function_rxbf_partition verdict signoff/rxbf_partition.toml --only lock,design,bench,coverage,mutants \
    --out "$out/function_rxbf_partition"
step function_rxbf_top verdict signoff/rxbf_top.toml --only lock,design,bench,coverage,mutants \
    --out "$out/function_rxbf_top"
step gate_checks make gate-checks
step gate_checks_selftest make gate-checks-selftest

# The ECO's patched copies, their design file and the patched bench
step eco1_design python3 scripts/eco_design.py --check
step eco1_sources make eco1-sources
step function_rxbf_top_eco1 verdict signoff/rxbf_top_eco1.toml --only lock,design,bench,coverage \
    --out "$out/function_rxbf_top_eco1"
step eco1_bench_selftest make eco1-bench-selftest
step eco2_design python3 scripts/eco_design.py --check --eco 2
step eco2_sources make eco2-sources
step function_rxbf_top_eco2 verdict signoff/rxbf_top_eco2.toml --only lock,design,bench,coverage \
    --out "$out/function_rxbf_top_eco2"
step eco2_bench_selftest make eco2-bench-selftest
step eco3_design python3 scripts/eco_design.py --check --eco 3
step eco3_sources make eco3-sources
step function_rxbf_top_eco3 verdict signoff/rxbf_top_eco3.toml --only lock,design,bench,coverage \
    --out "$out/function_rxbf_top_eco3"

# ----------------------------------------------------------------------
# Flow at full size, partition first
# ----------------------------------------------------------------------

# The route check must fail on a report with a violation, on negative
# slack and on timing without extracted parasitics, and pass on a clean
# report with positive slack.
route_selftest() {
    local folder=$out/route_selftest
    local extracted="parasitics extracted from the routed layout"
    local slow="corner slow  setup wns   0.120 tns     0.000  hold wns   0.210 tns     0.000"
    local fast="corner fast  setup wns   2.400 tns     0.000  hold wns   0.060 tns     0.000"
    local late="corner slow  setup wns  -0.376 tns    -0.895  hold wns   0.210 tns     0.000"
    mkdir -p "$folder"
    echo "Metal2 spacing violation" > "$folder/5_route_drc.rpt"
    ! scripts/check_route.sh rxbf_partition "$folder" || return 1
    : > "$folder/5_route_drc.rpt"
    TIMING_TEXT=$(printf '%s\n' "$extracted" "$slow" "$fast") \
        scripts/check_route.sh rxbf_partition "$folder" || return 1
    ! TIMING_TEXT=$(printf '%s\n' "$extracted" "$late" "$fast") \
        scripts/check_route.sh rxbf_partition "$folder" || return 1
    ! TIMING_TEXT=$(printf '%s\n' "parasitics estimated from the placement" "$slow" "$fast") \
        scripts/check_route.sh rxbf_partition "$folder"
}
step route_selftest route_selftest

flow_started=$SECONDS
# The overflow check must fail on a report with one edge over capacity,
# on a log that does not show the last incremental route, and on a
# report older than the stage's input, and pass on a log of that route
# with no report.
overflow_selftest() {
    local folder=$out/overflow_selftest
    rm -rf "$folder"
    mkdir -p "$folder/reports"
    touch "$folder/4_cts.odb"
    sleep 1
    printf 'global_route -end_incremental -congestion_report_file %s/reports/congestion_post_recover_power.rpt\n' \
        "$folder" > "$folder/good.log"
    printf 'global_route -end_incremental -congestion_report_file %s/reports/congestion_post_repair_timing.rpt\n' \
        "$folder" > "$folder/cut.log"
    scripts/check_overflow.sh rxbf_partition "$folder/reports" "$folder/good.log" "$folder/4_cts.odb" || return 1
    ! scripts/check_overflow.sh rxbf_partition "$folder/reports" "$folder/cut.log" "$folder/4_cts.odb" || return 1
    printf 'violation type: Horizontal congestion\n\tcomment: capacity:6 usage:7 congestion:1\n' \
        > "$folder/reports/congestion_post_recover_power.rpt"
    ! scripts/check_overflow.sh rxbf_partition "$folder/reports" "$folder/good.log" "$folder/4_cts.odb" || return 1
    : > "$folder/reports/congestion_post_recover_power.rpt"
    ! scripts/check_overflow.sh rxbf_partition "$folder/reports" "$folder/good.log" "$folder/4_cts.odb" || return 1
    rm "$folder/reports/congestion_post_recover_power.rpt"
    touch -d '1 hour ago' "$folder/old.rpt"
    mv "$folder/old.rpt" "$folder/reports/congestion_post_recover_power.rpt"
    ! scripts/check_overflow.sh rxbf_partition "$folder/reports" "$folder/good.log" "$folder/4_cts.odb" || return 1

    # Under a pending row of one edge, one edge is a listed miss, while
    # two edges, none, or a row that gives no count fail.
    local edge='violation type: Horizontal congestion\n\tcomment: capacity:6 usage:7 congestion:1\n'
    local report=$folder/reports/congestion_post_recover_power.rpt
    echo "overflow_rxbf_partition  1 gcell edge, self-test row" > "$folder/one.pending"
    echo "overflow_rxbf_partition  one gcell edge, self-test row" > "$folder/uncounted.pending"
    printf "$edge" > "$report"
    scripts/check_overflow.sh rxbf_partition "$folder/reports" "$folder/good.log" "$folder/4_cts.odb" \
        "$folder/one.pending" > "$folder/one.txt" || return 1
    grep -q '^MISS 1 gcell edges' "$folder/one.txt" || return 1
    printf "$edge$edge" > "$report"
    ! scripts/check_overflow.sh rxbf_partition "$folder/reports" "$folder/good.log" "$folder/4_cts.odb" \
        "$folder/one.pending" || return 1
    printf "$edge" > "$report"
    ! scripts/check_overflow.sh rxbf_partition "$folder/reports" "$folder/good.log" "$folder/4_cts.odb" \
        "$folder/uncounted.pending" || return 1
    rm "$report"
    ! scripts/check_overflow.sh rxbf_partition "$folder/reports" "$folder/good.log" "$folder/4_cts.odb" \
        "$folder/one.pending"
}
step overflow_selftest overflow_selftest

for level in rxbf_partition rxbf_top; do
    step "flow_$level" make eco LEVEL=$level
    step "route_$level" scripts/check_route.sh $level
    step "overflow_$level" scripts/check_overflow.sh $level
done
step eco_selftest make eco-selftest LEVEL=rxbf_partition

# The top's TopMetal2 mend, which must change its TopMetal2 and TopVia2
# alone
step flow_rxbf_top_tm2 make tm2 LEVEL=rxbf_top
step frozen_rxbf_top verdict signoff/rxbf_top.toml --only frozen --out "$out/frozen_rxbf_top"

# The metal-only change on the top's layout, which must start from
# release 1.3's top and rebuild the committed patch table
step eco1_base make eco1-base-check
step eco1_base_selftest make eco1-base-selftest
step flow_rxbf_top_eco1 make eco1
step frozen_rxbf_top_eco1 verdict signoff/rxbf_top_eco1.toml --only frozen,antenna,electrical,slack \
    --out "$out/frozen_rxbf_top_eco1"
step eco1_patch_selftest make eco1-patch-selftest
step eco1_table_selftest make eco1-table-selftest
step eco1_held_selftest make eco1-held-selftest

# The second metal-only change, on ECO 1's layout
step eco2_base make eco2-base-check LEVEL=rxbf_top
step eco2_base_selftest make eco2-base-selftest
step flow_rxbf_top_eco2 make eco2
step frozen_rxbf_top_eco2 verdict signoff/rxbf_top_eco2.toml --only frozen,antenna,electrical,slack \
    --out "$out/frozen_rxbf_top_eco2"
step eco2_table_selftest make eco2-table-selftest

# The third metal-only change, on ECO 2's layout
step eco3_base make eco3-base-check LEVEL=rxbf_top
step eco3_base_selftest make eco3-base-selftest
step flow_rxbf_top_eco3 make eco3
step frozen_rxbf_top_eco3 verdict signoff/rxbf_top_eco3.toml --only frozen,antenna,electrical,slack \
    --out "$out/frozen_rxbf_top_eco3"
step eco3_table_selftest make eco3-table-selftest

# The kit's wide-line spacing of TopMetal2 on the base top and each ECO
step topmetal2 make check-topmetal2
step topmetal2_selftest make check-topmetal2-selftest
echo "flow wall time $((SECONDS - flow_started)) s" >> "$out/seconds.txt"

# ----------------------------------------------------------------------
# Own checks of the synthesized netlists
# ----------------------------------------------------------------------

step input_registers make check-input-registers LEVEL=rxbf_partition
step input_registers_selftest make check-input-registers-selftest LEVEL=rxbf_partition

# ----------------------------------------------------------------------
# Layout checks
# ----------------------------------------------------------------------

for level in rxbf_partition rxbf_top; do
    step "floorplan_$level" make check-floorplan LEVEL=$level
    step "floorplan_selftest_$level" make check-floorplan-selftest LEVEL=$level
    step "spare_distances_$level" make spare-distances LEVEL=$level
    step "spare_distances_selftest_$level" make spare-distances-selftest LEVEL=$level
    step "early_$level" verdict "signoff/$level.toml" --early "build/$level/def/3_place.def" \
        --out "$out/early_$level"
    step "layout_$level" verdict "signoff/$level.toml" --only placement,macros,grid,routing,antenna \
        --out "$out/layout_$level"
    step "equivalence_$level" make equivalence LEVEL=$level EQUIV_FROM=route
done

# Outline B through placement: the floorplan check and the early sign-off
# checks of both levels
for level in rxbf_partition_b rxbf_top_b; do
    step "place_$level" make place LEVEL=$level
    step "floorplan_$level" make check-floorplan LEVEL=$level
    step "early_$level" verdict "signoff/$level.toml" --early "build/$level/def/3_place.def" \
        --out "$out/early_$level"
done

# ----------------------------------------------------------------------
# Own checks of the routed netlists
# ----------------------------------------------------------------------

for level in rxbf_partition rxbf_top; do
    step "scan_shift_$level" make scan-shift LEVEL=$level
    step "scan_shift_selftest_$level" make scan-shift-selftest LEVEL=$level
done
step scan_shift_rxbf_top_eco1 make eco1-scan-shift
step scan_shift_selftest_rxbf_top_eco1 make eco1-scan-shift-selftest
step equivalence_rxbf_top_eco1 make eco1-equivalence
step scan_shift_rxbf_top_eco2 make eco2-scan-shift
step equivalence_rxbf_top_eco2 make eco2-equivalence
step scan_shift_rxbf_top_eco3 make eco3-scan-shift
step equivalence_rxbf_top_eco3 make eco3-equivalence
step bank_inputs make check-bank-inputs
step bank_inputs_selftest make check-bank-inputs-selftest
step clear_timing make check-clear-timing
step clear_timing_selftest make check-clear-timing-selftest
step reset_x make x-check
step reset_x_selftest make x-check-selftest
step flat_timing make flat-timing FLAT_FROM=flow
step flat_timing_selftest make flat-timing-selftest FLAT_FROM=flow
step flat_timing_rxbf_top_eco1 make eco1-flat-timing FLAT_FROM=flow
step flat_timing_selftest_rxbf_top_eco1 make eco1-flat-timing-selftest FLAT_FROM=flow
step flat_timing_rxbf_top_eco2 make eco2-flat-timing FLAT_FROM=flow
step flat_timing_rxbf_top_eco3 make eco3-flat-timing FLAT_FROM=flow

echo "listed misses: $missed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
