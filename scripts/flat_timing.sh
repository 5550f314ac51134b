#!/usr/bin/env bash
# Flat timing of the chip
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
signoff_dir=${SIGNOFF_DIR:-$root/build/signoff}
flow_dir=${FLOW_DIR:-$root/build/flow}
out=${FLAT_OUT:-$root/build/flat_timing}
timer=${FLAT_TIMER:-sta}
threads=${FLAT_THREADS:-4}
modes=${FLAT_MODES:-func shift capture}
corners=${FLAT_CORNERS:-slow_1p08V_125C fast_1p32V_m40C}
constraints=${FLAT_CONSTRAINTS:-constraints}
top=eudialyte
block=coder_lane
top_results=${FLAT_CHIP_RESULTS:-$flow_dir/$top/results/ihp-sg13g2/$top/eco}
top_run=${FLAT_CHIP_RUN:-$signoff_dir/$top}
block_results=$flow_dir/$block/results/ihp-sg13g2/$block/base
block_run=$signoff_dir/$block
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
cd "$root"
mkdir -p "$out"

# Check the chip's folders
# A sign-off run named in FLAT_CHIP_RUN must exist, so that a wrong path
# never lets the flow's files stand in unnoticed.
if [ ! -d "$top_results" ]; then
  echo "FAIL flat-timing: no chip results folder $top_results"
  exit 1
fi
if [ -n "${FLAT_CHIP_RUN:-}" ] && [ ! -d "$top_run" ]; then
  echo "FAIL flat-timing: no chip sign-off run $top_run"
  exit 1
fi
echo "flat: chip results $top_results, sign-off run $top_run"

# Pick a level's netlist and parasitics at one corner
# The sign-off run's netlist and per-corner SPEF come first. Until that run
# exists, the flow's final netlist and its single SPEF stand in at every
# corner.
# $1 sign-off run, $2 the flow's results, $3 corner
pick() {
  local run=$1
  if [ -f "$run/layout/final.v" ] && [ -f "$run/parasitics/$3.spef" ]; then
    echo "$run/layout/final.v $run/parasitics/$3.spef"
  else
    echo "$2/6_final.v $2/6_final.spef"
  fi
}

# Warn of a sign-off run older than its level's layout
for entry in "$top_run:$top_results" "$block_run:$block_results"; do
  run=${entry%%:*}
  results=${entry#*:}
  if [ -f "$run/layout/final.v" ] && [ "$results/6_final.def" -nt "$run/layout/final.v" ]; then
    echo "flat: note, $results/6_final.def is newer than the sign-off run $run"
  fi
done

# Time each mode and corner in a session of its own
# With several corners loaded, a generated clock's latency mixes them.
summary=$out/summary.tsv
printf 'mode\tcorner\tsetup_wns_ns\tsetup_tns_ns\thold_wns_ns\tsetup_endpoint\thold_endpoint\tstatus\tnote\n' > "$summary"
sessions=0
failed=0
for mode in $modes; do
  for corner in $corners; do
    sessions=$((sessions + 1))
    read -r top_netlist top_spef <<< "$(pick "$top_run" "$top_results" "$corner")"
    read -r block_netlist block_spef <<< "$(pick "$block_run" "$block_results" "$corner")"
    name=${mode}_$corner
    echo "flat: $mode at $corner, chip $top_netlist $top_spef, lanes $block_netlist $block_spef"
    case "$top_spef $block_spef" in
      *6_final.spef*) echo "flat: note, a flow SPEF of one corner stands in for the sign-off run's" ;;
    esac
    rm -f "$out/$name.result"
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_TOP=$top FLAT_BLOCK=$block \
    FLAT_TOP_NETLIST=$top_netlist FLAT_TOP_SPEF=$top_spef \
    FLAT_BLOCK_NETLIST=$block_netlist FLAT_BLOCK_SPEF=$block_spef \
    FLAT_SDC=$constraints/${top}_$mode.sdc \
    FLAT_RESULT=$out/$name.result FLAT_REPORT=$out/$name.rpt \
      timeout 1800 "$timer" -no_init -no_splash -threads "$threads" -exit scripts/flat_timing.tcl 2>&1 \
      | tee "$out/$name.log" | grep --line-buffered '^flat:'
    status=${PIPESTATUS[0]}
    if [ -f "$out/$name.result" ]; then
      cat "$out/$name.result" >> "$summary"
    else
      tail -n 5 "$out/$name.log"
      printf '%s\t%s\t-\t-\t-\t-\t-\tFAIL\ttimer ended with %s\n' "$mode" "$corner" "$status" >> "$summary"
    fi
    [ "$status" -eq 0 ] || failed=$((failed + 1))
  done
done

# Print the summary
echo
column -t -s $'\t' "$summary"
echo "flat: reports and logs in $out"
if [ $failed -ne 0 ]; then
  echo "FAIL flat-timing: $failed of $sessions sessions"
  exit 1
fi
echo "PASS flat-timing"
