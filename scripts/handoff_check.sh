#!/usr/bin/env bash
# Read-back of the hand-off views
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
folder=$(cd "${HANDOFF:-$root/build/handoff}" && pwd)
threads=${CHECK_THREADS:-4}
corners=${CHECK_CORNERS:-slow typ fast}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
work=$folder/check
mkdir -p "$work"
rm -f "$work/abstracts.v"
cd "$root"

checks=0
failed=0

# Run one step, print its progress lines and keep its log
# $1 name, then the command
step() {
  local name=$1
  shift
  checks=$((checks + 1))
  "$@" > "$work/$name.log" 2>&1
  local status=$?
  grep '^handoff:' "$work/$name.log"
  if [ $status -ne 0 ]; then
    grep -q '^handoff: FAIL' "$work/$name.log" || tail -n 5 "$work/$name.log"
    echo "handoff: FAIL, $name ended with $status, log in $work/$name.log"
    failed=$((failed + 1))
    return 1
  fi
  return 0
}

# Compare the port names of every view with the netlists
echo "handoff: port names of the views in $folder"
step ports python3 scripts/handoff_ports.py "$folder" "$work/abstracts.v"

# Read the routed netlist with its parasitics, and the abstracts on their own
for corner in $corners; do
  echo "handoff: netlist, lane abstract and parasitics at $corner"
  if step "netlist_$corner" env CHECK_KIND=netlist CHECK_CORNER=$corner HANDOFF="$folder" \
      openroad -threads "$threads" -no_init -no_splash -exit scripts/handoff_check.tcl; then
    # Names in the parasitics that the netlist lacks are only warnings to the timer
    unknown=$(grep -c 'STA-1648\|not found' "$work/netlist_$corner.log")
    if [ "$unknown" -ne 0 ]; then
      grep -m 5 'STA-1648\|not found' "$work/netlist_$corner.log"
      echo "handoff: FAIL, eudialyte_$corner.spef names $unknown pins or nets that the netlist lacks"
      failed=$((failed + 1))
    fi
  fi
  if [ -f "$work/abstracts.v" ]; then
    echo "handoff: abstracts of the chip and the lane at $corner"
    step "abstract_$corner" env CHECK_KIND=abstract CHECK_CORNER=$corner HANDOFF="$folder" \
      CHECK_WRAPPER="$work/abstracts.v" \
      openroad -threads "$threads" -no_init -no_splash -exit scripts/handoff_check.tcl
  fi
done

# Read both GDS files
echo "handoff: GDS"
step gds_chip klayout -b -r scripts/handoff_gds.py -rd gds="$folder/eudialyte.gds" \
  -rd top=eudialyte -rd child=coder_lane -rd count=4
step gds_lane klayout -b -r scripts/handoff_gds.py -rd gds="$folder/coder_lane.gds" \
  -rd top=coder_lane -rd child= -rd count=0

# Count the pad list's rows
checks=$((checks + 1))
pads=$(($(wc -l < "$folder/pads.csv" 2>/dev/null || echo 1) - 1))
echo "handoff: pads.csv lists $pads pads"
if [ "$pads" -ne 72 ]; then
  echo "handoff: FAIL, pads.csv lists $pads pads, 72 expected"
  failed=$((failed + 1))
fi

# Print the verdict
echo "handoff: logs in $work"
if [ $failed -ne 0 ]; then
  echo "FAIL handoff-check: $failed faults in $checks steps"
  exit 1
fi
echo "PASS handoff-check: $checks steps"
