#!/usr/bin/env bash
# DC electromigration check of the sign-off runs
#
# scripts/em_check.sh RUN...
# Judges the supply currents that each sign-off run left in its ir folder
# against the technology LEF's DC current limits, on the layout that the run
# read. A RUN names a run in SIGNOFF_DIR (build/signoff), or is a path with a
# slash to a run's folder.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
signoff_dir=${SIGNOFF_DIR:-$root/build/signoff}
tech_lef=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
openroad=${EM_OPENROAD:-openroad}
cd "$root"

failed=0
for name in "$@"; do
  case $name in
    */*) run=$name ;;
    *) run=$signoff_dir/$name ;;
  esac
  layout=$run/layout/final.odb
  currents=$(ls "$run"/ir/*.current.csv 2> /dev/null)
  echo "em: $name, currents from $run/ir"
  if [ -z "$currents" ] || [ ! -f "$layout" ]; then
    echo "em: $name has no current files or layout from a sign-off run"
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
  echo "FAIL em-check: $failed of $# runs"
  exit 1
fi
echo "PASS em-check"
