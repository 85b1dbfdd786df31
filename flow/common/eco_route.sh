#!/bin/bash
# ECO detailed route, run again for each pin that stops the router
# Usage: eco_route.sh OPENROAD_COMMAND..., with ECO_ROUTE_INPUT,
# ECO_ROUTE_OUTPUT, ECO_ROUTE_DRC, ECO_ROUTE_LOG and ECO_ROUTE_PINS (a file
# of pins, one a line) set
set -o pipefail
touch "$ECO_ROUTE_PINS"

# Clear the output, so that no later stage reads an earlier route
if [ "$ECO_ROUTE_INPUT" -ef "$ECO_ROUTE_OUTPUT" ]; then
  echo "ECO route: the input $ECO_ROUTE_INPUT is also the output"
  exit 1
fi
rm -f "$ECO_ROUTE_OUTPUT"

# Judge the router's last violation count and its report
# The log's last DRT-0199 line gives the count of the final iteration, and
# the report lists each violation left under a "violation type" line.
judge() {
  local status=$1 violations reported
  violations=$(sed -n 's/.*\[INFO DRT-0199\] *Number of violations = \([0-9]*\)\..*/\1/p' "$ECO_ROUTE_LOG" | tail -n 1)
  if [ -z "$violations" ]; then
    echo "ECO route: FAIL, no violation count (DRT-0199) in $ECO_ROUTE_LOG (exit $status)"
    tail -n 5 "$ECO_ROUTE_LOG"
    return 1
  fi
  if [ ! -f "$ECO_ROUTE_DRC" ]; then
    echo "ECO route: FAIL, the router wrote no report $ECO_ROUTE_DRC (exit $status)"
    return 1
  fi
  reported=$(grep -c 'violation type:' "$ECO_ROUTE_DRC")
  if [ "$violations" -ne 0 ] || [ "$reported" -ne 0 ]; then
    echo "ECO route: FAIL, detailed route left $violations violations (DRT-0199), $reported in $ECO_ROUTE_DRC"
    grep 'violation type:' "$ECO_ROUTE_DRC" | sort | uniq -c | head -n 10
    return 1
  fi
  if [ "$status" -ne 0 ] || [ ! -s "$ECO_ROUTE_OUTPUT" ]; then
    echo "ECO route: FAIL, the session stopped (exit $status) without DRT-1231 or wrote no $ECO_ROUTE_OUTPUT"
    tail -n 5 "$ECO_ROUTE_LOG"
    return 1
  fi
  echo "ECO route: 0 violations, $ECO_ROUTE_OUTPUT written"
}

for attempt in 1 2 3 4 5 6; do
  echo "ECO route attempt $attempt, $(grep -c . "$ECO_ROUTE_PINS") pins routed again"
  rm -f "$ECO_ROUTE_DRC"
  "$@" flow/common/eco_route.tcl > "$ECO_ROUTE_LOG.$attempt" 2>&1
  status=$?
  cp "$ECO_ROUTE_LOG.$attempt" "$ECO_ROUTE_LOG"

  # Route again with the wires taken off a pin that stopped the router
  pin=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$ECO_ROUTE_LOG" | head -n 1)
  if [ "$status" -ne 0 ] && [ -n "$pin" ]; then
    echo "ECO route: DRT-1231 on $pin"
    printf '%s\n' "$pin" >> "$ECO_ROUTE_PINS"
    continue
  fi

  grep "ECO route\|Number of violations" "$ECO_ROUTE_LOG" | tail -n 3
  judge "$status"
  exit
done
echo "ECO route: still stopped after $attempt attempts"
exit 1
