#!/bin/bash
# Spill buffer unit bench
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/buffer/bench}
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"
tests=${*:-"chains conflict exhaust slots truncate highwater rate chains:3 chains:6 conflict:6"}

sources=(
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$root/tb/cells/sg13g2_slgcp_1.v"
  "$root/rtl/clock_gate.sv"
  "$root/rtl/sram_512x32.sv"
  "$root/rtl/round_robin_pick.sv"
  "$root/rtl/bank_write_queue.sv"
  "$root/rtl/bank_crossbar.sv"
  "$root/rtl/bank_station.sv"
  "$root/rtl/bucket_manager.sv"
  "$root/rtl/reorder_reader.sv"
  "$root/tests/buffer/buffer_tb.sv"
)

# Build one model for each lane count
build_lanes() {
  local lanes=$1
  if [ ! -x "$build/lanes$lanes/Vbuffer_tb" ]; then
    echo "buffer: building the bench with $lanes lanes"
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 \
      --top-module buffer_tb -GN_LANES=$lanes -Mdir "$build/lanes$lanes" +define+FUNCTIONAL \
      "${sources[@]}" > "$build/build$lanes.log" 2>&1 || { tail -30 "$build/build$lanes.log"; return 1; }
  fi
}

rm -rf "$build"/lanes*
failed=0
passed=0
for entry in $tests; do
  name=${entry%%:*}
  lanes=4
  [ "$entry" != "$name" ] && lanes=${entry##*:}
  if ! build_lanes "$lanes"; then
    echo "FAIL buffer: build with $lanes lanes"
    exit 1
  fi
  log="$build/$name.$lanes.log"
  echo "buffer: running $name with $lanes lanes"
  "$build/lanes$lanes/Vbuffer_tb" +test=$name +verilator+seed+$((lanes * 7 + 1)) +verilator+rand+reset+2 \
    ${BENCH_ARGS:-} > "$log" 2>&1
  grep -v "^- " "$log" | sed 's/^/  /'
  if grep -q "^PASS buffer $name" "$log" && ! grep -q "^FAIL" "$log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
