#!/usr/bin/env bash
# Scan shift simulation
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
flow=${FLOW_DIR:-$root/build/flow}
top_results=$flow/eudialyte/results/ihp-sg13g2/eudialyte/base
lane_results=$flow/coder_lane/results/ihp-sg13g2/coder_lane/base
work=${SCAN_WORK:-$root/build/checks/scan_shift}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
cd "$root"
mkdir -p "$work"

fail() {
  echo "FAIL scan-shift: $1"
  exit 1
}

# Pick the netlists: CHIP_NETLIST and LANE_NETLIST, else the last stage
# that each level reached
top_netlist=${CHIP_NETLIST:-$(scripts/netlist.sh "$top_results")} || fail "no chip netlist"
lane_netlist=${LANE_NETLIST:-$(scripts/netlist.sh "$lane_results")} || fail "no lane netlist"
for netlist in "$top_netlist" "$lane_netlist"; do
  [ -f "$netlist" ] || fail "$netlist not found"
done
echo "scan: chip netlist $top_netlist"
echo "scan: lane netlist $lane_netlist"

# Pick the chip's chain report: CHIP_CHAINS, else the one of its placement
# A layout change that stitches new flops writes a report of its own.
top_chains=${CHIP_CHAINS:-$top_results/scan_chains.txt}
echo "scan: chip chain report $top_chains"

# Read the chain lengths: every line must name a chain
# $1 report, $2 expected chain count; prints the plusargs
chain_lengths() {
  local report=$1
  local expected=$2
  [ -f "$report" ] || { echo "scan: $report not found" >&2; return 1; }
  awk -v expected="$expected" '
    $1 == "chain" && $3 == "length" && $4 ~ /^[0-9]+$/ && $5 == "lockups" {
      printf "+length%d=%d ", $2, $4
      count++
      next
    }
    NF > 0 { print "scan: unparsed line in the report: " $0 > "/dev/stderr"; bad = 1 }
    END { if (bad || count != expected) exit 1 }
  ' "$report"
}
top_lengths=$(chain_lengths "$top_chains" 4) \
  || fail "chip chain report $top_chains does not list four chains"
lane_lengths=$(chain_lengths "$lane_results/scan_chains.txt" 1) \
  || fail "lane chain report $lane_results/scan_chains.txt does not list one chain"
awk '{ printf "scan: chip chain %s length %s, %s lockup latches\n", $2, $4, $6 }' "$top_chains"
awk '{ printf "scan: lane chain length %s, %s lockup latches\n", $4, $6 }' "$lane_results/scan_chains.txt"

# See that the lane's netlist carries its own chain
if ! grep -q '(scan_in)' "$lane_netlist" || ! grep -Eq '\(scan_out\)|assign scan_out = [^0-9]' "$lane_netlist"; then
  echo "scan: the lane netlist has no stitched chain: scan_in or scan_out is unconnected"
fi

# Count the flops against the chains
# Every flop of either netlist must sit on a chain, and each lane copy adds
# the lane's chain to a chip chain. Spare flops, named spare_*, are counted
# apart. Each must stand outside the chains with its inputs on tie cells and
# its outputs open.
count_cells() {
  grep -cE "^ *$1 " "$2"
}
lane_flops=$(awk -f tests/scan_shift/flops.awk "$lane_netlist") || fail "flops of $lane_netlist unread"
chip_flops=$(awk -f tests/scan_shift/flops.awk "$top_netlist") || fail "flops of $top_netlist unread"
read -r lane_spare lane_scan lane_plain < <(echo "$lane_flops" | awk '$1 == "flops" { print $2, $3, $4 }')
read -r chip_spare chip_scan chip_plain < <(echo "$chip_flops" | awk '$1 == "flops" { print $2, $3, $4 }')
lanes=$(count_cells 'coder_lane' "$top_netlist")
lane_length=$(awk '{ print $4 }' "$lane_results/scan_chains.txt")
chip_length=$(awk '{ sum += $4 } END { print sum }' "$top_chains")
echo "scan: lane netlist has $lane_scan scan flops, $lane_plain others and $lane_spare spare flops, its chain $lane_length"
echo "scan: chip netlist has $chip_scan scan flops, $chip_plain others, $chip_spare spare flops and $lanes lanes, its chains $chip_length in all"
counts_failed=0
if [ "$lane_plain" -ne 0 ] || [ "$chip_plain" -ne 0 ]; then
  echo "scan: flops without scan in a netlist"
  counts_failed=1
fi
spare_faults=$(printf '%s\n%s\n' "$lane_flops" "$chip_flops" | sed -n 's/^fault /scan: spare flop /p')
if [ -n "$spare_faults" ]; then
  echo "$spare_faults"
  counts_failed=1
elif [ $((lane_spare + chip_spare)) -gt 0 ]; then
  echo "scan: $((lane_spare + chip_spare)) spare flops, off the chains with each input on a tie cell and each output open"
fi
if [ "$lane_scan" -ne "$lane_length" ] || [ "$chip_length" -ne $((chip_scan + lanes * lane_length)) ]; then
  echo "scan: the chain lengths do not add up to the scan flops: lane $lane_length against $lane_scan," \
    "chip $chip_length against $((chip_scan + lanes * lane_length)) ($chip_scan and $lanes lanes of $lane_length)"
  counts_failed=1
fi

# List the sources: kit cells, SRAM models, netlists, bench
files=(
  "+define+FUNCTIONAL"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_io/verilog/sg13g2_io.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$root/tests/cells/bondpad_70x70.v"
  "$lane_netlist"
)
printf '%s\n' "${files[@]}" tests/scan_shift/scan_chain_pkg.sv tests/scan_shift/lane_shift_tb.sv > "$work/lane.f"
printf '%s\n' "${files[@]}" "$top_netlist" tests/scan_shift/scan_chain_pkg.sv tests/scan_shift/chip_shift_tb.sv > "$work/chip.f"

# Shift through the lane alone, then through the chip
# The kit's cell models run without their specify blocks, so the netlist is
# simulated with zero delay.
failed=0
for level in lane chip; do
  if [ $level = lane ]; then
    lengths=$lane_lengths
  else
    lengths=$top_lengths
  fi
  log=$work/$level.log
  echo "scan: $level running, log in $log"
  timeout 1800 tools/sim4.sh "$work/$level.f" ${level}_shift_tb 1 +nospecify $lengths > "$log" 2>&1
  status=$?
  grep '^scan:' "$log"
  if [ $status -eq 124 ]; then
    echo "scan: $level timed out"
  fi
  if [ $status -ne 0 ] || ! grep -q '^PASS scan_shift' "$log"; then
    grep -q '^FAIL scan_shift' "$log" || tail -n 5 "$log"
    failed=$((failed + 1))
  fi
done

failed=$((failed + counts_failed))
if [ $failed -eq 0 ]; then
  echo "PASS scan-shift"
else
  echo "FAIL scan-shift"
  exit 1
fi
