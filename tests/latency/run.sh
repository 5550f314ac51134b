#!/bin/bash
# Bank read latency probe in RTL
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/latency}
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

echo "latency: building the probe"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  -j 4 --top-module latency_tb -Mdir "$build/obj" +define+FUNCTIONAL \
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$root/tb/cells/sg13g2_slgcp_1.v" \
  "$root/rtl/clock_gate.sv" "$root/rtl/sram_512x32.sv" "$root/rtl/round_robin_pick.sv" \
  "$root/rtl/bank_write_queue.sv" "$root/rtl/bank_crossbar.sv" "$root/rtl/bank_station.sv" \
  "$root/rtl/reorder_reader.sv" "$root/tests/latency/latency_tb.sv" > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -30 "$build/build.log"
  echo "FAIL latency: build"
  exit 1
fi

echo "latency: running"
"$build/obj/Vlatency_tb" "$@" | tee "$build/run.log"
if grep -q "^PASS latency" "$build/run.log" && ! grep -q "^FAIL" "$build/run.log"; then
  exit 0
fi
exit 1
