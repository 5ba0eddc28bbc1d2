#!/usr/bin/env bash
# The project's test command: function, flow at full size through routing, own checks
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "--- $name passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED"
  fi
}

# Accepts PASS, OPEN (misses all listed) and PARTIAL (checks left out on purpose)
signoff_step() {
  local out=$1
  local cores=$2
  shift 2
  signoff run signoff/tinikling_otg.toml "$@" -j "$cores" --out "build/signoff/$out" > "build/signoff/$out.txt" 2>&1
  local status=$?
  cat "build/signoff/$out.txt"
  [ "$status" -eq 0 ] && grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "build/signoff/$out.txt"
}

mkdir -p build/signoff

# The RTL checks need no layout, so they run beside the flow
signoff run signoff/tinikling_otg.toml --only lock,design,bench,coverage,mutants -j 6 \
  --out build/signoff/ci_function > build/signoff/ci_function.txt 2>&1 &
function_job=$!

step "unit testbenches" make unit
step "synthesis" make synth THREADS=8
step "floorplan" make floorplan THREADS=8
step "placement" make place THREADS=8
step "placed slack against the pending list" python3 scripts/placed_slack.py build/place/timing_func.csv build/place/timing_mbist.csv
step "placed slack check fails on its bad input" bash -c '! python3 scripts/placed_slack.py tests/cases/placed_slack_negative.csv'
step "early sign-off of the placed design" signoff_step ci_early 4 --early build/place/tinikling_otg.def
step "clock trees" make cts THREADS=8
step "routing" make route THREADS=8
step "repairs on the routed database" make eco THREADS=8
step "parasitics and final views" make finish THREADS=8
step "routed slack and router violations against the pending list" python3 scripts/routed_slack.py build/finish/timing.csv build/eco/drc.rpt
step "routed slack check fails on its bad inputs" bash -c '! python3 scripts/routed_slack.py tests/cases/routed_slack_negative.csv build/eco/drc.rpt && ! python3 scripts/routed_slack.py build/finish/timing.csv tests/cases/routed_drc_two.rpt'
# The constraint checks ran on the placed design above; on the routed one they take about an hour
step "sign-off of the routed layout: placement, macros, grid, routing" signoff_step ci_layout 6 --only placement,macros,grid,routing
step "floorplan and scan targets on the routed layout" bash -c 'python3 scripts/check_floorplan.py build/finish/tinikling_otg.def --final && ! python3 scripts/check_floorplan.py tests/cases/floorplan_bad.def > build/finish/check_bad.txt'
step "SLVT share of the final netlist" bash -c 'python3 scripts/vt_mix.py build/finish/tinikling_otg.v && ! python3 scripts/vt_mix.py tests/cases/vt_mix_slvt_heavy.v > build/finish/vt_mix_bad.txt'
step "equivalence of the final netlist with the RTL" make equivalence_final
step "four-state reset on the RTL" make xcheck
step "four-state reset on the final netlist" make xcheck_final
step "scan shift through every chain of the final netlist" make scan_check
step "own checks fail on their bad inputs" make check_cases

echo "=== sign-off of the RTL, testbench, coverage and mutants"
wait "$function_job"
function_status=$?
cat build/signoff/ci_function.txt
if [ "$function_status" -eq 0 ] && grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' build/signoff/ci_function.txt; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
  failures+=("sign-off of the RTL, testbench, coverage and mutants")
fi

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
