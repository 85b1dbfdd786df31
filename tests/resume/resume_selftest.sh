#!/usr/bin/env bash
# Self-test of `make signoff RESUME=1`: which changes it refuses, and which
# stages and checks it runs again
#
# Each case clones the checkout's HEAD into a scratch folder, writes a
# summary in which every stage and check passed, commits one change, and
# runs `make signoff RESUME=1` with make's recursive calls replaced by
# `true`, so that no stage or check really runs. The case passes when the
# resume refuses or accepts as expected, and the summary afterwards lists the
# stages and checks that were run again.

set -u
cd "$(git rev-parse --show-toplevel)"
work=${1:-build/resume_selftest}
rm -rf "$work"
mkdir -p "$work"
git clone -q . "$work/src" || { echo "RESUME SELFTEST FAIL: cannot clone"; exit 1; }
stages="slice-synth slice-views top-synth top-route top-eco-rev"
checks="signoff-slice targets handoff"
failures=0

# $1 name, $2 expected exit (0 or refuse), $3 stages and checks expected to
# run again, $4 change to commit
run_case() {
  local name=$1 expected=$2 again=$3 change=$4
  (
    cd "$work/src" || exit 1
    base=$(git rev-parse HEAD)
    mkdir -p build/release build/top build/top_eco
    touch build/top/old build/top_eco/old
    { echo "commit $base"; for item in $stages $checks; do echo "pass $item"; done; } > build/release/summary.txt
    eval "$change"
    git -c user.name=selftest -c user.email=selftest@localhost commit -q -a -m "case $name" || exit 1
    make -s signoff RESUME=1 MAKE=true SIGNOFF_STAGES="$stages" SIGNOFF_CHECKS="$checks" > "../$name.log" 2>&1
    status=$?
    # Items passed after the resume line ran again
    ran=$(sed -n '/^resumed on /,$p' build/release/summary.txt | sed -n 's/^pass //p' | tr '\n' ' ' | sed 's/ $//')
    top_left=$(ls build/top 2>/dev/null | tr '\n' ' ' | sed 's/ $//')
    git reset -q --hard "$base"
    if [ "$expected" = refuse ]; then
      if [ "$status" -ne 0 ] && grep -q "run without RESUME" "../$name.log"; then
        echo "SELFTEST PASS $name: refused"
      else
        echo "SELFTEST FAIL $name: not refused (exit $status), see $work/$name.log"; exit 1
      fi
    else
      if [ "$status" -ne 0 ]; then
        echo "SELFTEST FAIL $name: exit $status, see $work/$name.log"; exit 1
      elif [ "$ran" != "$again" ]; then
        echo "SELFTEST FAIL $name: ran again '$ran', expected '$again'"; exit 1
      elif [[ "$again" == *top-synth* ]] && [ -n "$top_left" ]; then
        echo "SELFTEST FAIL $name: the top folder was not emptied ($top_left)"; exit 1
      else
        echo "SELFTEST PASS $name: ran again '${ran:-nothing}'"
      fi
    fi
  ) || failures=$((failures + 1))
}

run_case records 0 "" 'echo x >> runs/README.md'
run_case check_inputs 0 "$checks" 'echo "// x" >> tb/ahc_tb.sv'
run_case pending 0 "$checks" 'echo "selftest_row  reason" >> signoff/pending'
run_case top_flow 0 "top-synth top-route top-eco-rev $checks" 'echo "# x" >> flow/top/clock_trunk.tcl'
run_case top_rtl 0 "top-synth top-route top-eco-rev $checks" 'echo "// x" >> rtl/top/ahc_steering.sv; echo "# x" >> constraints/ahc_cluster.sdc'
run_case slice_eco 0 "slice-views top-synth top-route top-eco-rev $checks" 'echo "# x" >> flow/slice/eco.tcl'
run_case slice_flow refuse "" 'echo "# x" >> flow/slice/config.mk'
run_case slice_eco_and_flow refuse "" 'echo "# x" >> flow/slice/eco.tcl; echo "# x" >> flow/slice/config.mk'
run_case slice_rtl refuse "" 'echo "// x" >> rtl/slice/ahc_slice.sv'
run_case slice_view_script refuse "" 'echo "# x" >> flow/top/slice_lef.tcl'
run_case top_sets_slice_variable refuse "" 'echo "# x" >> flow/top/clock_trunk.tcl; echo "SLICE_SELFTEST = 1" >> flow/top/top.mk'
run_case makefile refuse "" 'echo "# x" >> Makefile'

if [ "$failures" -ne 0 ]; then
  echo "RESUME SELFTEST FAIL: $failures cases"
  exit 1
fi
echo "RESUME SELFTEST PASS: 12 cases"
