#!/usr/bin/env bash
# Floorplan record of the chip
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
flow_dir=${FLOW_DIR:-$root/build/flow}
def=${RECORD_DEF:-$flow_dir/eudialyte/results/ihp-sg13g2/eudialyte/eco/6_final.def}
chip_netlist=${CHIP_NETLIST:-$(dirname "$def")/6_final.v}
lane_results=$flow_dir/coder_lane/results/ihp-sg13g2/coder_lane/base
lane_netlist=${LANE_NETLIST:-$lane_results/6_final.v}
work=${RECORD_WORK:-$root/build/floorplan_record}
page=${RECORD_PAGE:-$root/doc/floorplan_record.rst}
pending=${PENDING_FILE:-signoff/pending}
config=${RECORD_CONFIG:-}
openroad=${RECORD_OPENROAD:-openroad}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
cd "$root"
mkdir -p "$work"

fail() {
  echo "FAIL floorplan-record: $1"
  exit 1
}

# Name the configuration
# Only its rows of signoff/pending are read.
case $config in
  eudialyte | eudialyte_eco | eudialyte_spares | eudialyte_metal | eudialyte_r2) ;;
  "") fail "RECORD_CONFIG is not set; give eudialyte, eudialyte_eco, eudialyte_spares, eudialyte_metal or eudialyte_r2" ;;
  *) fail "RECORD_CONFIG=$config is no chip configuration" ;;
esac

for file in "$def" "$chip_netlist" "$lane_netlist" "$lane_results/coder_lane.lef"; do
  [ -f "$file" ] || fail "$file not found"
done
echo "record: configuration $config"
echo "record: layout $def"
echo "record: netlists $chip_netlist and $lane_netlist"

# Take the per-bank figures of a latency run
# $1 log; prints bank=cycles words
bank_figures() {
  sed -n 's/^LATENCY bank=\([0-9]*\) cycles=\([0-9]*\)$/\1=\2/p' "$1" | tr '\n' ' '
}

# Measure the read latency in RTL
echo "record: latency in RTL"
BUILD_DIR=$work/rtl tests/latency/run.sh > "$work/latency_rtl.log" 2>&1 \
  || { tail -n 20 "$work/latency_rtl.log"; fail "latency test in RTL"; }
rtl_cycles=$(bank_figures "$work/latency_rtl.log")
echo "record: RTL cycles by bank: $rtl_cycles"

# Measure it on the routed netlist
echo "record: latency on the routed netlist"
CHIP_NETLIST=$chip_netlist LANE_NETLIST=$lane_netlist LATENCY_WORK=$work/netlist \
  tests/latency/run_netlist.sh > "$work/latency_netlist.log" 2>&1 \
  || { tail -n 20 "$work/latency_netlist.log"; fail "latency test on the netlist"; }
netlist_cycles=$(bank_figures "$work/latency_netlist.log")
echo "record: netlist cycles by bank: $netlist_cycles"

for figures in "$rtl_cycles" "$netlist_cycles"; do
  [ "$(echo $figures | wc -w)" -eq 8 ] || fail "a latency run gave no figure for every bank"
done

# Name the commit of the inputs
commit=$(git rev-parse --short HEAD)
changed=$(git status --porcelain -- rtl constraints flow scripts tools designs Makefile | wc -l)
changes=""
[ "$changed" -eq 0 ] || changes=" with uncommitted changes to $changed files of the sources and scripts"

# Measure the layout and write the page
echo "record: reading the layout"
RECORD_LEFS="$flow_home/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $flow_home/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $flow_home/platforms/ihp-sg13g2/lef/sg13g2_io.lef $flow_home/platforms/ihp-sg13g2/lef/bondpad_70x70.lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef $lane_results/coder_lane.lef" \
RECORD_DEF=$def RECORD_DEF_NAME=${def#$root/} RECORD_PAGE=$page \
RECORD_CONFIG=$config RECORD_PENDING=$pending \
RECORD_RTL_CYCLES=$rtl_cycles RECORD_NETLIST_CYCLES=$netlist_cycles \
RECORD_COMMIT=$commit RECORD_CHANGES=$changes \
  timeout 1800 "$openroad" -no_init -no_splash -threads 4 -exit scripts/floorplan_record.tcl > "$work/record.log" 2>&1
status=$?
grep '^record:' "$work/record.log"
if [ $status -eq 3 ]; then
  fail "bank stages, as the line above says"
elif [ $status -ne 0 ]; then
  tail -n 5 "$work/record.log"
  fail "layout measurement"
fi
if grep -q '^record: OPEN' "$work/record.log"; then
  echo "OPEN floorplan-record: bank stages listed in $pending"
else
  echo "PASS floorplan-record"
fi
