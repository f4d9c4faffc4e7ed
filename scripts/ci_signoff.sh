#!/usr/bin/env bash
# Sign-off checks run at every landing

set -uo pipefail
cd "$(dirname "$0")/.."
out=build/ci
mkdir -p "$out"
status=0

# run one step, keep going after a failure
step() {
    local name=$1
    shift
    echo "ci: $name"
    if "$@"; then
        echo "ci: $name passed"
    else
        echo "ci: $name FAILED"
        status=1
    fi
}

# function checks of both levels
step "stub_finder lock, design, bench" \
    signoff run signoff/stub_finder.toml --only lock,design,bench -j 8 --out "$out/stub_finder"
step "gourami_sbr lock, design, bench, coverage, mutants" \
    signoff run signoff/gourami_sbr.toml --only lock,design,bench,coverage,mutants -j 8 --out "$out/gourami_sbr"

# every register against the ungated release 2.1 RTL
step "register compare" python3 scripts/register_trace.py compare --out "$out/register_compare"

# tag check switch mutants
step "tag check switch mutants" python3 scripts/link_mutants.py --out "$out/link_mutants"

# constraints of both levels before routing
step "stub_finder early" \
    signoff run signoff/stub_finder.toml --early build/stub_finder/5_global_place.odb -j 8 --out "$out/stub_finder.early"
step "gourami_sbr synthesis" make gourami_sbr-synth
step "gourami_sbr early" \
    signoff run signoff/gourami_sbr.toml --early build/gourami_sbr/1_synth.v -j 8 --out "$out/gourami_sbr.early"

# four-state reset check
step "four-state reset check" bash scripts/xcheck.sh

exit $status
