#!/usr/bin/env bash
# Unit testbenches in tb/unit, each built with the simulator against the whole RTL
# Usage: scripts/unit_tests.sh
#        scripts/unit_tests.sh case PATCH TOP [FILES]   (TOP must fail on the patched RTL)
# LABELER_PLUSARGS is passed to the labeler testbench, for example
# LABELER_PLUSARGS=+random_frames=200 for a longer random run.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/unit
mkdir -p "$out"
models=(model/macros/*.v model/cells/*)
pending=$( [ -f signoff/pending ] && awk '!/^[[:space:]]*#/ && NF {print $1}' signoff/pending )

passed=0
failed=0
open=0

# Run-time arguments of the next testbench
plusargs=()

# Build and run one testbench in DIR against the RTL in RTL_DIR
simulate() {
  local dir=$1 rtl_dir=$2 top=$3
  shift 3
  local rtl=("$rtl_dir/otg_pkg.sv" $(ls "$rtl_dir"/*.sv | grep -v '/otg_pkg\.sv$'))
  rm -rf "$dir"
  mkdir -p "$dir"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --assert \
    --top-module "$top" -Mdir "$dir/obj" "$@" "${rtl[@]}" "${models[@]}" "tb/unit/$top.sv" \
    > "$dir/build.log" 2>&1 \
    && "$dir/obj/V$top" "${plusargs[@]}" > "$dir/run.log" 2>&1 \
    && ! grep -q '%Error' "$dir/run.log"
}

run() {
  local name=$1 top=$2
  shift 2
  local dir=$out/$name
  if simulate "$dir" rtl "$top" "$@"; then
    echo "pass $name"
    passed=$((passed + 1))
  elif grep -qx "unit_$name" <<< "$pending"; then
    echo "open $name (listed in signoff/pending): $( { grep -h -m1 'FAILED' "$dir/run.log"; grep -h -m1 -E '%Error|FAIL|overrun' "$dir/run.log" "$dir/build.log"; } | head -1)"
    open=$((open + 1))
  else
    echo "FAIL $name: see $dir"
    grep -m3 -E '%Error|FAIL' "$dir/build.log" "$dir/run.log"
    failed=$((failed + 1))
  fi
}

# Known bad RTL
# The patch breaks a copy of the RTL, and the testbench must then fail with the
# message that the patch's first line gives.
check_case() {
  local patch_file=$1 top=$2
  shift 2
  local name dir expected
  name=$(basename "$patch_file" .patch)-$top
  dir=$out/cases/$name
  expected=$(sed -n 's/^# fails with: //p' "$patch_file" | head -1)
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r rtl "$dir/rtl"
  if [ -z "$expected" ] || ! patch -s -d "$dir" -p1 < "$patch_file"; then
    echo "FAIL $name: the patch does not apply or names no message"
    failed=$((failed + 1))
  elif simulate "$dir/sim" "$dir/rtl" "$top" "$@"; then
    echo "FAIL $name: $top passed on the patched RTL, so it misses that fault"
    failed=$((failed + 1))
  elif grep -qF "$expected" "$dir/sim/run.log"; then
    echo "pass $name ($top failed as it must)"
    passed=$((passed + 1))
  else
    echo "FAIL $name: $top failed, but not with \"$expected\": see $dir/sim"
    failed=$((failed + 1))
  fi
}

if [ "${1:-}" = case ]; then
  shift
  check_case "$@"
  [ "$failed" -eq 0 ]
  exit
fi

run otg_frontend_tb otg_frontend_tb
# The labeler testbench goes on past a failed list check, so that every case is measured
plusargs=(+verilator+error+limit+1000 ${LABELER_PLUSARGS:-})
run otg_labeler_tb otg_labeler_tb
plusargs=()
run otg_assoc_tb_lanes2 otg_assoc_tb -GLANES=2
run otg_assoc_tb_lanes4 otg_assoc_tb -GLANES=4
run otg_assoc_tb_lanes8 otg_assoc_tb -GLANES=8
run otg_track_tb otg_track_tb
run otg_vecout_tb otg_vecout_tb
run otg_regs_tb otg_regs_tb
run otg_cdc_tb otg_cdc_tb
run otg_mbist_tb otg_mbist_tb
run otg_mbist_clock_tb otg_mbist_clock_tb model/otg_model_pkg.sv
check_case tests/cases/unit_mbist_clock_gate_open.patch otg_mbist_tb
check_case tests/cases/unit_mbist_clock_gate_open.patch otg_mbist_clock_tb model/otg_model_pkg.sv
check_case tests/cases/unit_track_answer_slot.patch otg_track_tb

echo "unit tests: $passed passed, $open open, $failed failed"
[ "$failed" -eq 0 ]
