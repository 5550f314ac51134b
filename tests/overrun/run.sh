#!/usr/bin/env bash
# Lane overrun runs: ./run.sh [--rtl DIR --build DIR] [forced|stress] [+plusarg ...]

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

rtl=rtl
build=build/overrun_test
parts="forced stress"
extra=()
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) rtl=$2; shift ;;
    --build) build=$2; shift ;;
    forced|stress) parts=$1 ;;
    +*) extra+=("$1") ;;
    *) echo "usage: $0 [--rtl DIR --build DIR] [forced|stress] [+plusarg ...]"; exit 2 ;;
  esac
  shift
done

sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
start=$(date +%s)

# List the sources
mkdir -p "$build"
{
  echo "+define+FUNCTIONAL"
  ls "$rtl"/*.sv
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  ls tb/cells/*.v
  echo tb/pixel_driver.sv
  echo tb/status_monitor.sv
  echo tests/overrun/queue_probe.sv
  echo tests/overrun/overrun_tb.sv
} > "$build/files.f"

# Build at -O1 in split functions, as the top bench does
echo "overrun: building from $rtl into $build"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module overrun_tb -j 4 -Mdir "$build/obj" -f "$build/files.f" \
    --output-split-cfuncs 1000 --output-groups 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "overrun: build failed, see $build/build.log"
  echo "FAIL"
  exit 1
fi
echo "overrun: built in $(( $(date +%s) - start )) s"

# Forced losses: name and arguments
# Each run sends three frames from reset; frame 0 loses one group.
n64=overrun/noise_64x24
n1024=overrun/noise_1024x4
e64=overrun/extreme_64x24
forced_runs=(
  "hl1_end +force_band=4 +force_precinct=2 +frames=3 +frame0=$n64 +expect0=${n64}_end2 +frame1=$n64 +frame2=$n64"
  "ll2_end +force_band=0 +force_precinct=5 +frames=3 +frame0=$n64 +expect0=${n64}_end5 +frame1=$n64 +frame2=$n64"
  "hh1_end +force_band=6 +force_precinct=0 +frames=3 +frame0=$n64 +expect0=${n64}_end0 +frame1=$n64 +frame2=$n64"
  "hh2_end +force_band=3 +force_precinct=0 +frames=3 +frame0=$n1024 +expect0=${n1024}_end0 +frame1=$n1024 +frame2=$n1024"
  "lh1_group +force_band=5 +force_precinct=1 +force_group=5 +truncated=0 +frames=3 +frame0=$n64 +expect0=${n64}_lh1 +frame1=$n64 +frame2=$n64"
  "hl2_group +force_band=1 +force_precinct=0 +force_group=7 +truncated=0 +frames=3 +frame0=$n1024 +expect0=${n1024}_hl2 +frame1=$n1024 +frame2=$n1024"
  "hl1_end_cut +force_band=4 +force_precinct=1 +flags=24 +lost=896 +frames=3 +frame0=${e64}_cut10 +image0=$e64 +height0=24 +frame1=$e64 +frame2=$e64"
)

# Stress without a forced loss: name and arguments
e1024=overrun/extreme_1024x24
stress_runs=(
  "rate_noise1024 +frames=1 +frame0=workload +repeat=2"
  "rate_extreme1024 +frames=1 +frame0=$e1024 +repeat=2"
  "rate_64 +frames=2 +frame0=$n64 +frame1=$e64 +repeat=4"
  "rate_80 +frames=2 +frame0=overrun/noise_80x24 +frame1=overrun/extreme_80x24 +repeat=3"
  "widths +frames=4 +frame0=$e1024 +frame1=$e64 +frame2=workload +frame3=$n64"
  "stall_mid1024 +stall=mid +frames=2 +frame0=workload +frame1=$e1024"
  "stall_whole64 +stall=whole +frames=1 +frame0=$e64 +repeat=4"
  "stall_pulse +stall=pulse +frames=2 +frame0=$e64 +frame1=$e1024 +repeat=2"
  "cut64 +frames=6 +frame0=${e64}_cut3 +image0=$e64 +height0=24 +frame1=$e64 +frame2=${e64}_cut7 +image2=$e64 +height2=24 +frame3=$e64 +frame4=${e64}_cut23 +image4=$e64 +height4=24 +frame5=$e64"
  "cut1024 +frames=4 +frame0=${e1024}_cut7 +image0=$e1024 +height0=24 +frame1=$e1024 +frame2=${e1024}_cut23 +image2=$e1024 +height2=24 +frame3=$e1024"
)

# Run one entry and judge it: its last line must be BENCH PASS
run_one() {
  local part=$1
  local name=${2%% *}
  local args=${2#* }
  local log="$build/${part}_$name.log"
  # shellcheck disable=SC2086
  "$build/obj/Voverrun_tb" "+mode=$part" $args "${extra[@]}" > "$log" 2>&1
  if grep -q 'BENCH FAIL' "$log" || [ "$(grep -v '^- ' "$log" | tail -n 1)" != "BENCH PASS" ]; then
    echo "overrun: $part $name FAIL: $(grep -h 'BENCH FAIL' "$log" | head -n 1)"
  else
    echo "overrun: $part $name pass: $(grep -h '^overrun: .*precincts exact' "$log" | sed 's/^overrun: //')"
  fi
}
export -f run_one
export build
extra_text="${extra[*]:-}"

results=$build/results.txt
: > "$results"
for part in $parts; do
  if [ "$part" = forced ]; then
    list=("${forced_runs[@]}")
  else
    list=("${stress_runs[@]}")
  fi
  echo "overrun: $part runs (${#list[@]}) on 4 threads"
  printf '%s\n' "${list[@]}" | xargs -P 4 -I{} bash -c 'extra=($0); run_one '"$part"' "$1"' "$extra_text" {} \
    | tee -a "$results"
done

# Worst head waits of the stress runs
if [[ " $parts " == *" stress "* ]]; then
  for level in level1 level2; do
    worst=$(grep -h "^FIGURE ${level}_head_wait" "$build"/stress_*.log | awk '{print $3}' | sort -n | tail -n 1)
    group=$(grep -h "^FIGURE ${level}_group_head_wait" "$build"/stress_*.log | awk '{print $3}' | sort -n | tail -n 1)
    margin=$(grep -h "^FIGURE ${level}_margin" "$build"/stress_*.log | awk '{print $3}' | sort -n | head -n 1)
    limit=$(grep -h "^overrun: $level worst head wait" "$build"/stress_*.log | head -n 1 | sed 's/.*limit of \([0-9]*\).*/\1/')
    echo "overrun: stress $level worst head wait ${worst:-none} cycles (${group:-none} with a group at the head), limit ${limit:-none}, least margin ${margin:-none}"
  done
fi

echo "overrun: $(( $(date +%s) - start )) s in all"
if grep -q 'FAIL' "$results"; then
  echo "FAIL"
  exit 1
fi
echo "PASS"
