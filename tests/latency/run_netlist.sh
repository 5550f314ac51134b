#!/usr/bin/env bash
# Bank read latency probe on the chip netlist
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
flow=${FLOW_DIR:-$root/build/flow}
top_results=$flow/eudialyte/results/ihp-sg13g2/eudialyte/base
lane_results=$flow/coder_lane/results/ihp-sg13g2/coder_lane/base
work=${LATENCY_WORK:-$root/build/checks/latency_netlist}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
cd "$root"
mkdir -p "$work"

fail() {
  echo "FAIL latency-netlist: $1"
  exit 1
}

# Pick the netlists: CHIP_NETLIST and LANE_NETLIST, else the last stage
# that each level reached
top_netlist=${CHIP_NETLIST:-$(scripts/netlist.sh "$top_results")} || fail "no chip netlist"
lane_netlist=${LANE_NETLIST:-$(scripts/netlist.sh "$lane_results")} || fail "no lane netlist"
for netlist in "$top_netlist" "$lane_netlist"; do
  [ -f "$netlist" ] || fail "$netlist not found"
done
echo "latency: chip netlist $top_netlist"
echo "latency: lane netlist $lane_netlist"

# Probe points
# Launch at the reader's request register (tag_valid[0], tag_link[0],
# rd_addr), capture at its return buffer (write_pointer, buffer) and its
# next-page register (link_known, link_page). Bank contents come from the
# pins of each bank's macro.
reader=u_reorder_reader
probes=$work/latency_probes.svh
: > "$probes"

# $1 bench signal, $2 flop name in the RTL
grep -oE "^ *sg13g2_[a-z0-9_]+ \\\\$reader\\.[^ ]+" "$top_netlist" | awk '{ print $2 }' > "$work/reader_flops.txt"
probe() {
  local name
  name=$(want="\\$reader.$2\$" awk 'index($0, ENVIRON["want"]) == 1 { print; exit }' "$work/reader_flops.txt")
  if [ -z "$name" ]; then
    echo "latency: flop $reader.$2 not found in the netlist"
    return 1
  fi
  echo "  assign $1 = dut.$name .Q;" >> "$probes"
}

missing=0
probe probe_valid 'tag_valid[0]' || missing=1
probe probe_link 'tag_link[0]' || missing=1
probe probe_link_known link_known || missing=1
for bit in $(seq 0 11); do
  probe "probe_addr[$bit]" "rd_addr[$bit]" || missing=1
done
for bit in 0 1; do
  probe "probe_write_pointer[$bit]" "write_pointer[$bit]" || missing=1
done
for bit in $(seq 0 127); do
  probe "probe_buffer[$bit]" "buffer[$bit]" || missing=1
done
for bit in $(seq 0 6); do
  probe "probe_link_page[$bit]" "link_page[$bit]" || missing=1
done
for bank in $(seq 0 7); do
  macro="gen_bank[$bank].u_bank_station.u_sram.u_macro"
  if ! grep -qF "\\$macro " "$top_netlist"; then
    echo "latency: macro $macro not found in the netlist"
    missing=1
  fi
  for pin in CLK MEN WEN ADDR DIN; do
    signal=sram_$(echo "$pin" | tr 'A-Z' 'a-z')
    echo "  assign $signal[$bank] = dut.\\$macro .A_$pin;" >> "$probes"
  done
done
[ $missing -eq 0 ] || fail "probe points missing"
echo "latency: $(wc -l < "$probes") probe points in $probes"

# List the sources: kit cells, SRAM models, netlists, bench
{
  echo "+define+FUNCTIONAL"
  echo "+incdir+$work"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "$kit/sg13g2_io/verilog/sg13g2_io.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  echo "$root/tests/cells/bondpad_70x70.v"
  echo "$lane_netlist"
  echo "$top_netlist"
  echo tests/latency/latency_netlist_tb.sv
} > "$work/files.f"

# Run a small noise frame; arguments go to the bench as plusargs
# The kit's cell models run without their specify blocks, so the netlist is
# simulated with zero delay.
log=$work/run.log
echo "latency: running, log in $log"
timeout 1800 tools/sim4.sh "$work/files.f" latency_netlist_tb 1 +nospecify "$@" > "$log" 2>&1
status=$?
grep -E '^(latency:|LATENCY|  reads)' "$log"
[ $status -eq 124 ] && echo "latency: timed out"
if [ $status -ne 0 ] || ! grep -q '^PASS latency_netlist' "$log"; then
  grep -q '^FAIL latency_netlist' "$log" || tail -n 5 "$log"
  echo "FAIL latency-netlist"
  exit 1
fi
echo "PASS latency-netlist"
