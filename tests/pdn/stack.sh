#!/usr/bin/env bash
# Build the top's grid over a small core and judge its stacks with the deck
# Usage: stack.sh WORK_FOLDER PDN_SCRIPT
set -euo pipefail
work="$1"
script="$2"
mkdir -p "$work"
export PLATFORM_DIR="${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}"
PDN_SCRIPT="$script" PDN_DEF="$work/stack.def" \
  openroad -no_init -exit tests/pdn/stack.tcl >"$work/pdngen.log" 2>&1 || { echo "FAIL pdn stack: pdngen failed, see $work/pdngen.log"; exit 1; }
"${PYTHON_EXE:-python3}" tests/pdn/stack_drc.py "$work/stack.def" "$work" | tee "$work/drc.log"
exit "${PIPESTATUS[0]}"
