#!/usr/bin/env bash
# Flat timing sessions

set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

out=${FLAT_OUT:-build/signoff_scripts/flat}
threads=${FLAT_THREADS:-2}
seconds=${FLAT_SECONDS:-3600}
# Read sign-off's own final netlists and parasitics of both levels.
top_netlist=${FLAT_TOP_NETLIST:-build/signoff/gourami_sbr/layout/final.v}
part_netlist=${FLAT_PART_NETLIST:-build/signoff/stub_finder/layout/final.v}
top_spef=${FLAT_TOP_SPEF-build/signoff/gourami_sbr/parasitics/CORNER.spef}
part_spef=${FLAT_PART_SPEF-build/signoff/stub_finder/parasitics/CORNER.spef}
mkdir -p "$out"

fail() {
  echo "flat_timing: $*"
  echo "FLAT FAIL"
  exit 1
}

# Write a netlist from a database, for a level that has no final.v yet.
write_netlist() {
  local source=$1 target=$2
  [[ -f $source ]] || fail "cannot read $source"
  printf 'read_db %s\nwrite_verilog %s\n' "$source" "$target" > "$target.tcl"
  openroad -no_splash -exit -threads "$threads" "$target.tcl" > "$target.log" 2>&1 \
    || fail "write_verilog from $source failed, see $target.log"
  echo "flat_timing: wrote $target from $source"
}

command -v sta > /dev/null || fail "sta not found"
[[ -n ${FLOW_HOME:-} ]] || fail "FLOW_HOME is not set"
if [[ $top_netlist == *.odb ]]; then
  write_netlist "$top_netlist" "$out/gourami_sbr.v"
  top_netlist=$out/gourami_sbr.v
fi
if [[ $part_netlist == *.odb ]]; then
  write_netlist "$part_netlist" "$out/stub_finder.v"
  part_netlist=$out/stub_finder.v
fi

# run one session per mode and corner
failed=0
for session in func:slow func:fast shift:slow shift:fast; do
  mode=${session%:*}
  corner=${session#*:}
  case $corner in
    slow) corner_file=slow_1p08V_125C ;;
    fast) corner_file=fast_1p32V_m40C ;;
  esac
  report=$out/flat_${mode}_$corner.rpt
  rm -f "$report"
  echo "flat_timing: $mode $corner started"
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_REPORT=$report \
    FLAT_TOP_NETLIST=$top_netlist FLAT_PART_NETLIST=$part_netlist \
    FLAT_TOP_SPEF=${top_spef//CORNER/$corner_file} FLAT_PART_SPEF=${part_spef//CORNER/$corner_file} \
    timeout "$seconds" sta -no_splash -threads "$threads" -exit scripts/flat_timing.tcl \
    > "$out/flat_${mode}_$corner.log" 2>&1
  status=$?
  if (( status == 124 )); then
    echo "flat_timing: $mode $corner timed out after $seconds s"
    failed=1
  elif [[ ! -f $report ]] || [[ $(tail -n 1 "$report") != "FLAT PASS" && $(tail -n 1 "$report") != "FLAT FAIL" ]]; then
    echo "flat_timing: $mode $corner ended with status $status and no verdict, see $out/flat_${mode}_$corner.log"
    failed=1
  else
    grep -m 1 "^summary" "$report" || echo "flat_timing: $mode $corner stopped early, see $report"
    [[ $(tail -n 1 "$report") == "FLAT PASS" && $status == 0 ]] || failed=1
  fi
done

if (( failed )); then
  echo "FLAT FAIL"
  exit 1
fi
echo "FLAT PASS"
