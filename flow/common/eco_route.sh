#!/bin/bash
# ECO detailed route, run again for each pin that stops the router
# Usage: eco_route.sh OPENROAD_COMMAND..., with ECO_ROUTE_INPUT,
# ECO_ROUTE_OUTPUT, ECO_ROUTE_DRC, ECO_ROUTE_LOG and ECO_ROUTE_PINS (a file
# of pins, one a line) set
set -o pipefail
touch "$ECO_ROUTE_PINS"
for attempt in 1 2 3 4 5 6; do
  echo "ECO route attempt $attempt, $(grep -c . "$ECO_ROUTE_PINS") pins routed again"
  if "$@" flow/common/eco_route.tcl > "$ECO_ROUTE_LOG.$attempt" 2>&1; then
    cp "$ECO_ROUTE_LOG.$attempt" "$ECO_ROUTE_LOG"
    grep "ECO route\|Number of violations" "$ECO_ROUTE_LOG" | tail -n 3
    exit 0
  fi
  pin=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$ECO_ROUTE_LOG.$attempt" | head -n 1)
  if [ -z "$pin" ]; then
    echo "ECO route: attempt $attempt failed without DRT-1231"
    tail -n 5 "$ECO_ROUTE_LOG.$attempt"
    exit 1
  fi
  echo "ECO route: DRT-1231 on $pin"
  printf '%s\n' "$pin" >> "$ECO_ROUTE_PINS"
done
echo "ECO route: still stopped after $attempt attempts"
exit 1
