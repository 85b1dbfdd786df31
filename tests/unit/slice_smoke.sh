#!/bin/bash
# Build and run the slice smoke testbench
set -euo pipefail
cd "$(git rev-parse --show-toplevel)"
out=build/slice_rtl/smoke
mkdir -p "$out"
echo "building slice smoke testbench in $out"
verilator --binary --timing -j 2 --top-module slice_smoke_tb -Wno-fatal -Wno-lint -Wno-style \
  -Mdir "$out/obj" tests/unit/slice_smoke_tb.sv rtl/slice/*.sv rtl/common/ahc_clock_gate.sv \
  tb/models/asap7_cells.sv tb/models/fakeram7_64x256.sv tb/models/fakeregfile_128x64.sv \
  > "$out/build.log" 2>&1 || { echo "build failed, see $out/build.log"; exit 1; }
echo "running"
"$out/obj/Vslice_smoke_tb" | tee "$out/run.log"
if grep -q "BENCH FAIL" "$out/run.log" || ! grep -q "^BENCH PASS" "$out/run.log"; then
  echo "slice smoke testbench failed"
  exit 1
fi
echo "slice smoke testbench passed"
