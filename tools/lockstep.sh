#!/usr/bin/env bash
# Top-level testbench on two RTL trees in Poppy, with the testbench's own signals traced and compared
# Usage: tools/lockstep.sh BASE_COMMIT [TEST ...]   (the RTL of BASE_COMMIT against rtl/)
#        tools/lockstep.sh case PATCH [TEST ...]    (rtl/ against a patched copy, which must differ)
set -u -o pipefail

fail() {
  echo "lockstep: FAIL: $*" >&2
  exit 1
}

command -v poppy > /dev/null || fail "poppy is not on PATH"

base=${1:?usage: tools/lockstep.sh BASE_COMMIT|case PATCH [TEST ...]}
shift
patch_file=
if [[ $base == case ]]; then
  patch_file=${1:?usage: tools/lockstep.sh case PATCH [TEST ...]}
  shift
  [[ -f $patch_file ]] || fail "no patch $patch_file"
fi

# The sign-off bench's runs. The two reset runs from a random start state run from zeros
# here, because the two builds draw their random start values in a different order.
tests=("$@")
if [[ ${#tests[@]} -eq 0 ]]; then
  tests=(workload mbist core_reset fabric_reset "reset_min +seed=1" "reset_min +seed=2"
         "reset_sweep +seed=3" "backpressure +seed=5" overflow input_rules config review)
fi

out=build/checks/lockstep/$(basename "${patch_file:-$base}" .patch)
rm -rf "$out"
mkdir -p "$out/base" "$out/new"

# RTL trees
if [[ -n $patch_file ]]; then
  cp -r rtl "$out/base/"
  cp -r rtl "$out/new/"
  patch -s -d "$out/new" -p1 < "$patch_file" || fail "$patch_file does not apply"
else
  git rev-parse --verify -q "$base^{commit}" > /dev/null || fail "no commit $base in this checkout"
  git archive "$base" rtl | tar -x -C "$out/base" || fail "the RTL of $base could not be read"
  cp -r rtl "$out/new/"
fi

bench=(model/macros/*.v model/cells/* model/otg_model_pkg.sv model/otg_model_checks_pkg.sv
       tb/otg_tb_pkg.sv tb/otg_ahb_checker.sv tb/otg_stream_checker.sv tb/otg_tb.sv
       tests/lockstep/otg_port_trace.sv)

# Builds
for side in base new; do
  tree=$out/$side/rtl
  sources=("$tree/otg_pkg.sv" $(ls "$tree"/*.sv | grep -v "/otg_pkg.sv$"))
  poppy verilate --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -I. \
    --trace --trace-depth 1 --top-module otg_tb -Mdir "$out/$side/obj" \
    "${sources[@]}" "${bench[@]}" > "$out/$side/build.log" 2>&1 \
    || { tail -5 "$out/$side/build.log"; fail "the $side build failed"; }
  [[ -x $out/$side/obj/Votg_tb ]] || fail "the $side build left no program"
done

# Runs and comparisons
different=0
for test in "${tests[@]}"; do
  name=$(tr -c 'a-z0-9\n' '_' <<< "$test")
  for side in base new; do
    log=$out/$side/$name.log
    # shellcheck disable=SC2086
    "$out/$side/obj/Votg_tb" +test=$test +period_ns=0.741 +trace="$out/$side/$name.vcd" > "$log" 2>&1
    verdict=$(grep -v '^- ' "$log" | tail -n 1)
    [[ $verdict == "BENCH PASS" ]] || fail "test $test on the $side RTL did not pass (see $log)"
    [[ -s $out/$side/$name.vcd ]] || fail "test $test on the $side RTL wrote no trace"
  done
  # In test mode every clock gate is open, so a gated register loads in cycles in which
  # its release 1.2 twin held. The stretch in test mode is left out of the comparison.
  python3 scripts/trace_compare.py "$out/base/$name.vcd" "$out/new/$name.vcd" --skip-while otg_tb.test_mode=1 \
    > "$out/$name.compare" 2>&1
  status=$?
  echo "$test: $(head -n 1 "$out/$name.compare")"
  case $status in
    0) rm -f "$out/base/$name.vcd" "$out/new/$name.vcd" ;;
    1) different=1 ;;
    *) fail "the traces of $test could not be compared" ;;
  esac
done

if [[ -n $patch_file ]]; then
  [[ $different -eq 1 ]] || fail "the patched RTL traces equal, so the comparison misses that change"
  echo "lockstep: $(basename "$patch_file") differs as it must"
  exit 0
fi
[[ $different -eq 0 ]] || fail "the RTL of $base and rtl/ trace differently"
echo "lockstep: the RTL of $base and rtl/ trace equal in ${#tests[@]} runs"
