#!/usr/bin/env bash
# ----------------------------------------------------------------------
# check_floorplan_selftest.sh
# Floorplan check on layouts with one fault each
# ----------------------------------------------------------------------
# usage: check_floorplan_selftest.sh LEVEL DEF CONFIG FOLDER LEF...
set -uo pipefail
level=$1
def=$2
config=$3
folder=$4
shift 4
lefs=("$@")
base=${level%_b}
failed=0
rm -rf "$folder"
mkdir -p "$folder"

# The check on CASE.def, or on the given layout, settings and pending list
check() {
    openroad -python -exit -no_splash scripts/check_floorplan.py --level "$level" \
        --def "${2:-$folder/$1.def}" --config "${3:-$config}" --limits "signoff/$base.limits.toml" \
        --pending "${4:-signoff/pending}" --lef "${lefs[@]}" > "$folder/$1.txt" 2>&1
}

fault() {
    local name=$1
    shift
    openroad -python -exit -no_splash scripts/floorplan_faults.py --def "$def" --out "$folder/$name.def" "$@" \
        --lef "${lefs[@]}" > "$folder/$name.log" 2>&1 || echo "FAIL $name: the faulty layout was not written"
}

# A case passes when the check fails on the named rule alone and prints
# the expected line for it.
fails() {
    local name=$1 rule=$2 line=$3
    shift 3
    local rules
    if check "$name" "$@"; then
        echo "FAIL $name: the check passed"
        failed=$((failed + 1))
        return
    fi
    rules=$(grep '^FAIL rule ' "$folder/$name.txt" | cut -d: -f1 | sort -u | paste -sd' ')
    if [ "$rules" != "FAIL rule $rule" ]; then
        echo "FAIL $name: rules failed: ${rules:-none}, wanted $rule alone"
        failed=$((failed + 1))
    elif ! grep -Eq "^$line" "$folder/$name.txt"; then
        echo "FAIL $name: no line $line"
        failed=$((failed + 1))
    else
        echo "pass $name: $(grep -E "^$line" "$folder/$name.txt" | head -n 1)"
    fi
}

# ----------------------------------------------------------------------
# Every level
# ----------------------------------------------------------------------

# The layout written back unchanged by the fault script passes, so each
# fault below is what fails.
fault unchanged
if check unchanged; then
    echo "pass unchanged: $(tail -n 1 "$folder/unchanged.txt")"
else
    echo "FAIL unchanged: the check failed on the unchanged layout"
    grep '^FAIL' "$folder/unchanged.txt"
    failed=$((failed + 1))
fi

awk '!done && /RM_IHPSG13.*FIXED/ { sub(/\) W /, ") TURN ") || sub(/\) E /, ") W ") || sub(/\) N /, ") S ") \
    || sub(/\) S /, ") N ") ; sub(/\) TURN /, ") E ") ; done = 1 } { print }' "$def" > "$folder/turned_macro.def"
fails turned_macro macros "FAIL macros: .* (pins face|inside)"

sed -E 's/\<spare_00_nand2_1_1\>/renamed_00_nand2_1_1/g' "$def" > "$folder/renamed_spare.def"
fails renamed_spare spares "FAIL spares: count: "

# A pending row under a rule that passes must be removed, and a row
# keyed by the level alone names no rule.
{ cat signoff/pending ; echo "floorplan_${level}_pins  test row" ; } > "$folder/stale_row.pending"
fails stale_row pins "FAIL rule pins: 0 failed of [0-9]+, so the pending row floorplan_${level}_pins must be removed" \
    "$def" "$config" "$folder/stale_row.pending"
{ cat signoff/pending ; echo "floorplan_${level}  test row" ; } > "$folder/level_row.pending"
fails level_row - "FAIL rule -: the pending row floorplan_${level} names no rule" \
    "$def" "$config" "$folder/level_row.pending"

# ----------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------

if [ "$base" = rxbf_partition ]; then
    fault sample_pin_north --pin-north 'smp_data[0]'
    fails sample_pin_north pins "FAIL pins: smp_data\[0\]: on the north edge, wanted south"

    # Chain 1 behind chain 0 makes a chain of about 2,270 flops.
    fault long_chain --long-chain 0 1
    fails long_chain chains "FAIL chains: 0 length: [0-9]+ of at most 2000"
fi

# ----------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------

if [ "$base" = rxbf_top ]; then
    fault cascade_pin_north --pin-north cas_in_valid
    fails cascade_pin_north pins "FAIL pins: cas_in_valid: on the north edge, wanted west"

    fault cell_in_keep_out --cell-in-keep-out
    fails cell_in_keep_out keep_out "FAIL keep_out: empty: 1 objects"

    fault wide_channel --wide-channel 10
    fails wide_channel channels "FAIL channels: plain: [0-9.]+ um side by side, limit 30 um"

    # The top's flops can't fill a chain of 2,000, so the settings that
    # would let the stitch build one are the fault.
    sed -E 's/^(export SCAN_MAX_LENGTH +=).*/\1 2400/' "$config" > "$folder/long_chain.mk"
    fails long_chain chains "FAIL chains: length in the settings: SCAN_MAX_LENGTH 2400, limit 2000" \
        "$def" "$folder/long_chain.mk"

    grep -v "^floorplan_${level}_utilization " signoff/pending > "$folder/unlisted.pending"
    fails unlisted utilization "FAIL utilization: " "$def" "$config" "$folder/unlisted.pending"
fi

if [ "$failed" -ne 0 ]; then
    echo "FAIL floorplan check self-test: $failed cases"
    exit 1
fi
echo "PASS floorplan check self-test"
