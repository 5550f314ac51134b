#!/usr/bin/env bash
# The floorplan check on bad inputs
#
# Each case gives the floorplan check a layout or a list of misses that it
# must refuse, and passes only when the check exits with status 1 and prints
# the expected FAIL line:
#   tie      release 2.0's final layout with the tie of release field bit 5
#            taken out: "FAIL  release field ties"
#   r2-row   release 2.0's final layout with release 1.2's starting
#            utilization row keyed to release 2.0 as well, where the check
#            passes: the row must go
#   r12-row  release 1.2's final layout with its starting utilization row
#            keyed to release 2.0 instead, so that its miss is not listed
# A database, a make run or an expected line that is missing fails the case.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=${FC_WORK:?FC_WORK names the work folder}
r2_db=${FC_R2_DB:?FC_R2_DB names release 2.0 final database}
r12_db=${FC_R12_DB:?FC_R12_DB names release 1.2 final database}
openroad=${OPENROAD_EXE:-openroad}
mkdir -p "$work"

failed=0
for db in "$r2_db" "$r12_db"; do
  if [ ! -f "$db" ]; then
    echo "floorplan-cases: missing $db"
    failed=$((failed + 1))
  fi
done
if [ $failed -ne 0 ]; then
  echo "FAIL floorplan-check cases"
  exit 1
fi

row=$(grep '^floorplan-starting-utilization@eudialyte_metal ' signoff/pending)
if [ -z "$row" ]; then
  echo "floorplan-cases: signoff/pending has no starting utilization row of eudialyte_metal"
  echo "FAIL floorplan-check cases"
  exit 1
fi
reason=${row#* }

# r2-row: every row kept, plus the 1.2 row keyed to release 2.0
{ cat signoff/pending; echo "floorplan-starting-utilization@eudialyte_r2 $reason"; } > "$work/pending_r2_row"
# r12-row: release 1.2's row keyed to release 2.0 instead
sed 's/^floorplan-starting-utilization@eudialyte_metal /floorplan-starting-utilization@eudialyte_r2 /' \
  signoff/pending > "$work/pending_r12_row"

echo "floorplan-cases: tie, writing the copy without bit 5's tie"
FC_DB=$r2_db FC_BIT=5 FC_OUT=$work/r2_no_tie5.odb \
  timeout 900 "$openroad" -exit -no_splash -threads 1 tests/floorplan_cases/remove_tie.tcl > "$work/remove_tie.log" 2>&1
status=$?
grep '^floorplan-cases' "$work/remove_tie.log"
if [ $status -ne 0 ] || [ ! -f "$work/r2_no_tie5.odb" ]; then
  echo "floorplan-cases: the copy without bit 5's tie was not written (exit $status, log $work/remove_tie.log)"
  failed=$((failed + 1))
fi

run_case() {
  local name=$1 release=$2 db=$3 pending=$4 expected=$5
  local log=$work/$name.log
  echo "floorplan-cases: $name running, log in $log"
  PENDING_FILE=$pending timeout 900 make --no-print-directory floorplan-check \
    RELEASE=$release FLOORPLAN_DB="$db" > "$log" 2>&1
  local status=$?
  local line
  line=$(grep -m 1 -F -- "$expected" "$log")
  if [ $status -ne 2 ] && [ $status -ne 1 ]; then
    echo "floorplan-cases: $name gave exit status $status, not a failure"
    failed=$((failed + 1))
  elif [ -z "$line" ]; then
    echo "floorplan-cases: $name failed without the line '$expected'"
    failed=$((failed + 1))
  else
    echo "floorplan-cases: $name refused as it must: $line"
  fi
}

if [ -f "$work/r2_no_tie5.odb" ]; then
  run_case tie 2.0 "$work/r2_no_tie5.odb" signoff/pending "FAIL  release field ties"
fi
run_case r2-row 2.0 "$r2_db" "$work/pending_r2_row" \
  "FAIL  starting utilization"
run_case r12-row 1.2 "$r12_db" "$work/pending_r12_row" \
  "FAIL  starting utilization"

if [ $failed -ne 0 ]; then
  echo "FAIL floorplan-check cases"
  exit 1
fi
echo "PASS floorplan-check cases"
