#!/usr/bin/env bash
# Top testbench runs

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=build/bench
period_ns=8.695
all_runs="workload rate edges stall lastpause cut rows packets settings resets clockstop pagecut"
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

selftest=0
if [ "${1:-}" = "--selftest" ]; then
  selftest=1
  shift
fi
runs=${*:-$all_runs}

# List the sources: design, kit SRAM models, own cell models, bench
mkdir -p "$build"
{
  echo "+define+FUNCTIONAL"
  ls rtl/*.sv
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  ls tb/cells/*.v
  echo tb/pixel_driver.sv
  echo tb/link_receiver.sv
  echo tb/status_monitor.sv
  echo tb/eudialyte_tb.sv
} > "$build/files.f"

# Build at -O1 in split functions: the inlined bench tasks form one large
# function that takes minutes to compile at the default optimization.
echo "bench: building into $build"
if [ -z "${BENCH_NO_BUILD:-}" ] && ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module eudialyte_tb -j 4 -Mdir "$build/obj" -f "$build/files.f" \
    --output-split-cfuncs 1000 --output-groups 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "bench: build failed, see $build/build.log"
  exit 1
fi

# Judge one run: its last line must be BENCH PASS, with no BENCH FAIL before it
judge() {
  local log=$1
  local last
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if grep -q 'BENCH FAIL' "$log" || [ "$last" != "BENCH PASS" ]; then
    return 1
  fi
  return 0
}

run_one() {
  local name=$1
  local log=$2
  shift 2
  local start end
  start=$(date +%s.%N)
  "$build/obj/Veudialyte_tb" "+test=$name" "$@" "+period_ns=$period_ns" > "$log" 2>&1
  end=$(date +%s.%N)
  elapsed=$(echo "$end - $start" | bc)
}

failed=0

# Self-test: every checker must catch its wrong expectation
if [ $selftest -eq 1 ]; then
  # Each entry is a run and the wrong expectation that it is given
  checks="workload:word workload:crc edges:gap edges:ready edges:edge workload:hold workload:status
          workload:alarm workload:figure stall:marker cut:busy workload:watchdog"
  for entry in $checks; do
    name=${entry%%:*}
    what=${entry##*:}
    log="$build/selftest_${name}_$what.log"
    run_one "$name" "$log" "+inject=$what"
    reason=$(grep -m 1 'BENCH FAIL' "$log")
    if judge "$log" || [ -z "$reason" ]; then
      echo "selftest $what on $name: NOT CAUGHT ($log)"
      failed=$((failed + 1))
    else
      echo "selftest $what on $name: caught: ${reason#BENCH FAIL: }"
    fi
  done
  echo "selftest: $(($(echo $checks | wc -w) - failed)) passed, $failed failed"
  [ $failed -eq 0 ]
  exit
fi

# Runs
total=0
for name in $runs; do
  log="$build/$name.log"
  echo "bench: $name running"
  run_one "$name" "$log"
  total=$(echo "$total + $elapsed" | bc)
  grep '^FIGURE' "$log" | sed 's/^/bench:   /'
  if judge "$log"; then
    printf 'bench: %s PASS in %.1f s\n' "$name" "$elapsed"
  else
    reason=$(grep -m 1 'BENCH FAIL' "$log" || grep -v '^- ' "$log" | tail -n 1)
    printf 'bench: %s FAIL in %.1f s: %s\n' "$name" "$elapsed" "$reason"
    failed=$((failed + 1))
  fi
done
count=$(echo $runs | wc -w)
printf 'bench: %d passed, %d failed, %.1f s of runs\n' $((count - failed)) $failed "$total"
[ $failed -eq 0 ]
