#!/usr/bin/env bash
# Pin order check on hand-written cases

set -u
cases=tests/cases/pin_order
check=flow/handoff/pin_order_check.tcl
failures=0
count=0

# Run the check on one ECO case against a base case
# The second argument is "pass", or a line that the check's output must hold.
run_case() {
  local eco="$1"
  local expected="$2"
  local base="${3:-base.pins}"
  local output
  count=$((count + 1))
  output=$(tclsh "$check" "$cases/$base" "$cases/$eco" 2>&1)
  local status=$?
  if [ "$expected" = pass ]; then
    if [ $status -eq 0 ]; then
      echo "pass  $base $eco: accepted"
    else
      echo "MISS  $base $eco: rejected with status $status"
      echo "$output" | sed 's/^/      /'
      failures=$((failures + 1))
    fi
  elif [ $status -ne 0 ] && grep -qF -- "$expected" <<<"$output"; then
    echo "pass  $base $eco: rejected ($expected)"
  else
    echo "MISS  $base $eco: status $status, expected a rejection with: $expected"
    echo "$output" | sed 's/^/      /'
    failures=$((failures + 1))
  fi
}

echo "Pin order self-test on $cases"
run_case eco_good.pins pass
run_case eco_shuffled.pins pass
run_case eco_swapped.pins "place 1 holds mem_req_addr[6] in the base and mem_req_addr[7] in the ECO"
run_case eco_reversed.pins "holds the base order from its east end"
run_case eco_outside.pins "mem_req_valid at x = 55.0000 um, west of the eastern 40%"
run_case eco_left_east.pins "mem_req_valid is on the east edge, not the north edge"
run_case eco_missing.pins "order: 6 pins in the base and 5 in the ECO"
run_case eco_broken.pins "not a pin line"
run_case eco_duplicate.pins "pin mem_req_addr[7] listed twice"
run_case eco_no_die.pins "no design and die line"
run_case eco_good.pins "base: mem_req_valid is on the south edge, not the east edge" base_south.pins

if [ $failures -ne 0 ]; then
  echo "Pin order self-test: FAIL, $failures cases missed"
  exit 1
fi
echo "Pin order self-test: pass, $count cases"
