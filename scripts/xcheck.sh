#!/usr/bin/env bash
# Four-state reset check

set -euo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

source_root=${XCHECK_ROOT:-.}
out=${XCHECK_OUT:-build/xcheck}
seconds=${XCHECK_SECONDS:-600}
mkdir -p "$out"
rm -f "$out/xcheck.vvp" "$out/xcheck.log" "$out/build.log"

fail() {
  echo "xcheck: $*"
  echo "XCHECK FAIL"
  exit 1
}

# read the file list
listed=$(python3 -c 'import json; print("\n".join(json.load(open("designs/gourami_sbr.json"))["files"]))') \
  || fail "cannot read the file list in designs/gourami_sbr.json"
folders=$(python3 -c 'import json; print("\n".join(json.load(open("designs/gourami_sbr.json"))["inc"]))') \
  || fail "cannot read the include folders in designs/gourami_sbr.json"
sources=()
missing=()
while read -r file; do
  if [[ -f "$source_root/$file" ]]; then
    sources+=("$source_root/$file")
  else
    missing+=("$source_root/$file")
  fi
done <<< "$listed"
if (( ${#missing[@]} > 0 )); then
  fail "missing sources: ${missing[*]}"
fi
includes=()
while read -r folder; do
  [[ -n "$folder" ]] && includes+=("-I$source_root/$folder")
done <<< "$folders"
echo "xcheck: ${#sources[@]} sources from $source_root"

# add the kit models
[[ -n "${PDK_ROOT:-}" ]] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
)
for model in "${models[@]}"; do
  [[ -f "$model" ]] || fail "missing kit model $model"
done

# build the bench
# FUNCTIONAL selects the SRAM model without its timing-check wrapper.
command -v iverilog > /dev/null || fail "iverilog not found"
echo "xcheck: building with $(iverilog -V 2>&1 | head -n 1)"
if ! iverilog -g2012 -DFUNCTIONAL "${includes[@]}" -s xcheck_tb -o "$out/xcheck.vvp" tb/xcheck_tb.sv "${sources[@]}" \
    "${models[@]}" > "$out/build.log" 2>&1; then
  grep -E "error|syntax|sorry" "$out/build.log" | grep -v -E "sorry: (ifnone|constant selects)" | head -n 40 || true
  fail "Icarus could not build the bench, see $out/build.log"
fi

# run it
echo "xcheck: running, at most $seconds s, log in $out/xcheck.log"
set +e
timeout "$seconds" vvp -N "$out/xcheck.vvp" 2>&1 | tee "$out/xcheck.log"
status=${PIPESTATUS[0]}
set -e
if (( status == 124 )); then
  fail "the simulation timed out after $seconds s"
fi
if (( status != 0 )); then
  fail "vvp ended with status $status"
fi

# judge the last line
last=$(tail -n 1 "$out/xcheck.log")
if [[ "$last" != "XCHECK PASS" ]]; then
  echo "xcheck: the log ends with '$last', not XCHECK PASS"
  exit 1
fi
