#!/bin/sh
# Output framer unit bench: ./run.sh [--break]
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
work="$root/build/framer"
mkdir -p "$work"

echo "framer: writing expected words"
python3 "$root/tests/framer/gen_expected.py" "$work" "$@"

echo "framer: building with Verilator"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module framer_tb --Mdir "$work/obj" -o framer_tb \
  "$root/tests/framer/framer_tb.sv" \
  "$root/rtl/output_framer.sv" \
  "$root/rtl/framer_status.sv" \
  "$root/rtl/async_fifo.sv" \
  "$root/rtl/sync_cell.sv" \
  "$root/rtl/reset_sync.sv" \
  "$root/rtl/clock_mux.sv" \
  "$root/tb/cells/sg13g2_mux2_2.v" \
  "$root/rtl/clock_gate.sv" \
  "$root/rtl/clock_delay.sv" \
  "$root/tb/cells/sg13g2_slgcp_1.v" \
  "$root/tb/cells/sg13g2_inv_2.v" \
  "$root/tb/cells/sg13g2_dlygate4sd3_1.v" \
  "$root/tb/cells/sg13g2_buf_4.v" \
  > "$work/build.log" 2>&1 || { cat "$work/build.log"; echo "FAIL: build"; exit 1; }

# Run three seeds, the last from a random register state
cd "$work"
status=0
for seed in 1 2 3; do
  echo "framer: running seed $seed"
  ./obj/framer_tb +verilator+seed+$seed +verilator+rand+reset+$((seed == 3 ? 2 : 0)) > "run_$seed.log" 2>&1 || true
  grep "^framer bench\|FRAMER BENCH" "run_$seed.log"
  if ! grep -q "FRAMER BENCH PASS" "run_$seed.log" || grep -q "FAIL" "run_$seed.log"; then
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "PASS"
else
  echo "FAIL"
fi
exit $status
