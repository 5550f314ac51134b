#!/usr/bin/env bash
# Electromigration check on hand-made currents
#
# The case in tests/cases/em/pass must pass and the one in
# tests/cases/em/fail, with a rail and a via over their limits, must fail.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases/em
tech_lef=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
openroad=${EM_OPENROAD:-openroad}
cd "$root"

failed=0
for name in pass fail; do
  echo "em: case $name"
  EM_TECH_LEF=$tech_lef EM_LAYOUT=$cases/grid.def EM_CURRENTS=$cases/$name/VDD.current.csv \
    timeout 600 "$openroad" -exit -no_splash -threads 1 scripts/em_check.tcl 2>&1 | grep -v '^\[INFO'
  status=${PIPESTATUS[0]}
  if { [ $name = pass ] && [ "$status" -ne 0 ]; } || { [ $name = fail ] && [ "$status" -ne 1 ]; }; then
    echo "em: case $name gave exit status $status"
    failed=$((failed + 1))
  fi
done

if [ $failed -ne 0 ]; then
  echo "FAIL em-check cases"
  exit 1
fi
echo "PASS em-check cases"
