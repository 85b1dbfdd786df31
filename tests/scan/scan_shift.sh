#!/usr/bin/env bash
# Scan shift simulation

set -u
cd "$(git rev-parse --show-toplevel)"
usage="usage: scan_shift.sh WORK SLICE_DB [TOP_DB [ECO_TOP_DB]]"
work=${1:?$usage}
slice_db=${2:?$usage}
top_db=${3:-}
eco_db=${4:-}
threads=${SCAN_THREADS:-2}
liberty=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM
mkdir -p "$work"
failures=0
if [ -n "$eco_db" ] && [ -z "$top_db" ]; then
  echo "scan shift: an ECO revision is checked only beside its base top"
  echo "$usage"
  exit 1
fi

# SCAN_FINAL=1 requires routed and filled databases with their stitcher
# records, as the release build gives
if [ "${SCAN_FINAL:-0}" = 1 ]; then
  echo "scan shift: final databases required"
fi

fail() {
  echo "scan shift: $*"
  failures=$((failures + 1))
}

# Find the stitcher's record beside a database
# SCAN_SLICE_RECORD and SCAN_TOP_RECORD name a record kept elsewhere, and an
# empty one makes the netlist alone give the expected chains.
find_record() {
  local db_dir
  db_dir=$(dirname "$1")
  for candidate in "$db_dir/scan_chains.txt" "$db_dir"/results/asap7/*/base/scan_chains.txt; do
    if [ -f "$candidate" ]; then
      echo "$candidate"
      return
    fi
  done
}

# Trace the chains of one level and write its netlist
trace_level() {
  local level=$1 db=$2 record=$3 block_table=$4 damage=$5
  if [ ! -f "$db" ]; then
    fail "no database $db"
    return 1
  fi
  echo "scan shift: tracing $level chains in $db"
  if [ -n "$record" ]; then
    echo "scan shift: stitcher record $record"
  else
    echo "scan shift: no stitcher record beside $db"
  fi
  SCAN_DB="$db" SCAN_TABLE="$work/$level.table" SCAN_NETLIST="$work/$level.v" \
    SCAN_RECORD="$record" SCAN_BLOCK_TABLE="$block_table" SCAN_DAMAGE="$damage" \
    openroad -no_init -threads "$threads" -exit tests/scan/scan_netlist.tcl > "$work/$level.trace.log" 2>&1
  grep -E '^(Scan|SCAN)' "$work/$level.trace.log"
  if ! grep -q '^SCAN TRACE PASS' "$work/$level.trace.log"; then
    fail "$level trace did not pass, see $work/$level.trace.log"
  fi
  if [ ! -s "$work/$level.v" ] || [ ! -s "$work/$level.table" ]; then
    fail "$level trace wrote no netlist or table"
    return 1
  fi
  awk '{ print $1, $2, ($3 == "yes") }' "$work/$level.table" > "$work/$level.expected"
}

# Build and run the shift testbench of one level
simulate_level() {
  local level=$1 bench=$2
  shift 2
  echo "scan shift: building $bench"
  local start=$SECONDS

  # Compile without optimization, which cuts the C++ compile to a fifth,
  # while the cluster still shifts in about 30 s
  if ! verilator --binary --timing -j "$threads" --top-module "$bench" --timescale 1ns/1ps \
      -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --x-initial unique -Mdir "$work/${level}_obj" \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
      "tests/scan/$bench.sv" tests/scan/scan_shift_check.sv "$@" \
      "$work/cells.v" "$work/clock_gates.v" tb/models/fakeram7_64x256.sv tb/models/fakeregfile_128x64.sv \
      > "$work/$level.build.log" 2>&1; then
    fail "$bench did not build, see $work/$level.build.log"
    return 1
  fi
  echo "scan shift: built in $((SECONDS - start)) s, running"
  start=$SECONDS
  "$work/${level}_obj/V$bench" +chains="$work/$level.expected" +verilator+rand+reset+2 +verilator+seed+7 \
    2>&1 | tee "$work/$level.sim.log"
  echo "scan shift: ran in $((SECONDS - start)) s"
  if ! grep -q '^SCAN SHIFT PASS' "$work/$level.sim.log"; then
    fail "$level shift simulation did not pass"
  fi
}

# Write cell models from the TT Liberty files
# Yosys leaves out the integrated clock gates, whose function is a state
# table, so each one gets a latch-based model written here.
echo "scan shift: writing cell models"
{
  for file in "$liberty"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{LVT,RVT,SLVT}_TT_nldm_*.lib.gz \
              "$liberty"/asap7sc7p5t_SEQ_{LVT,RVT,SLVT}_TT_nldm_220123.lib; do
    echo "read_liberty -ignore_miss_func $file"
  done
  echo "write_verilog -noattr $work/cells.v"
} > "$work/cells.ys"
if ! yosys -q -s "$work/cells.ys" > "$work/cells.log" 2>&1; then
  fail "Yosys could not write the cell models, see $work/cells.log"
  exit 1
fi
: > "$work/clock_gates.v"
for cell in $(grep -ho 'cell (ICG[A-Za-z0-9_]*)' "$liberty"/asap7sc7p5t_SEQ_{LVT,RVT,SLVT}_TT_nldm_220123.lib | sed 's/cell (//; s/)//'); do
  cat >> "$work/clock_gates.v" <<EOF
module $cell (input CLK, input ENA, input SE, output GCLK);
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
EOF
done
echo "scan shift: $(grep -c '^module' "$work/cells.v") cells from Liberty, $(grep -c '^module' "$work/clock_gates.v") clock gates"

# Check the slice
# SCAN_DAMAGE damages slice chains after their trace, for the self-test.
slice_record=${SCAN_SLICE_RECORD-$(find_record "$slice_db")}
if trace_level slice "$slice_db" "$slice_record" "" "${SCAN_DAMAGE:-}"; then
  simulate_level slice scan_slice_tb "$work/slice.v"
fi

# Check a top with the slice netlist in every slice instance
check_top() {
  local level=$1 db=$2 record=$3
  if [ -s "$work/slice.table" ] && trace_level "$level" "$db" "$record" "$work/slice.table" ""; then
    # Keep the slice as one module, so that its eight instances share code
    printf '`verilator_config\nno_inline -module "ahc_slice"\n' > "$work/$level.vlt"
    simulate_level "$level" scan_cluster_tb "$work/$level.vlt" "$work/$level.v" "$work/slice.v"
  else
    fail "$level level not checked"
  fi
}

if [ -n "$top_db" ]; then
  top_record=${SCAN_TOP_RECORD-$(find_record "$top_db")}
  check_top top "$top_db" "$top_record"
fi

# Check the ECO revision against the base's record
# The revision starts from the base's final database and keeps its chains,
# and its own folder holds no stitcher record.
if [ -n "$eco_db" ]; then
  eco_record=${SCAN_ECO_RECORD-$(find_record "$eco_db")}
  if [ -z "$eco_record" ] && [ -n "$top_record" ]; then
    echo "scan shift: the ECO revision is compared with the base's record"
    eco_record=$top_record
  fi
  check_top eco "$eco_db" "$eco_record"
fi

if [ "$failures" -eq 0 ]; then
  echo "SCAN PASS: slice $slice_db${top_db:+, top $top_db}${eco_db:+, ECO revision $eco_db}"
else
  echo "SCAN FAIL: $failures problems"
  exit 1
fi
