#!/usr/bin/env bash
# ----------------------------------------------------------------------
# flat_timing.sh
# Flat timing of both levels in every mode and corner
# ----------------------------------------------------------------------

set -uo pipefail

out=${FLAT_OUT:?}
run=${FLAT_RUN:?}
modes=${FLAT_MODES:-func shift}
corners=${FLAT_CORNERS:-slow fast}
limit=${FLAT_UNANNOTATED_LIMIT:-0}
stray_limit=${FLAT_STRAY_LIMIT:-0}
script=flow/common/flat_timing.tcl

mkdir -p "$out"
summary=$out/summary.txt
: > "$summary"
failed=0
start=$SECONDS

printf '%-5s %-4s  %8s %10s %6s  %8s %10s %6s  %8s %8s  %s\n' mode corner \
  setup_wns setup_tns fail hold_wns hold_tns fail cross_su cross_ho result | tee -a "$summary"

for mode in $modes ; do
  for corner in $corners ; do
    log=$out/${mode}_${corner}.log
    sdc_name=FLAT_SDC_$mode
    libs_name=FLAT_LIBS_$corner
    top_spef_name=FLAT_TOP_SPEF_$corner
    partition_spef_name=FLAT_PARTITION_SPEF_$corner
    sdc=${!sdc_name:-}
    libs=${!libs_name:-}
    top_spef=${!top_spef_name:-}
    partition_spef=${!partition_spef_name:-}

    # Inputs
    missing=()
    for file in "$sdc" $libs "${FLAT_TOP_NETLIST:-}" "${FLAT_PARTITION_NETLIST:-}" "$top_spef" "$partition_spef" ; do
      if [ -z "$file" ] || [ ! -s "$file" ] ; then
        missing+=("${file:-(not set)}")
      fi
    done
    if [ ${#missing[@]} -gt 0 ] || [ -z "$libs" ] ; then
      printf 'FLAT %s %s FAIL missing input %s\n' "$mode" "$corner" "${missing[*]:-(no Liberty)}" | tee "$log"
      printf '%-5s %-4s  %s\n' "$mode" "$corner" "FAIL missing input" | tee -a "$summary"
      failed=1
      continue
    fi

    # One session for each mode and corner
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_LIBS="$libs" FLAT_SDC=$sdc FLAT_OUT=$out \
    FLAT_TOP_SPEF=$top_spef FLAT_PARTITION_SPEF=$partition_spef FLAT_UNANNOTATED_LIMIT=$limit \
      $run $script > "$log" 2>&1
    status=$?

    # A session passes only with exit 0, its own PASS line and a
    # complete line of figures.
    figures=$(grep -E "^FLAT $mode +$corner +setup " "$log" | tail -1)
    fields=$(awk '{ print NF }' <<< "$figures")
    result=PASS
    if [ "$status" -ne 0 ] || ! grep -q "^FLAT $mode $corner PASS$" "$log" ; then
      result=FAIL
    fi
    if [ "${fields:-0}" -ne 17 ] ; then
      result=FAIL
      echo "FLAT $mode $corner FAIL no line of figures in $log"
    fi

    # Parasitics that reach pins the netlist lacks, in all and on the
    # nets through a partition pin
    strays=$(grep -c 'has no pin' "$log")
    if [ "$strays" -gt "$stray_limit" ] ; then
      result=FAIL
      echo "FLAT $mode $corner FAIL $strays parasitic pins not in the netlist, more than $stray_limit"
    fi
    boundary_nets=$out/${mode}_${corner}.boundary_nets
    if [ -s "$boundary_nets.top" ] && [ -s "$boundary_nets.partition" ] ; then
      boundary_strays=0
      for level in top partition ; do
        spef_name=FLAT_$(tr a-z A-Z <<< "$level")_SPEF_$corner
        found=$(grep -F "${!spef_name}: net " "$log" | grep -oE 'net \S+ has no pin' | awk '{ print $2 }' \
          | grep -cxF -f "$boundary_nets.$level")
        boundary_strays=$((boundary_strays + found))
      done
      if [ "$boundary_strays" -gt 0 ] ; then
        result=FAIL
        echo "FLAT $mode $corner FAIL $boundary_strays parasitic pins not in the netlist on nets through a partition pin"
      fi
    else
      boundary_strays=unknown
      result=FAIL
      echo "FLAT $mode $corner FAIL no list of the nets through a partition pin"
    fi

    if [ "${fields:-0}" -eq 17 ] ; then
      read -r _ _ _ _ setup_wns setup_tns setup_fail _ hold_wns hold_tns hold_fail _ cross_setup cross_hold _ \
        unannotated partial <<< "$figures"
      printf '%-5s %-4s  %8s %10s %6s  %8s %10s %6s  %8s %8s  %s\n' "$mode" "$corner" \
        "$setup_wns" "$setup_tns" "$setup_fail" "$hold_wns" "$hold_tns" "$hold_fail" \
        "$cross_setup" "$cross_hold" "$result" | tee -a "$summary"
    else
      printf '%-5s %-4s  %s\n' "$mode" "$corner" "$result (exit $status)" | tee -a "$summary"
    fi
    grep -E "^FLAT $mode $corner FAIL" "$log"
    if [ "${fields:-0}" -eq 17 ] ; then
      echo "  $mode $corner: $unannotated drivers without parasitics, $partial in part, $strays parasitic pins not in the netlist"
      echo "  $mode $corner: on nets through a partition pin, $(grep -oE 'unannotated drivers on them [0-9]+' "$log" | awk '{ print $NF }') drivers without parasitics, $boundary_strays parasitic pins not in the netlist"
      echo "  $mode $corner: on nets to an output port, $(grep -oE 'unannotated drivers on nets to an output port: [0-9]+' "$log" | awk '{ print $NF }') drivers without parasitics"
      grep -E "^FLAT $mode $corner clock gap" "$log" | sed 's/^FLAT /  /'
    fi
    [ "$result" = PASS ] || failed=1
  done
done

echo "flat timing took $((SECONDS - start)) s, logs in $out" | tee -a "$summary"
if [ "$failed" -ne 0 ] ; then
  echo "FLAT TIMING FAIL" | tee -a "$summary"
  exit 1
fi
echo "FLAT TIMING PASS" | tee -a "$summary"
