#!/usr/bin/env bash
# Latest netlist of a level
set -u

results=$1

# Print the last stage's netlist
# The flow writes only the final netlist, so an earlier stage's netlist is
# written here from its database, again whenever the database is newer.
for stage in 6_final 5_route 4_cts 3_place; do
  netlist=$results/$stage.v
  database=$results/$stage.odb
  stale=0
  if [ -f "$database" ] && [ "$stage" != 6_final ] && [ "$database" -nt "$netlist" ]; then
    stale=1
  fi
  if [ -f "$database" ] && [ ! -f "$netlist" ]; then
    stale=1
  fi
  if [ $stale -eq 1 ]; then
    if [ -z "${OPENROAD_EXE:-}" ]; then
      echo "netlist: $database needs OPENROAD_EXE to write its netlist" >&2
      exit 1
    fi
    echo "netlist: writing $netlist" >&2
    if ! log=$(DESIGN_DB=$database NETLIST=$netlist "$OPENROAD_EXE" -exit -no_splash \
        "$(dirname "$0")/write_netlist.tcl" 2>&1); then
      echo "$log" | tail -n 5 >&2
      echo "netlist: writing $netlist failed" >&2
      exit 1
    fi
  fi
  if [ -f "$netlist" ]; then
    echo "$netlist"
    exit 0
  fi
done

echo "netlist: no netlist or database of a placed stage in $results" >&2
exit 1
