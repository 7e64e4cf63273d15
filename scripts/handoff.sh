#!/usr/bin/env bash
# ----------------------------------------------------------------------
# handoff.sh
# Hand-off views of a level, read-back and manifest
# ----------------------------------------------------------------------

set -uo pipefail

step=${1:?usage: handoff.sh inputs|level|readback|manifest}
shift

corners=(slow typ fast)

fail() {
    echo "HANDOFF FAIL $*"
    exit 1
}

# ----------------------------------------------------------------------
# Read-back of one LEF and the Liberty of each corner
# ----------------------------------------------------------------------

# Every corner is read in a session of its own, because the three views
# hold libraries of one name. The timer alone reads no LEF.
readback() {
    local level=${HANDOFF_LEVEL:?} work=${HANDOFF_WORK:?}
    local lef=$1 ports=$2
    shift 2
    local libs=("$@")
    local status=0 sessions=0

    mkdir -p "$work"
    printf 'module handoff_wrapper ();\n  %s view ();\nendmodule\n' "$level" > "$work/wrapper.v"

    for index in 0 1 2 ; do
        corner=${corners[$index]}
        for tool in timer openroad layout ; do
            case $tool in
                timer)    command=($HANDOFF_TIMER_RUN) ; tool_lef= ;;
                openroad) command=($HANDOFF_OPENROAD_RUN) ; tool_lef=$lef ;;
                layout)   command=($HANDOFF_PNR_RUN) ; tool_lef=$lef ;;
            esac
            log=$work/readback_${tool}_$corner.log
            READBACK_TOP=$level READBACK_LIB=${libs[$index]:-} READBACK_LEF=$tool_lef \
            READBACK_TECH_LEF=${HANDOFF_TECH_LEF:?} READBACK_PORTS=$ports READBACK_WRAPPER=$work/wrapper.v \
                "${command[@]}" flow/common/handoff_readback.tcl > "$log" 2>&1
            exit_code=$?
            sessions=$((sessions + 1))
            if [ "$exit_code" -eq 0 ] && grep -q '^READBACK PASS$' "$log" ; then
                echo "READBACK $level $corner $tool PASS"
            else
                echo "READBACK $level $corner $tool FAIL (exit $exit_code, $log)"
                grep -m 3 -e '^READBACK FAIL' -e 'ERROR' -e '^Error' "$log" | sed 's/^/  /'
                status=1
            fi
        done
    done

    if [ "$status" -ne 0 ] ; then
        echo "READBACK $level FAIL"
        return 1
    fi
    echo "READBACK $level PASS, $sessions sessions"
}

# ----------------------------------------------------------------------
# Inputs of a level
# ----------------------------------------------------------------------

inputs() {
    local level=${HANDOFF_LEVEL:?} results=${HANDOFF_RESULTS:?}
    local missing=0

    for file in "$results/6_final.odb" "$results/6_final.gds" ${HANDOFF_SDCS:?} ; do
        if [ ! -s "$file" ] ; then
            echo "HANDOFF FAIL $level: missing $file"
            missing=1
        fi
    done

    # Extraction rules, one file for each corner
    read -r -a rc_corners <<< "${HANDOFF_RC_CORNERS:?}"
    read -r -a rc_rules <<< "${HANDOFF_RC_RULES:-}"
    if [ "${#rc_corners[@]}" -ne "${#rc_rules[@]}" ] ; then
        echo "HANDOFF FAIL $level: ${#rc_rules[@]} rules files for the ${#rc_corners[@]} extraction corners ${rc_corners[*]}"
        missing=1
    fi
    for file in "${rc_rules[@]}" ; do
        if [ ! -s "$file" ] ; then
            echo "HANDOFF FAIL $level: missing extraction rules $file"
            missing=1
        fi
    done

    # Activity of the listed power runs
    for run in ${HANDOFF_POWER_RUNS:-} ; do
        file=${HANDOFF_POWER_DIR:?}/$run/activity/activity.tcl
        if [ ! -s "$file" ] ; then
            echo "HANDOFF FAIL $level: no activity of power run $run ($file is missing;" \
                 "make power-workloads writes it, HANDOFF_POWER_RUNS lists the runs)"
            missing=1
        fi
    done
    if [ -z "${HANDOFF_POWER_RUNS:-}" ] ; then
        echo "HANDOFF $level: no power run listed, so no activity is handed off"
    fi

    [ "$missing" -eq 0 ] || exit 1
}

# ----------------------------------------------------------------------
# Views of a level
# ----------------------------------------------------------------------

level() {
    local level=${HANDOFF_LEVEL:?} results=${HANDOFF_RESULTS:?} views=${HANDOFF_VIEWS:?}
    local out=${HANDOFF_OUT:?} work=${HANDOFF_WORK:?}
    local odb=$results/6_final.odb
    local run=($HANDOFF_PNR_RUN)

    # The abstract rule's views must be newer than the layout.
    view_files=("$views/$level.lef")
    for corner in "${corners[@]}" ; do
        view_files+=("$views/${level}_$corner.lib")
    done
    for file in "${view_files[@]}" ; do
        [ -s "$file" ] || fail "$level: missing view $file"
        if [ "$file" -ot "$odb" ] ; then
            fail "$level: view $file is older than $odb (make abstract LEVEL=$level)"
        fi
    done

    mkdir -p "$work" "$out"/{gds,lef,lib,verilog,spef,sdc,layout,activity}

    # Copies
    cp "$results/6_final.gds" "$out/gds/$level.gds" || fail "$level: GDS not copied"
    cp "$odb" "$out/layout/$level.odb" || fail "$level: database not copied"
    cp "$views/$level.lef" "$out/lef/" || fail "$level: LEF not copied"
    handoff_libs=()
    for corner in "${corners[@]}" ; do
        cp "$views/${level}_$corner.lib" "$out/lib/" || fail "$level: $corner Liberty not copied"
        handoff_libs+=("$out/lib/${level}_$corner.lib")
    done
    for sdc in ${HANDOFF_SDCS:?} ; do
        cp "$sdc" "$out/sdc/" || fail "$level: $sdc not copied"
    done
    for spef in "${HANDOFF_SIGNOFF_OUT:?}"/parasitics/{slow,fast}_*.spef ; do
        [ -s "$spef" ] || fail "$level: no SPEF of a whole sign-off run in $HANDOFF_SIGNOFF_OUT/parasitics"
        cp "$spef" "$out/spef/$level.signoff_$(basename "$spef")" || fail "$level: $spef not copied"
    done
    for power_run in ${HANDOFF_POWER_RUNS:-} ; do
        cp "$HANDOFF_POWER_DIR/$power_run/activity/activity.tcl" "$out/activity/$power_run.tcl" \
            || fail "$level: activity of $power_run not copied"
    done

    # DEF, netlists and parasitics
    HANDOFF_ODB=$odb HANDOFF_OUT=$out HANDOFF_PORTS=$work/ports.txt \
    HANDOFF_RC_CORNERS="${HANDOFF_RC_CORNERS:?}" HANDOFF_RC_RULES="${HANDOFF_RC_RULES:?}" \
        "${run[@]}" flow/common/handoff_views.tcl > "$work/views.log" 2>&1 \
        || fail "$level: views not written, see $work/views.log"

    # Constraints without the helper script, as sign-off reads them
    for sdc in $HANDOFF_SDCS ; do
        mode=$(basename "$sdc" .sdc)
        mode=${mode#"$level".}
        env -u FLOW_SCAN_CONTROLS_FREE HANDOFF_ODB=$odb HANDOFF_LIBS="${HANDOFF_LIBS:?}" HANDOFF_SDC=$sdc \
            HANDOFF_SDC_OUT=$out/sdc/$level.$mode.standalone.sdc \
            "${run[@]}" flow/common/handoff_sdc.tcl > "$work/sdc_$mode.log" 2>&1 \
            || fail "$level: $mode constraints not written, see $work/sdc_$mode.log"
    done

    # Every view present
    expected=("$out/layout/$level.def" "$out/verilog/$level.v" "$out/verilog/$level.physical.v")
    for corner in $HANDOFF_RC_CORNERS ; do
        expected+=("$out/spef/$level.$corner.spef")
    done
    for sdc in $HANDOFF_SDCS ; do
        mode=$(basename "$sdc" .sdc)
        expected+=("$out/sdc/$level.${mode#"$level".}.standalone.sdc")
    done
    for file in "${expected[@]}" ; do
        [ -s "$file" ] || fail "$level: $file not written"
    done
    grep '^HANDOFF ' "$work/views.log"

    readback "$out/lef/$level.lef" "$work/ports.txt" "${handoff_libs[@]}" \
        || fail "$level: a view was not read back"
}

# ----------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------

manifest() {
    local dir=${HANDOFF_DIR:?}
    local manifest=$dir/MANIFEST.txt

    # Read-only queries, which leave the index as it is
    if commit=$(git rev-parse HEAD 2>/dev/null) ; then
        changes=$(GIT_OPTIONAL_LOCKS=0 git status --porcelain) || fail "git status failed"
        if [ -z "$changes" ] ; then
            commit="$commit, clean tree"
        else
            commit="$commit, dirty tree ($(wc -l <<< "$changes") paths changed or untracked)"
        fi
    else
        commit="unknown, git rev-parse failed"
    fi

    {
        echo "# Hand-off views of ${HANDOFF_LEVELS:?}"
        echo "# generator  scripts/handoff.sh (make handoff)"
        echo "# commit     $commit"
        echo "# columns    bytes, SHA-256, path below $dir"
        (
            cd "$dir" || exit 1
            find . -type f ! -name 'MANIFEST.txt*' | sed 's|^\./||' | LC_ALL=C sort | while read -r path ; do
                size=$(stat -c %s "$path") && hash=$(sha256sum "$path") || exit 1
                printf '%12d  %s  %s\n' "$size" "${hash%% *}" "$path"
            done
        )
    } > "$manifest.new" || fail "manifest not written"
    mv "$manifest.new" "$manifest"
    echo "HANDOFF manifest $manifest: $(grep -vc '^#' "$manifest") files"
}

case $step in
    inputs)   inputs ;;
    level)    level ;;
    readback) readback "$@" ;;
    manifest) manifest ;;
    *)        fail "unknown step $step" ;;
esac
