#!/usr/bin/env bash
# Scan shift self-test

set -u
cd "$(git rev-parse --show-toplevel)"
work=${1:?usage: scan_selftest.sh WORK SLICE_DB}
slice_db=${2:?usage: scan_selftest.sh WORK SLICE_DB}
mkdir -p "$work"

# Damage a middle flop of three chains
# Chain 3 gets an inverter and chain 5 a constant at the scan input, and
# chain 1 a constant at the clock pin.
echo "scan selftest: shifting the slice with chain 3 inverted, chain 5 cut and a flop of chain 1 unclocked"
SCAN_DAMAGE="invert 3 cut 5 clock 1" tests/scan/scan_shift.sh "$work" "$slice_db" > "$work/selftest.log" 2>&1
status=$?
grep -E '^(Scan damage|Scan shift: chain|SCAN)' "$work/selftest.log"

problems=0
expect() {
  if ! grep -qE "$1" "$work/selftest.log"; then
    echo "scan selftest: missing '$1'"
    problems=$((problems + 1))
  fi
}

# Require a failure on exactly the damaged chains, in the trace and in simulation
if [ "$status" -eq 0 ]; then
  echo "scan selftest: the damaged netlist passed"
  problems=$((problems + 1))
fi
expect '^SCAN FAIL'
expect '^Scan damage trace problem: chain 3: 1 inverters on its wiring'
expect '^Scan damage trace problem: chain 5: broken after [0-9]+ flops from scan_out, at .*TIELO'
expect '^Scan shift: chain 3 FAILS, .* it shifts as ([0-9]+) flops inverting'
expect '^Scan damage trace problem: chain 1 mixes the clocks port core_clk, scan_damage_clock_tie_1'
expect '^Scan shift: chain 5 FAILS, .* it matches no length'
expect '^Scan shift: chain 1 FAILS'
for chain in 0 2 4 6 7; do
  expect "^Scan shift: chain $chain passes"
done

# Check that chain 3 shows its full length with the inversion flipped
expected=$(awk '$1 == 3 { print $2, ($3 == "yes") }' "$work/slice.table")
found=$(sed -nE 's/^Scan shift: chain 3 FAILS, .* it shifts as ([0-9]+) flops inverting ([01]),.*/\1 \2/p' "$work/selftest.log")
if [ -z "$expected" ] || [ -z "$found" ] || [ "${expected% *}" != "${found% *}" ] || [ "${expected#* }" = "${found#* }" ]; then
  echo "scan selftest: chain 3 expected '$expected' (length, inverting), found '$found'"
  problems=$((problems + 1))
fi

if [ "$problems" -eq 0 ]; then
  echo "SCAN SELFTEST PASS: the check failed on the inverted, the cut and the unclocked chain alone"
else
  echo "SCAN SELFTEST FAIL: $problems expectations not met"
  exit 1
fi
