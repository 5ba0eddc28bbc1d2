#!/usr/bin/env bash
# Unit testbenches in tb/unit, each built with the simulator against the whole RTL
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/unit
mkdir -p "$out"
rtl=(rtl/otg_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/otg_pkg.sv$'))
models=(model/macros/*.v model/cells/*)
pending=$( [ -f signoff/pending ] && awk '!/^[[:space:]]*#/ && NF {print $1}' signoff/pending )

passed=0
failed=0
open=0

run() {
  local name=$1 top=$2
  shift 2
  local dir=$out/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  if verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --assert \
       --top-module "$top" -Mdir "$dir/obj" "$@" "${rtl[@]}" "${models[@]}" "tb/unit/$top.sv" \
       > "$dir/build.log" 2>&1 \
     && "$dir/obj/V$top" > "$dir/run.log" 2>&1 \
     && ! grep -q '%Error' "$dir/run.log"; then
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

run otg_frontend_tb otg_frontend_tb
run otg_labeler_tb otg_labeler_tb
run otg_assoc_tb_lanes2 otg_assoc_tb -GLANES=2
run otg_assoc_tb_lanes4 otg_assoc_tb -GLANES=4
run otg_assoc_tb_lanes8 otg_assoc_tb -GLANES=8
run otg_track_tb otg_track_tb
run otg_vecout_tb otg_vecout_tb
run otg_regs_tb otg_regs_tb
run otg_cdc_tb otg_cdc_tb
run otg_mbist_tb otg_mbist_tb

echo "unit tests: $passed passed, $open open, $failed failed"
[ "$failed" -eq 0 ]
