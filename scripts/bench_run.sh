#!/usr/bin/env bash
# Top-level testbench: build it with the simulator and run one test, e.g. scripts/bench_run.sh arches
set -uo pipefail
cd "$(dirname "$0")/.."

test=${1:?usage: scripts/bench_run.sh TEST [PLUSARGS...]}
shift
out=build/bench
mkdir -p "$out"

rtl=(rtl/otg_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/otg_pkg.sv$'))
bench=(model/otg_model_pkg.sv model/otg_model_checks_pkg.sv tb/otg_tb_pkg.sv tb/otg_ahb_checker.sv
       tb/otg_stream_checker.sv tb/otg_tb.sv)

# Build
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -I. \
       --top-module otg_tb -Mdir "$out/obj" "${rtl[@]}" model/macros/*.v model/cells/* "${bench[@]}" \
       > "$out/build.log" 2>&1; then
  echo "FAIL bench build: see $out/build.log"
  grep -m5 '%Error' "$out/build.log"
  exit 1
fi

# Run
# The simulator's own report follows the testbench's last line, and its lines start with "- ".
log=$out/$test.log
start=$SECONDS
"$out/obj/Votg_tb" +test="$test" "$@" +period_ns=0.741 > "$log" 2>&1
grep -E "^($test:|test $test|BENCH)" "$log" | head -20
echo "test $test: $((SECONDS - start)) s, log in $log"
verdict=$(grep -v '^- ' "$log" | tail -n 1)
[ "$verdict" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error' "$log"
