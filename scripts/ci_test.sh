#!/usr/bin/env bash
# The project's test command: function, flow at full size through routing, own checks
set -uo pipefail
cd "$(dirname "$0")/.."

# Thread counts stay fixed, so that the router repeats its result exactly
FLOW_THREADS=8
start_s=$SECONDS

passed=0
failed=0
failures=()
background=()

elapsed() {
  printf '%dm%02ds' $(((SECONDS - start_s) / 60)) $(((SECONDS - start_s) % 60))
}

step() {
  local name=$1
  shift
  echo "=== $name ($(elapsed))"
  if "$@"; then
    passed=$((passed + 1))
    echo "--- $name passed ($(elapsed))"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED ($(elapsed))"
  fi
}

# A step beside the foreground ones: its output is kept and shown when it is collected
background_step() {
  local name=$1
  shift
  local log
  log=build/ci/$(tr -c 'a-z0-9\n' '_' <<< "$name").log
  echo "=== $name, started beside the flow ($(elapsed))"
  ( "$@" > "$log" 2>&1 ) &
  background+=("$!|$name|$log")
}

collect() {
  local entry pid name log
  for entry in "${background[@]}"; do
    IFS='|' read -r pid name log <<< "$entry"
    if wait "$pid"; then
      status=0
    else
      status=1
    fi
    echo "=== $name ($(elapsed))"
    cat "$log"
    if [ "$status" -eq 0 ]; then
      passed=$((passed + 1))
      echo "--- $name passed"
    else
      failed=$((failed + 1))
      failures+=("$name")
      echo "--- $name FAILED"
    fi
  done
  background=()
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

mkdir -p build/signoff build/ci

# The RTL checks and the unit testbenches need no layout, so they run beside the flow.
# The mutants are the longest step, so they get a run of their own with more jobs
# and start at once instead of after the bench and coverage.
background_step "sign-off of the mutants" signoff_step ci_mutants 6 --only mutants
background_step "sign-off of the RTL, testbench and coverage" \
  signoff_step ci_function 2 --only lock,design,bench,coverage
background_step "unit testbenches" make unit
background_step "testbench run arches: legal nested arches on an 8K line" make bench_arches
background_step "four-state reset on the RTL" make xcheck CHECK_THREADS=2

step "synthesis" make synth THREADS=$FLOW_THREADS
step "floorplan" make floorplan THREADS=$FLOW_THREADS
step "placement" make place THREADS=$FLOW_THREADS
step "placed slack against the pending list" python3 scripts/placed_slack.py build/place/timing_func.csv build/place/timing_mbist.csv
step "placed slack check fails on its bad input" bash -c '! python3 scripts/placed_slack.py tests/cases/placed_slack_negative.csv'
background_step "early sign-off of the placed design" signoff_step ci_early 2 --early build/place/tinikling_otg.def
step "clock trees" make cts THREADS=$FLOW_THREADS
step "routing" make route THREADS=$FLOW_THREADS
step "repairs on the routed database" make eco THREADS=$FLOW_THREADS
step "parasitics and final views" make finish THREADS=$FLOW_THREADS
step "routed slack and router violations against the pending list" python3 scripts/routed_slack.py build/finish/timing.csv build/eco/drc.rpt
step "routed slack check fails on its bad inputs" bash -c '! python3 scripts/routed_slack.py tests/cases/routed_slack_negative.csv build/eco/drc.rpt && ! python3 scripts/routed_slack.py build/finish/timing.csv tests/cases/routed_drc_two.rpt'

# Checks of the routed layout, side by side
# The constraint checks ran on the placed design above; on the routed one they take about an hour.
background_step "sign-off of the routed layout: placement, macros, grid, routing" \
  signoff_step ci_layout 6 --only placement,macros,grid,routing
background_step "equivalence of the final netlist with the RTL" make equivalence_final CHECK_THREADS=2
background_step "scan shift through every chain of the final netlist" make scan_check CHECK_THREADS=2
background_step "four-state reset on the final netlist" make xcheck_final CHECK_THREADS=2
step "floorplan and scan targets on the routed layout" bash -c 'python3 scripts/check_floorplan.py build/finish/tinikling_otg.def --final && ! python3 scripts/check_floorplan.py tests/cases/floorplan_bad.def > build/finish/check_bad.txt'
step "SLVT share of the final netlist" bash -c 'python3 scripts/vt_mix.py build/finish/tinikling_otg.v && ! python3 scripts/vt_mix.py tests/cases/vt_mix_slvt_heavy.v > build/finish/vt_mix_bad.txt'
step "reset synchronizers of the crossing reach only their registered copies" bash -c 'python3 scripts/reset_cone.py build/finish/tinikling_otg.v && ! python3 scripts/reset_cone.py tests/cases/reset_cone_sampled.v > build/finish/reset_cone_bad.txt'
step "own checks fail on their bad inputs" make check_cases CHECK_THREADS=2

collect

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed in $(elapsed)"
[ "$failed" -eq 0 ]
