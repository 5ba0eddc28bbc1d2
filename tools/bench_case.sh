#!/usr/bin/env bash
# Top-level testbench in Poppy on patched copies of the RTL, each of which must fail its run
# Usage: tools/bench_case.sh PATCH ...
# A patch names the run in a line '# run: PLUSARGS' and part of the failure in '# fails with: TEXT'.
set -u -o pipefail

command -v poppy > /dev/null || { echo "bench case: FAIL: poppy is not on PATH"; exit 1; }
[[ $# -gt 0 ]] || { echo "usage: tools/bench_case.sh PATCH ..."; exit 1; }
threads=${THREADS:-2}

bench=(model/macros/*.v model/cells/* model/otg_model_pkg.sv model/otg_model_checks_pkg.sv
       tb/otg_tb_pkg.sv tb/otg_ahb_checker.sv tb/otg_stream_checker.sv tb/otg_tb.sv)

check_case() {
  local patch_file=$1 name out expected run tree sources log verdict
  name=$(basename "$patch_file" .patch)
  out=build/checks/bench_case/$name
  rm -rf "$out"
  mkdir -p "$out"
  [[ -f $patch_file ]] || { echo "FAIL $name: no patch $patch_file"; return 1; }
  expected=$(sed -n 's/^# fails with: //p' "$patch_file" | head -n 1)
  run=$(sed -n 's/^# run: //p' "$patch_file" | head -n 1)
  [[ -n $expected && -n $run ]] || { echo "FAIL $name: the patch names no run or no message"; return 1; }

  cp -r rtl "$out/"
  patch -s -d "$out" -p1 < "$patch_file" || { echo "FAIL $name: the patch does not apply"; return 1; }
  tree=$out/rtl
  sources=("$tree/otg_pkg.sv" $(ls "$tree"/*.sv | grep -v "/otg_pkg.sv$"))
  if ! poppy verilate --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -I. \
         --top-module otg_tb -Mdir "$out/obj" "${sources[@]}" "${bench[@]}" > "$out/build.log" 2>&1 ||
     [[ ! -x $out/obj/Votg_tb ]]; then
    echo "FAIL $name: the build failed (see $out/build.log)"
    return 1
  fi

  log=$out/run.log
  # shellcheck disable=SC2086
  "$out/obj/Votg_tb" $run +period_ns=0.741 > "$log" 2>&1
  verdict=$(grep -v '^- ' "$log" | tail -n 1)
  if [[ $verdict == "BENCH PASS" ]] && ! grep -q 'BENCH FAIL' "$log"; then
    echo "FAIL $name: $run passed on the patched RTL, so it misses that fault"
    return 1
  elif ! grep -qF "$expected" "$log"; then
    echo "FAIL $name: $run failed, but not with \"$expected\" (see $log)"
    return 1
  fi
  echo "pass $name ($run failed as it must: $(grep -m 1 -F "$expected" "$log" | cut -c 1-120))"
}

# Cases side by side, each with its own build
pids=()
for patch_file in "$@"; do
  name=$(basename "$patch_file" .patch)
  mkdir -p build/checks/bench_case
  check_case "$patch_file" > "build/checks/bench_case/$name.txt" 2>&1 &
  pids+=("$!")
done
failed=0
for n in "${!pids[@]}"; do
  wait "${pids[$n]}" || failed=$((failed + 1))
  cat "build/checks/bench_case/$(basename "${@:$((n + 1)):1}" .patch).txt"
done
echo "bench cases: $(($# - failed)) passed, $failed failed"
[[ $failed -eq 0 ]]
