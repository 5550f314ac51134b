#!/usr/bin/env bash
# Coder lane unit bench
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${LANE_WORK:-$root/build/lane/sim}
seed=${LANE_SEED:-1}
mkdir -p "$work"
cd "$root"

sources=(
  rtl/lane_table.sv
  rtl/coder_lane_measure.sv
  rtl/coder_lane_fields.sv
  rtl/coder_lane.sv
  rtl/clock_gate.sv
  tb/cells/sg13g2_slgcp_1.v
  tests/lane/coder_lane_tb.sv
)
sets=(mixed offsets)
status=0

# Check that the committed vectors are up to date
echo "lane: regenerating the committed vectors"
python3 tests/lane/gen_vectors.py --cases "$work/cases" || exit 1
for name in "${sets[@]}"; do
  if ! cmp -s "$work/cases/$name.txt" "tests/cases/lane/$name.txt"; then
    echo "lane: tests/cases/lane/$name.txt differs from the generator's output"
    status=1
  fi
done

# Generate the vectors for this seed from the reference coder
echo "lane: generating vectors (seed $seed)"
python3 tests/lane/gen_vectors.py "$work/vectors.txt" --seed "$seed" || exit 1

# Build under Verilator
echo "lane: building with Verilator"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module coder_lane_tb -Mdir "$work/verilator" -j 4 "${sources[@]}" \
    > "$work/verilator_build.log" 2>&1; then
  tail -20 "$work/verilator_build.log"
  echo "lane: FAIL (Verilator build)"
  exit 1
fi

# Run one vector file and check that it passes
run_vectors() {
  local name=$1
  shift
  echo "lane: running $name under Verilator"
  "$work/verilator/Vcoder_lane_tb" "$@" +period_ns=8.695 > "$work/$name.log" 2>&1
  grep -E "^(test|  rate|  done|BENCH)" "$work/$name.log"
  [ "$(grep -E "^BENCH" "$work/$name.log" | tail -1)" = "BENCH PASS" ] || status=1
}

run_vectors seed$seed +vectors="$work/vectors.txt" +seed="$seed"
for name in "${sets[@]}"; do
  run_vectors "$name" +vectors="tests/cases/lane/$name.txt" +seed=1
done

# Check that a wrong expectation is caught
echo "lane: running with one expected word corrupted"
"$work/verilator/Vcoder_lane_tb" +vectors="$work/vectors.txt" +seed="$seed" +corrupt \
  > "$work/corrupt.log" 2>&1
if grep -q "^BENCH FAIL" "$work/corrupt.log"; then
  grep "^BENCH FAIL" "$work/corrupt.log"
  echo "lane: corrupted expectation caught"
else
  echo "lane: corrupted expectation was not caught"
  status=1
fi

# Run the four-state simulator
echo "lane: running under the four-state simulator"
printf '%s\n' "${sources[@]}" > "$work/sources.f"
if tools/sim4.sh "$work/sources.f" coder_lane_tb "$seed" +vectors="$work/vectors.txt" +seed="$seed" \
    > "$work/sim4_run.log" 2>&1; then
  grep -E "^(test|  rate|BENCH)" "$work/sim4_run.log"
  [ "$(grep -E "^BENCH" "$work/sim4_run.log" | tail -1)" = "BENCH PASS" ] || status=1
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
