#!/usr/bin/env bash
# Coder lane unit bench
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${LANE_WORK:-$root/build/lane/sim}
seed=${LANE_SEED:-1}
mkdir -p "$work"
cd "$root"

sources=(
  rtl/coder_lane_measure.sv
  rtl/coder_lane_fields.sv
  rtl/coder_lane.sv
  rtl/clock_gate.sv
  tb/cells/sg13g2_slgcp_1.v
  tests/lane/coder_lane_tb.sv
)
status=0

# Generate the vectors from the reference coder
echo "lane: generating vectors (seed $seed)"
python3 tests/lane/gen_vectors.py "$work/vectors.txt" --seed "$seed" --names "$work/names.txt" || exit 1
plusargs=(+vectors="$work/vectors.txt" +names="$work/names.txt" +seed="$seed")

# Build and run under Verilator
echo "lane: building with Verilator"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module coder_lane_tb -Mdir "$work/verilator" -j 4 "${sources[@]}" \
    > "$work/verilator_build.log" 2>&1; then
  tail -20 "$work/verilator_build.log"
  echo "lane: FAIL (Verilator build)"
  exit 1
fi
echo "lane: running under Verilator"
if "$work/verilator/Vcoder_lane_tb" "${plusargs[@]}" | tee "$work/verilator_run.log"; then
  grep -q "^PASS" "$work/verilator_run.log" || status=1
else
  status=1
fi

# Check that a wrong expectation is caught
echo "lane: running under Verilator with one expected word corrupted"
if "$work/verilator/Vcoder_lane_tb" "${plusargs[@]}" +corrupt > "$work/verilator_corrupt.log" 2>&1; then
  echo "lane: corrupted expectation was not caught"
  status=1
else
  grep "^ERROR" "$work/verilator_corrupt.log" | head -1
  echo "lane: corrupted expectation caught"
fi

# Run the four-state simulator
echo "lane: running under the four-state simulator"
printf '%s\n' "${sources[@]}" > "$work/sources.f"
if tools/sim4.sh "$work/sources.f" coder_lane_tb "$seed" "${plusargs[@]}" > "$work/sim4_run.log" 2>&1; then
  grep -E "^(test|  rate|PASS|FAIL|ERROR)" "$work/sim4_run.log"
  grep -q "^PASS" "$work/sim4_run.log" || status=1
else
  tail -20 "$work/sim4_run.log"
  status=1
fi

if [ "$status" -eq 0 ]; then
  echo "lane: PASS"
else
  echo "lane: FAIL"
fi
exit "$status"
