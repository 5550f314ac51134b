#!/usr/bin/env bash
# Equivalence check

set -u

if [ $# -lt 1 ]; then
  echo "usage: tools/equiv.sh LEVEL [NETLIST], by default the last stage's netlist" >&2
  exit 2
fi
level=$1
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
design=designs/$level.json
flow_dir=${FLOW_DIR:-$root/build/flow}
threads=${EQUIV_THREADS:-4}
budget=${EQUIV_BUDGET_S:-1800}

for tool in gatesyn eqcheck python3 make; do
  if ! command -v $tool > /dev/null; then
    echo "equiv: $tool is not installed" >&2
    exit 2
  fi
done
if [ ! -f "$design" ]; then
  echo "equiv: no design description $design" >&2
  exit 2
fi

# Top module and flow settings
# A release's own settings include the chip's, so the black boxes are read
# through the flow rather than from the file.
top=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['top'])" "$design") || exit 2
config=flow/$level/config.mk
if [ ! -f "$config" ]; then
  config=flow/$top/config.mk
fi
if ! settings=$(make --no-print-directory -f "${FLOW_HOME:-/opt/orfs/flow}/Makefile" \
    DESIGN_CONFIG="$root/$config" print-SYNTH_BLACKBOXES 2>&1); then
  echo "$settings" | tail -n 5 >&2
  echo "equiv: flow settings of $config not read" >&2
  exit 2
fi
boxes=$(echo "$settings" | sed -n 's/^SYNTH_BLACKBOXES: *//p')

# Results of the level's flow variant
case $level in
  eudialyte_r2)
    results=$flow_dir/$top/results/ihp-sg13g2/$top/r2
    ;;
  *)
    results=$flow_dir/$top/results/ihp-sg13g2/$top/base
    ;;
esac

# Pick the netlist
if [ $# -ge 2 ]; then
  netlist=$2
else
  netlist=$(OPENROAD_EXE=${OPENROAD_EXE:-laypnr} scripts/netlist.sh "$results") || exit 2
fi
if [ ! -f "$netlist" ]; then
  echo "equiv: no netlist $netlist" >&2
  exit 2
fi
echo "equiv: $level (top $top${boxes:+, boxes $boxes}), $netlist against the RTL"

# Work in the real folder, inputs one below
# The checker refuses paths through links and inputs in its own folder.
mkdir -p "build/equiv/$level"
work=$(readlink -f "build/equiv/$level")
rm -rf "$work/in"
mkdir -p "$work/in"

# Libraries and sources
platform_lib=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lib
sram_lib=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lib
libs=("$platform_lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in $(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['macros']))" "$design"); do
  if [ -f "$sram_lib/${macro}_slow_1p08V_125C.lib" ]; then
    libs+=("$sram_lib/${macro}_slow_1p08V_125C.lib")
  fi
done
mapfile -t sources < <(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" "$design")
clocks=$(python3 -c "import json, sys; print(', '.join(\"'%s'\" % c['port'] for c in json.load(open(sys.argv[1]))['clocks']))" "$design")
clock_count=$(python3 -c "import json, sys; print(len(json.load(open(sys.argv[1]))['clocks']))" "$design")

# Pads as plain wires
# The pad cells' Liberty marks them as pads, which the checker keeps as
# boxes, so the constant on scan_en would stop at its pad. Both sides take
# the behavioural pad models instead.
cat tb/cells/sg13g2_IOPad*.v > "$work/in/pads.v"

# Write the reference
# Scan outputs are low in the RTL and carry the chains in the netlist, so
# they leave both sides.
box_options=()
for box in $boxes; do
  box_options+=(--blackbox "$box")
done
lib_options=()
for lib in "${libs[@]}"; do
  lib_options+=(--lib "$lib")
done
echo "equiv: writing the reference"
if ! gatesyn ref --top "$top" "${box_options[@]}" --all-boxes "${lib_options[@]}" \
    --remove-port scan_out --findings "$work/in/findings.txt" -o "$work/in/ref.v" \
    "${sources[@]}" "$work/in/pads.v" > "$work/ref.log" 2>&1; then
  tail -n 20 "$work/ref.log"
  echo "equiv: FAIL, no reference written"
  exit 2
fi
if [ ! -f "$work/in/ref.v.boxes" ]; then
  echo "/* no boxes */" > "$work/in/ref.v.boxes"
fi

# Copy the netlist
# The copy loses the scan outputs and the cells without logic (bond pads,
# pad fillers, corners and supply pads). The scan_out pads' core pins are
# tied low as the RTL ties them. Each hardened block's scan_in comes from its
# scan_in pad in both, since every chain starts with a block.
echo "equiv: copying the netlist"
python3 - "$netlist" "$work/in/net.v" $boxes <<'EOF'
import re
import sys

source, target, boxes = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()

# Drop the scan output ports
end = text.index(');')
header, body = text[:end], text[end:]
header = re.sub(r',\s*scan_out\b', '', header)
header = re.sub(r'\bscan_out\s*,\s*', '', header)
body = re.sub(r'^(\s*)output(\s+(\[[^\]]*\]\s*)?scan_out\s*;)', r'\1wire\2', body, count=1, flags=re.M)
text = header + body

# Drop the cells without logic
physical = r'bondpad_\w+|sg13g2_Filler\w*|sg13g2_Corner|sg13g2_IOPad(IO)?V(dd|ss)'
text = re.sub(r'^\s*(%s)\s+(\\\S+|\w+)\s*(\([^;]*\))?\s*;[ \t]*\n' % physical, '', text, flags=re.M)

# Tie the scan_out pads' core pins
connection = r'\.%s\s*\((?:[^()]|\([^()]*\))*\)'
def tie(match):
    statement = match.group(0)
    cell = match.group(1)
    if cell.startswith('sg13g2_IOPad') and re.search(r'\.pad\s*\(\s*scan_out\b', statement):
        statement = re.sub(connection % 'c2p', ".c2p(1'b0)", statement)
    return statement
text = re.sub(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\([^;]*?\);', tie, text, flags=re.M)
open(target, 'w').write(text)
EOF
[ $? -eq 0 ] || { echo "equiv: FAIL, netlist not copied"; exit 2; }

# Job
# With several clocks the crossings are left to the sign-off's own check.
# The chip's netlist lacks a few constant and unread registers of the RTL
# and has lockup latches on its chains, so its registers are not paired.
lib_list=$(printf "'%s', " "${libs[@]}")
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/pads.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [${lib_list%, }]"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: [$clocks]"
  echo "constants: {scan_en: 0}"
  if [ "$clock_count" -gt 1 ]; then
    echo "control_rule: off"
  fi
  if [ -n "$boxes" ]; then
    echo "mode: replace"
  fi
  echo "threads: $threads"
  echo "budget_wall_s: $budget"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

# Prove
echo "equiv: proving, at most $budget s"
start=$(date +%s)
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1)
status=$?
verdict=$(grep -h "Verdict:" "$work/run.log" | tail -n 1 | sed 's/.*Verdict: //')
echo "equiv: $level ${verdict:-no verdict} ($(($(date +%s) - start)) s, log in $work/run.log)"
if [ $status -ne 0 ]; then
  grep -h "diagnosis:" "$work/run.log" | sed 's/.*diagnosis: /equiv:   /' | head -n 8
  echo "equiv: FAIL $level"
  exit 1
fi
echo "equiv: PASS $level"
