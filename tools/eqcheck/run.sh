#!/usr/bin/env bash
# Equivalence of a netlist of tinikling_otg with its RTL, in eqcheck
# Usage: tools/eqcheck/run.sh NETLIST [NAME]
#        tools/eqcheck/run.sh case PATCH NETLIST   (the patched RTL must differ from the netlist)
#        tools/eqcheck/run.sh case CASE.txt NETLIST   (the broken layout netlist must differ)
set -u -o pipefail

lanes=${LANES:-2}
threads=${THREADS:-4}
budget_s=${EQCHECK_BUDGET_S:-1200}
rtl_dir=${EQCHECK_RTL:-rtl}
synth_netlist=${EQCHECK_SYNTH:-build/synth/tinikling_otg.v}
stages=${EQCHECK_STAGES:-build/synth/stages}
root=$(pwd)

fail() {
  echo "eqcheck: FAIL: $*" >&2
  exit 1
}

for tool in gatesyn eqcheck python3; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done

# A netlist older than the RTL can only fail, after a long search
stamp=build/synth/inputs.md5
if [[ $rtl_dir == rtl && -f $stamp ]]; then
  if ! grep ' rtl/' "$stamp" | md5sum --check --quiet > /dev/null 2>&1; then
    fail "the RTL has changed since synthesis ($(grep ' rtl/' "$stamp" | md5sum --check --quiet 2>&1 | head -3 | tr '\n' ' ')): synthesize again"
  fi
fi

# Known bad layout netlist
# A case file breaks a copy of the netlist by chain and position, and the copy must be
# proved different from the synthesized netlist.
if [[ ${1:-} == case && ${2:-} == *.txt ]]; then
  case_file=$2
  netlist=${3:-}
  name=$(basename "$case_file" .txt)
  copy=build/checks/eqcheck/$name.v
  mkdir -p build/checks/eqcheck
  python3 scripts/scan_chains.py break "$netlist" "$case_file" "$copy" || fail "$case_file could not be applied"
  "$0" "$copy" "$name"
  status=$?
  result=$(realpath -m "build/checks/eqcheck/$name")/layout/result
  [[ $status -ne 0 && $(cat "$result" 2> /dev/null) == 1 ]] \
    || fail "$name was not found different (result $(cat "$result" 2> /dev/null))"
  echo "eqcheck: $name differs as it must"
  exit 0
fi

# Known bad RTL
# The RTL with the patch applied must be proved different from the netlist of the
# RTL without it.
if [[ ${1:-} == case ]]; then
  patch_file=${2:-}
  netlist=${3:-}
  [[ -f $patch_file ]] || fail "no patch $patch_file"
  name=$(basename "$patch_file" .patch)
  copy=build/checks/eqcheck/$name-rtl
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$rtl_dir" "$copy/rtl"
  patch -s -d "$copy" -p1 < "$patch_file" || fail "$patch_file does not apply"
  EQCHECK_RTL=$copy/rtl "$0" "$netlist" "$name"
  status=$?
  result=$(realpath -m "build/checks/eqcheck/$name")/rtl/result
  [[ $status -ne 0 && $(cat "$result" 2> /dev/null) == 1 ]] \
    || fail "$name was not found different (result $(cat "$result" 2> /dev/null))"
  echo "eqcheck: $name differs as it must"
  exit 0
fi

netlist=${1:-}
name=${2:-$(basename "${netlist:-none}" .v)}
[[ -n $netlist ]] || fail "usage: tools/eqcheck/run.sh NETLIST [NAME] | case PATCH NETLIST"
[[ -s $netlist ]] || fail "netlist $netlist is missing or empty"
[[ -s $synth_netlist ]] || fail "synthesized netlist $synth_netlist is missing or empty"
[[ -f $rtl_dir/tinikling_otg.sv ]] || fail "no RTL in $rtl_dir"

# Work folder
# eqcheck refuses paths through a link, and inputs in its own folder.
work=$(realpath -m "build/checks/eqcheck/$name")
rm -rf "$work"
mkdir -p "$work/lib"
echo "eqcheck: $netlist against $rtl_dir, in $work"

# Libraries at the slow corner, as synthesis reads them
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
liberty=()
for vt in LVT RVT SLVT; do
  for group in SEQ INVBUF SIMPLE AO OA; do
    source_lib=$(ls "$lib_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib* 2> /dev/null | head -1)
    [[ -n $source_lib ]] || fail "no $group $vt library in $lib_dir"
    copy=$work/lib/$(basename "$source_lib" .gz)
    if [[ $source_lib == *.gz ]]; then
      zcat "$source_lib" > "$copy"
    else
      cp "$source_lib" "$copy"
    fi
    liberty+=("$copy")
  done
done
for macro in fakeram_256x64 fakeram7_256x32 fakeram_256x128 fakeram_32x46 fakeregfile_128x64; do
  cp "$lib_dir/$macro.lib" "$work/lib/" || fail "no library of $macro"
  liberty+=("$work/lib/$macro.lib")
done
liberty_list=$(printf "'%s', " "${liberty[@]}")
liberty_list=${liberty_list%, }

# Copy of a netlist for the proof
# Scan inputs are dead with scan_en at 0, and taps and fill have no function. The scan
# outputs are compared, since with test_mode at 0 each chain's output gate holds its
# port at 0, as the RTL's tie does.
netlist_copy() {
  python3 scripts/scan_strip_ports.py "$1" "$2" --top tinikling_otg --tie-scan-inputs \
    > "$2.log" 2>&1 || { cat "$2.log"; fail "a copy of $1 could not be written"; }
}

# One job in its own folder, inputs one folder below
prove() {
  local template=$1 job_dir=$2 label=$3
  local status
  sed -e "s|@LIBERTY@|$liberty_list|" \
      -e "s|@GOLDEN_X@|${golden_x:-free}|" \
      -e "s|@HINTS@|${hints:-}|" \
      -e "s|@THREADS@|$threads|" \
      -e "s|@BUDGET_S@|$budget_s|" \
      "$template" > "$job_dir/job.yaml"
  sed -i '/^hints: \[\]$/d' "$job_dir/job.yaml"
  # Only exit 0 is a pass: 2 (no answer) can hide a real difference.
  (
    cd "$job_dir"
    timeout --kill-after=60 $((budget_s + 300)) eqcheck --config job.yaml > run.log 2>&1
  )
  status=$?
  echo "$status" > "$job_dir/result"
  grep -E 'Verdict|Found difference' "$job_dir/run.log" | tail -3
  case $status in
    0) echo "eqcheck: $label proved" ;;
    1) fail "$label: not equivalent (see $job_dir/run.log)" ;;
    2) fail "$label: no answer within the budget of $budget_s s" ;;
    3) fail "$label: the candidate was refused" ;;
    4) fail "$label: the job, a library or the golden was refused" ;;
    124 | 137) fail "$label: timed out" ;;
    *) fail "$label: eqcheck could not run (exit $status)" ;;
  esac
}

# Reference
mkdir -p "$work/rtl/in"
sources=("$rtl_dir/otg_pkg.sv")
for file in "$rtl_dir"/*.sv; do
  [[ $file == "$rtl_dir/otg_pkg.sv" ]] || sources+=("$file")
done
(
  cd "$work/rtl"
  gatesyn ref --top tinikling_otg -G "LANES=$lanes" $(printf -- '--lib %s ' "${liberty[@]}") \
    --threads "$threads" -o in/ref.v --findings in/findings.txt \
    $(printf "$root/%s " "${sources[@]}")
) > "$work/rtl/ref.log" 2>&1 || { tail -20 "$work/rtl/ref.log"; fail "the reference could not be written"; }
grep -q '^stop' "$work/rtl/in/findings.txt" \
  && fail "the reference stopped: $(grep '^stop' "$work/rtl/in/findings.txt" | head -3)"

# An x in the RTL (a default arm, a read past an end) may take any value in the netlist
golden_x=free
unknowns=$(grep -Ec '^(x|undriven|full_case|parallel_case) ' "$work/rtl/in/findings.txt")
if [[ $unknowns -gt 0 ]]; then
  golden_x=dont_care
  echo "eqcheck: the RTL holds x ($unknowns findings), so golden_x is dont_care"
fi

# RTL against the synthesized netlist, guided by the stages of synthesis when they are there
netlist_copy "$synth_netlist" "$work/rtl/in/net.v"
hints=
if [[ -d $stages ]]; then
  cp -r "$stages" "$work/rtl/in/stages"
  hints="'in/stages'"
fi
prove tools/eqcheck/job.yaml.in "$work/rtl" "RTL against $synth_netlist"

# A layout netlist against the synthesized one, register by register
if [[ $(realpath "$netlist") != $(realpath "$synth_netlist") ]]; then
  mkdir -p "$work/layout/in"
  netlist_copy "$synth_netlist" "$work/layout/in/golden.v"
  netlist_copy "$netlist" "$work/layout/in/net.v"
  prove tools/eqcheck/netlists.yaml.in "$work/layout" "$synth_netlist against $netlist"
fi
echo "eqcheck: PASS ($netlist)"
