#!/usr/bin/env bash
# Reset X check
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${XCHECK_WORK:-$root/build/checks/reset_xcheck}
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rtl=${XCHECK_RTL:-rtl}
cd "$root"
mkdir -p "$work"

# Take the RTL from XCHECK_RTL, the patched copy for a layout change
if ! ls "$rtl"/*.sv > /dev/null 2>&1; then
  echo "FAIL reset-xcheck: no RTL in $rtl"
  exit 1
fi
echo "xcheck: RTL from $rtl"

# List the sources
{
  echo "+define+FUNCTIONAL"
  ls "$rtl"/*.sv
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  ls tb/cells/*.v
  echo tests/reset_xcheck/reset_xcheck_tb.sv
} > "$work/files.f"

# Run each case; extra arguments go to every run
cases=("clocks +late_ns=0" "late +late_ns=300")
failed=0
for entry in "${cases[@]}"; do
  name=${entry%% *}
  log="$work/$name.log"
  echo "xcheck: $name running, log in $log"
  timeout 1200 tools/sim4.sh "$work/files.f" reset_xcheck_tb 1 ${entry#* } "$@" > "$log" 2>&1
  status=$?
  grep '^xcheck:' "$log" | sed "s/^xcheck:/xcheck: $name:/"
  if [ $status -ne 0 ] || ! grep -q '^PASS reset_xcheck' "$log"; then
    [ $status -eq 124 ] && echo "xcheck: $name timed out"
    grep -q '^FAIL reset_xcheck' "$log" || tail -n 5 "$log"
    echo "xcheck: $name FAIL"
    failed=$((failed + 1))
  else
    echo "xcheck: $name PASS"
  fi
done

if [ $failed -eq 0 ]; then
  echo "PASS reset-xcheck"
else
  echo "FAIL reset-xcheck: $failed of ${#cases[@]} cases"
  exit 1
fi
