#!/usr/bin/env bash
# Four-state reset check of the top in Poppy, on the RTL or on a netlist
# Usage: tools/xcheck.sh rtl [RTL_DIR]
#        tools/xcheck.sh netlist NETLIST
#        tools/xcheck.sh case PATCH                (the check must fail on the patched RTL)
#        tools/xcheck.sh case CASE.txt NETLIST     (and on a netlist broken as the case says)
set -u -o pipefail

kind=${1:-}
source=${2:-}
lanes=${LANES:-2}
threads=${THREADS:-4}
limit_s=${XCHECK_TIMEOUT_S:-1800}
seed=${SEED:-1}

fail() {
  echo "xcheck: FAIL: $*" >&2
  exit 1
}

command -v poppy > /dev/null || fail "poppy is not on PATH"

# Known bad netlist
# The case file breaks a copy of the netlist, whose run must then fail with the output
# that the case's first line names unknown.
if [[ $kind == case && $source == *.txt ]]; then
  [[ -f $source ]] || fail "no case $source"
  netlist=${3:-}
  [[ -s $netlist ]] || fail "netlist $netlist is missing or empty"
  name=$(basename "$source" .txt)
  expected=$(sed -n 's/^# fails with \(\S*\) unknown.*/\1/p' "$source" | head -1)
  [[ -n $expected ]] || fail "$source does not say which output must be unknown"
  copy=build/checks/xcheck/$name/$name.v
  mkdir -p "$(dirname "$copy")"
  python3 scripts/scan_chains.py break "$netlist" "$source" "$copy" > "$(dirname "$copy")/break.log" 2>&1 \
    || { cat "$(dirname "$copy")/break.log"; fail "$source could not be applied"; }
  if "$0" netlist "$copy"; then
    fail "$name passed, so the check misses that fault"
  fi
  grep -q "^XCHECK first unknown output: $expected " "build/checks/xcheck/$name/xcheck.log" \
    || fail "$name failed, but not with $expected unknown"
  echo "xcheck: $name failed as it must"
  exit 0
fi

# Known bad RTL
# The patched RTL must fail the check with an unknown output.
if [[ $kind == case ]]; then
  [[ -f $source ]] || fail "no patch $source"
  name=$(basename "$source" .patch)
  copy=build/checks/xcheck/$name
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r rtl "$copy/"
  patch -s -d "$copy" -p1 < "$source" || fail "$source does not apply"
  if "$0" rtl "$copy/rtl"; then
    fail "$name passed, so the check misses that fault"
  fi
  grep -q '^XCHECK first unknown output' "$copy/xcheck.log" || fail "$name failed without an unknown output"
  echo "xcheck: $name failed as it must"
  exit 0
fi

# Sources
case $kind in
  rtl)
    rtl_dir=${source:-rtl}
    work=build/checks/xcheck/rtl
    [[ $rtl_dir == rtl ]] || work=$(dirname "$rtl_dir")
    [[ -f $rtl_dir/otg_pkg.sv && -f $rtl_dir/tinikling_otg.sv ]] || fail "no RTL in $rtl_dir"
    mkdir -p "$work"
    {
      echo "$rtl_dir/otg_pkg.sv"
      ls "$rtl_dir"/otg_*.sv | grep -v '/otg_pkg\.sv$'
      echo "$rtl_dir/tinikling_otg.sv"
      ls model/macros/*.v model/cells/*
      echo tests/xcheck/otg_xcheck_tb.sv
    } > "$work/files.f"
    options=(-G "LANES=$lanes")
    ;;
  netlist)
    [[ -n $source ]] || fail "no netlist given"
    [[ -s $source ]] || fail "netlist $source is missing or empty"
    work=build/checks/xcheck/$(basename "$source" .v)
    mkdir -p "$work"
    python3 scripts/scan_cell_models.py "$work/cells.v" > /dev/null || fail "cell models could not be written"
    {
      echo "$source"
      echo "$work/cells.v"
      ls model/macros/*.v
      echo tests/xcheck/otg_xcheck_tb.sv
    } > "$work/files.f"
    options=(-nospecify)
    ;;
  *)
    fail "usage: tools/xcheck.sh rtl [RTL_DIR] | netlist NETLIST | case PATCH | case CASE.txt NETLIST"
    ;;
esac

# Run
# Registers, memories and the harness start unknown, the default of the four-state run.
log=$work/xcheck.log
echo "xcheck: $kind run, log in $log"
timeout --kill-after=30 "$limit_s" \
  poppy sim -f "$work/files.f" --top otg_xcheck_tb --seed "$seed" --threads "$threads" "${options[@]}" \
  > "$log" 2>&1
status=$?

# Verdict
grep '^XCHECK' "$log"
[[ $status -eq 124 || $status -eq 137 ]] && fail "$kind run timed out after $limit_s s"
grep -q '^XCHECK FAIL' "$log" && fail "$kind run: unknown output or bad read after reset"
[[ $status -eq 0 ]] || { tail -20 "$log"; fail "$kind run ended with exit $status"; }
grep -q '^XCHECK PASS' "$log" || { tail -20 "$log"; fail "$kind run gave no verdict"; }
echo "xcheck: PASS ($kind)"
