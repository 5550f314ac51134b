#!/usr/bin/env bash
# Global route overflow check
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
flow_dir=${FLOW_DIR:-$root/build/flow}
pending=${PENDING_FILE:-$root/signoff/pending}
config=${OVERFLOW_CONFIG:-}
key=global-route-overflow
cd "$root"

fail() {
  echo "FAIL  $key: $1"
  exit 1
}

# Pick the layout's global route
# Releases 1.1 and 1.2 and the spare base are ECOs on release 1.0's routed
# database and carry its global route unchanged.
case $config in
  eudialyte | eudialyte_eco | eudialyte_spares | eudialyte_metal) variant=base ;;
  eudialyte_r2) variant=r2 ;;
  "") fail "OVERFLOW_CONFIG is not set; give eudialyte, eudialyte_eco, eudialyte_spares, eudialyte_metal or eudialyte_r2" ;;
  *) fail "OVERFLOW_CONFIG=$config is no chip configuration" ;;
esac
log=${OVERFLOW_LOG:-$flow_dir/eudialyte/logs/ihp-sg13g2/eudialyte/$variant/5_1_grt.log}
echo "overflow: configuration $config, log ${log#$root/}"
[ -f "$log" ] || fail "${log#$root/} not found"

# Read the router's messages
# The first route runs from the first global_route up to the first
# incremental one. It ends in the final congestion report, whose Total row
# counts the edges over, and in GRT-9010 when edges stay over. An
# incremental route prints GRT-9010 after its end command only when edges
# stay over. A message on overflow or congestion in either part that is not
# read here stops the check, so that a new message is never taken for a
# clean route.
summary=$(awk '
  function unread(line) {
    problems = problems sprintf("line %d cannot be parsed: %s\n", NR, substr(line, 1, 160))
  }
  function excess(line,   words) {
    if (match(line, /GRT-9010\] [0-9]+ gcell edges? exceeds? the adjusted capacity by [0-9]+ tracks?[;.]/)) {
      split(substr(line, RSTART, RLENGTH), words, " ")
      edges = words[2]
      tracks = words[10]
      return 1
    }
    unread(line)
    return 0
  }
  function known(line) {
    return line ~ /^global_route( |$)/ \
      || line ~ /^\[INFO GRT-9038\] Overflow( of the first routes)?: [0-9]+ tracks on [0-9]+ gcell edges, [0-9]+ edges short of tracks\.$/ \
      || line ~ /^\[INFO GRT-0101\] Running extra iterations to remove congestion\.$/ \
      || line ~ /^\[INFO GRT-0096\] Final congestion report:$/ \
      || line ~ /^Layer +Resource +Demand +Usage \(%\) +Max H \/ Max V \/ Total Congestion$/ \
      || line ~ /^\[INFO GRT-0752\] Incremental routing of [0-9]+ nets left an overflow of [0-9]+\./ \
      || line ~ /^\[WARNING GRT-1279\] This global route stored no congestion markers\./ \
      || line ~ /^wrote .*congestion[^ ]*\.rpt /
  }
  BEGIN {
    part = "before"
    repaired = 0
    problems = ""
  }
  {
    sub(/[ \t\r]+$/, "")
  }
  /^global_route( |$)/ && !/-(start|end)_incremental/ && part == "before" {
    part = "first"
    first_seen = 1
    first_edges = 0
    first_tracks = 0
    table = 0
    total = ""
  }
  /^global_route -start_incremental/ {
    if (part == "first") part = "between"
    else if (part == "last") part = "after"
    next
  }
  part == "first" && (/^\[INFO GRT-0303\]/ || /^\[INFO LPN-0001\] global_route:/) {
    part = "between"
    next
  }
  /^repair_(design|timing)( |$)/ {
    if (part != "before") repaired = 1
  }
  /^global_route -end_incremental/ {
    part = "last"
    last_seen = repaired
    last_edges = 0
    last_tracks = 0
    last_report = $0
    sub(/.*\//, "", last_report)
    sub(/\.rpt.*/, "", last_report)
    last_line = NR
    next
  }
  part == "last" && !/^\[/ && !/^wrote / {
    part = "after"
  }
  /^\[ERROR GRT-/ && (part == "first" || part == "last") {
    problems = problems sprintf("line %d: %s\n", NR, substr($0, 1, 160))
    next
  }
  part == "first" {
    if (/GRT-9010\]/) {
      if (excess($0)) {
        first_edges = edges
        first_tracks = tracks
      }
    } else if (/GRT-9038\]/ && !known($0)) {
      unread($0)
    } else if (/^\[INFO GRT-0096\]/) {
      table = 1
      total = ""
    } else if (table && /^Total/) {
      if ($0 ~ /^Total +[0-9]+ +[0-9]+ +[0-9.]+% +[0-9]+ *\/ *[0-9]+ *\/ *[0-9]+ *$/) total = $NF
      else unread($0)
    } else if (tolower($0) ~ /overflow|exceed|capacity|congest/ && !known($0)) {
      unread($0)
    }
  }
  part == "last" {
    if (/GRT-9010\]/) {
      if (excess($0)) {
        last_edges = edges
        last_tracks = tracks
      }
    } else if (tolower($0) ~ /overflow|exceed|capacity|congest/ && !known($0)) {
      unread($0)
    }
  }
  END {
    if (!first_seen) problems = problems "no first global route\n"
    else if (total == "") problems = problems "the first global route has no final congestion report with a Total row\n"
    if (last_line == 0) problems = problems "no incremental global route\n"
    else if (!last_seen) problems = problems "no incremental global route after repair_design or repair_timing\n"
    printf "first %d %d %s\n", first_edges, first_tracks, total
    printf "last %d %d %s %d\n", last_edges, last_tracks, last_report, last_line
    printf "%s", problems
  }
' "$log")

# Judge both routes
read -r _ first_edges first_tracks first_total <<< "$(sed -n 1p <<< "$summary")"
read -r _ last_edges last_tracks last_report last_line <<< "$(sed -n 2p <<< "$summary")"
problems=$(sed -n '3,$p' <<< "$summary")
if [ -n "$problems" ]; then
  echo "$problems" | sed 's/^/overflow: /'
  fail "the log of the global route stage cannot be read as a whole"
fi
count() {
  [ "$1" -eq 1 ] && echo "1 $2" || echo "$1 ${2}s"
}
[ "$first_total" -gt "$first_edges" ] && first_edges=$first_total
first="first route ends with $(count $first_edges "gcell edge") over by $(count $first_tracks track) (congestion report total $first_total)"
last="last incremental route after repair ($last_report, line $last_line) ends with $(count $last_edges "gcell edge") over by $(count $last_tracks track)"
echo "overflow: $first"
echo "overflow: $last"
detail="$first, $last"
clean=0
[ "$first_edges" -eq 0 ] && [ "$last_edges" -eq 0 ] && clean=1

# Misses listed in signoff/pending
# A row keyed global-route-overflow@CONFIG holds this layout's overflow open.
# A row for no known configuration, or with none, fails.
listed=0
bad_rows=""
if [ -f "$pending" ]; then
  while read -r row _; do
    case $row in
      "$key@$config") listed=1 ;;
      "$key"@eudialyte | "$key"@eudialyte_eco | "$key"@eudialyte_spares | "$key"@eudialyte_metal | "$key"@eudialyte_r2) ;;
      "$key" | "$key"@*) bad_rows="$bad_rows $row" ;;
    esac
  done < "$pending"
fi
if [ -n "$bad_rows" ]; then
  fail "rows${bad_rows} in ${pending#$root/} name no chip configuration"
elif [ $clean -eq 1 ] && [ $listed -eq 0 ]; then
  echo "PASS  $key: $detail"
elif [ $clean -eq 1 ]; then
  fail "$detail; it passes, so its row $key@$config in ${pending#$root/} must go"
elif [ $listed -eq 1 ]; then
  echo "OPEN  $key: $detail; listed in ${pending#$root/}"
else
  fail "$detail"
fi
