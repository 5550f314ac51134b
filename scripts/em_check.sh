#!/usr/bin/env bash
# DC electromigration check of the sign-off runs
#
# scripts/em_check.sh LEVEL...
# Judges the supply currents that the sign-off run of each level left in
# build/signoff/LEVEL/ir against the technology LEF's DC current limits, on
# the layout that the run read.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
signoff_dir=${SIGNOFF_DIR:-$root/build/signoff}
tech_lef=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
openroad=${EM_OPENROAD:-openroad}
cd "$root"

failed=0
for level in "$@"; do
  layout=$signoff_dir/$level/layout/final.odb
  currents=$(ls "$signoff_dir/$level"/ir/*.current.csv 2> /dev/null)
  echo "em: $level, currents from $signoff_dir/$level/ir"
  if [ -z "$currents" ] || [ ! -f "$layout" ]; then
    echo "em: $level has no current files or layout from a sign-off run"
    failed=$((failed + 1))
    continue
  fi
  EM_TECH_LEF=$tech_lef EM_LAYOUT=$layout EM_CURRENTS=$currents \
    timeout 3600 "$openroad" -exit -no_splash -threads 1 scripts/em_check.tcl 2>&1 | grep -v '^\[INFO'
  if [ "${PIPESTATUS[0]}" -ne 0 ]; then
    failed=$((failed + 1))
  fi
done

if [ $# -eq 0 ] || [ $failed -ne 0 ]; then
  echo "FAIL em-check: $failed of $# levels"
  exit 1
fi
echo "PASS em-check"
