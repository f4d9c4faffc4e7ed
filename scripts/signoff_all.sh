#!/usr/bin/env bash
# Full sign-off of both levels from a clean build

set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
threads=${SIGNOFF_THREADS:-8}
status=0

# run one step, keep going after a failure
step() {
    local name=$1
    shift
    echo "signoff: $name"
    if "$@"; then
        echo "signoff: $name passed"
    else
        echo "signoff: $name FAILED"
        status=1
    fi
}

# build both levels to GDS and views
step "build both levels" make views
[[ $status -eq 0 ]] || { echo "signoff: the build failed, nothing judged"; exit 1; }

# the sign-off command, partition first
step "stub_finder sign-off" signoff run signoff/stub_finder.toml -j "$threads"
step "gourami_sbr sign-off" signoff run signoff/gourami_sbr.toml -j "$threads"

# the project's own checks
step "stub_finder scan shift" python3 scripts/scan_shift.py stub_finder build/stub_finder/final.v
step "gourami_sbr scan shift" \
    python3 scripts/scan_shift.py gourami_sbr build/gourami_sbr/final.v build/stub_finder/final.v
step "four-state reset check" bash scripts/xcheck.sh
step "flat timing" bash scripts/flat_timing.sh
step "stub_finder floorplan" \
    openroad -python -no_splash -exit scripts/check_floorplan.py build/stub_finder/final.odb flow/stub_finder.cfg.tcl
step "gourami_sbr floorplan" \
    openroad -python -no_splash -exit scripts/check_floorplan.py build/gourami_sbr/final.odb flow/gourami_sbr.cfg.tcl
step "layout targets" openroad -python -no_splash -exit scripts/check_layout.py

if [[ $status -eq 0 ]]; then
    echo "signoff: every step passed"
else
    echo "signoff: some steps FAILED"
fi
exit $status
