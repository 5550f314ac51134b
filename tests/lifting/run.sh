#!/usr/bin/env bash
# Lifting unit bench
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
repo="$(cd "$here/../.." && pwd)"
work="${BUILD_DIR:-$repo/build/lifting}/bench"
sram="${PDK_ROOT:?set PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
seed="${SEED:-1}"

# Write the vectors
echo "== vectors (seed $seed)"
rm -rf "$work/cases"
python3 "$here/gen_vectors.py" --out "$work/cases" --seed "$seed" "$@"

# Build the bench
echo "== build"
verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 \
  --top-module tb_lifting -Mdir "$work/obj" -o tb_lifting \
  +define+FUNCTIONAL \
  "$repo/tb/cells/sg13g2_slgcp_1.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  "$repo/rtl/clock_gate.sv" \
  "$repo/rtl/sram_512x32.sv" \
  "$repo/rtl/sram_256x48.sv" \
  "$repo/rtl/lifting_horizontal.sv" \
  "$repo/rtl/lifting_vertical.sv" \
  "$repo/rtl/lifting_l1.sv" \
  "$repo/rtl/lifting_l2.sv" \
  "$here/tb_lifting.sv" > "$work/build.log" 2>&1 || { tail -40 "$work/build.log"; echo "FAIL build"; exit 1; }

# Run every case
failed=0
for folder in "$work"/cases/*/; do
  name="$(basename "$folder")"
  echo "== case $name"
  if "$work/obj/tb_lifting" +case="$folder" > "$work/$name.log" 2>&1 && grep -q "^PASS" "$work/$name.log"; then
    grep -E "^(cycle|[0-9]+ cycles|PASS)" "$work/$name.log"
  else
    grep -E "^(cycle|ERROR|[0-9]+ cycles|FAIL)|Fatal" "$work/$name.log" | head -20
    echo "FAIL $name"
    failed=$((failed + 1))
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "FAIL: $failed case(s)"
  exit 1
fi
echo "PASS: every case"
