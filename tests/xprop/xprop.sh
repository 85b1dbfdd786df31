#!/usr/bin/env bash
# Four-state reset simulation

set -u
cd "$(git rev-parse --show-toplevel)"
work=${1:?usage: xprop.sh WORK [selftest]}
mode=${2:-check}
liberty=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM
mkdir -p "$work"

# Model the kit cells that the RTL instantiates and tb/models leaves out
kit_cells=$(grep -ohE '\b[A-Za-z0-9]+_ASAP7_75t_(L|R|SL)\b' rtl/*/*.sv | sort -u)
modeled=$(grep -ohE '^module [A-Za-z0-9_]+' tb/models/*.sv | awk '{ print $2 }')
missing=$(comm -23 <(echo "$kit_cells") <(echo "$modeled" | sort -u) | tr '\n' ' ')
echo "xprop: kit cells in the RTL: $(echo $kit_cells), modeled from Liberty: ${missing:-none}"
: > "$work/kit_cells.v"
if [ -n "$missing" ]; then
  {
    for file in "$liberty"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{LVT,RVT,SLVT}_TT_nldm_*.lib.gz \
                "$liberty"/asap7sc7p5t_SEQ_{LVT,RVT,SLVT}_TT_nldm_220123.lib; do
      echo "read_liberty -ignore_miss_func $file"
    done
    echo "write_verilog -noattr $work/liberty_cells.v"
  } > "$work/cells.ys"
  if ! yosys -q -s "$work/cells.ys" > "$work/cells.log" 2>&1; then
    echo "XPROP FAIL: Yosys could not write the cell models, see $work/cells.log"
    exit 1
  fi
  for cell in $missing; do
    awk -v name="$cell" '$0 ~ "^module " name "\\(" { keep = 1 } keep { print } /^endmodule/ { keep = 0 }' \
      "$work/liberty_cells.v" >> "$work/kit_cells.v"
    if ! grep -q "^module $cell(" "$work/kit_cells.v"; then
      echo "XPROP FAIL: no Liberty function for $cell"
      exit 1
    fi
  done
fi

# Compile the testbench with the RTL of the whole block
echo "xprop: compiling with Icarus"
if ! iverilog -g2012 -o "$work/xprop.vvp" -s xprop_tb tests/xprop/xprop_tb.sv \
    rtl/common/*.sv rtl/top/*.sv rtl/slice/*.sv tb/models/*.sv "$work/kit_cells.v" \
    > "$work/compile.log" 2>&1; then
  grep -v 'sorry: constant selects' "$work/compile.log" | head -20
  echo "XPROP FAIL: the testbench did not compile, see $work/compile.log"
  exit 1
fi

# Run the testbench with the given arguments
run() {
  local name=$1
  shift
  echo "xprop: run $name"
  vvp -n "$work/xprop.vvp" "$@" > "$work/$name.log" 2>&1
  grep -E '^(Four-state|Control|Data|Traffic|X FINDING|X NOTE|X injected|XPROP|Register access)' "$work/$name.log"
}

# Leave one reset flop unknown and require a failure
if [ "$mode" = selftest ]; then
  run inject +epoch=0 +inject_x
  if grep -q '^XPROP FAIL: a control output was unknown' "$work/inject.log" &&
     grep -q '^X FINDING: fab_req0_credit is unknown' "$work/inject.log"; then
    echo "XPROP SELFTEST PASS: the run with an unknown reset flop failed on fab_req0_credit"
    exit 0
  fi
  echo "XPROP SELFTEST FAIL: the run with an unknown reset flop was not caught"
  exit 1
fi

# Start the reset epoch flop at 0 and at 1
failures=0
for epoch in 0 1; do
  run "epoch$epoch" +epoch=$epoch
  if ! grep -q '^XPROP PASS' "$work/epoch$epoch.log"; then
    failures=$((failures + 1))
  fi
done
if [ "$failures" -eq 0 ]; then
  echo "XPROP PASS: both epoch values"
else
  echo "XPROP FAIL: $failures of 2 runs"
  exit 1
fi
