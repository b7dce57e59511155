#!/usr/bin/env bash
# Detailed route of the ECO round, in sessions of its own (flow/im2c/eco_route.tcl): a session that
# stops on a pin without an access point (DRT-1231) ends with status 3 after listing the pin's net,
# and the next session takes up that net's wires too. Five sessions at most. Arguments: the database
# to route, the one to save, then the OpenROAD command.
set -u
build_dir="${BUILD_DIR:-build/im2c}"
export ECO_ROUTE_FROM="$1" ECO_ROUTE_TO="$2"
shift 2
rm -f "$build_dir/${ECO_ROUTE_TO}_reroute.txt"
for attempt in 1 2 3 4 5; do
  echo "eco route: attempt $attempt"
  "$@" flow/im2c/eco_route.tcl
  status=$?
  if [ "$status" -ne 3 ]; then
    exit "$status"
  fi
done
echo "eco route: five attempts stopped on pins without access points"
exit 1
