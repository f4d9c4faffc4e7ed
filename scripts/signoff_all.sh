#!/usr/bin/env bash
# Full sign-off of both levels from a clean build

set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

# Pin every thread count, because runs repeat exactly only at a fixed count.
export FLOW_THREADS=${FLOW_THREADS:-4}
export ROUTE_THREADS=${ROUTE_THREADS:-8}
threads=${SIGNOFF_THREADS:-8}
log=build/signoff_all
mkdir -p "$log"
status=0
started=$(date +%s)

# run one step with its log and time, keep going after a failure
step() {
    local name=$1
    shift
    local file="$log/${name// /_}.log"
    local begin
    begin=$(date +%s)
    echo "signoff: $name started at $(date -u +%H:%M:%S)"
    if "$@" > "$file" 2>&1; then
        echo "signoff: $name passed in $(( $(date +%s) - begin )) s"
    else
        echo "signoff: $name FAILED in $(( $(date +%s) - begin )) s, see $file"
        tail -5 "$file"
        return 1
    fi
}

# build the partition to GDS, views and clock figures
step "stub_finder build" make stub_finder-views build/stub_finder/stub_finder_slow.clock \
    build/stub_finder/stub_finder_fast.clock || { echo "signoff: the partition's build failed, nothing judged"; exit 1; }

# Record each level's figures in a run of its own, then judge it at the release bars against that record.
signoff_level() {
    local level=$1 cores=$2 config=${3:-$1}
    step "$level record" signoff run signoff/$config.toml --record -j "$cores"
    step "$level sign-off" signoff run signoff/$config.toml --release -j "$cores"
}

# Sign off the partition while the top builds, because the top needs only its views.
signoff_level stub_finder 6 &
partition_signoff=$!
step "stub_finder scan shift" python3 scripts/scan_shift.py stub_finder build/stub_finder/final.v &
partition_scan=$!
step "gourami_sbr build" make gourami_sbr-views
top_build=$?
wait $partition_signoff || status=1
wait $partition_scan || status=1
(( top_build == 0 )) || { echo "signoff: the top's build failed"; exit 1; }

# Sign off the top, with the project's checks beside it.
signoff_level gourami_sbr "$threads" &
top_signoff=$!
step "gourami_sbr scan shift" \
    python3 scripts/scan_shift.py gourami_sbr build/gourami_sbr/final.v build/stub_finder/final.v || status=1
step "four-state reset check" bash scripts/xcheck.sh || status=1
step "tag check switch mutants" python3 scripts/link_mutants.py || status=1
step "register compare" python3 scripts/register_trace.py compare || status=1
step "stub_finder floorplan" \
    openroad -python -no_splash -exit scripts/check_floorplan.py build/stub_finder/final.odb flow/stub_finder.cfg.tcl \
    || status=1
step "gourami_sbr floorplan" \
    openroad -python -no_splash -exit scripts/check_floorplan.py build/gourami_sbr/final.odb flow/gourami_sbr.cfg.tcl \
    || status=1
step "pin assignment" make pins || status=1
step "hand-off views" make views || status=1
step "layout picture" make picture || status=1
step "drawing grid" python3 scripts/grid_check.py || status=1
wait $top_signoff || status=1

# checks that read both sign-off runs
step "flat timing" bash scripts/flat_timing.sh || status=1
step "layout targets" openroad -python -no_splash -exit scripts/check_layout.py || status=1

# clock balance between the levels, at the tree and after routing
for level in stub_finder gourami_sbr; do
    grep -h "^balance:" build/$level/7_cts.log build/$level/9_eco.log | sed "s/^/signoff: $level /"
done

# stage times
for level in stub_finder gourami_sbr; do
    for file in build/$level/*.time; do
        printf "signoff: time %s %s %s\n" "$level" "$(basename "$file" .time)" "$(cat "$file")"
    done
done
echo "signoff: $(( ($(date +%s) - started) / 60 )) minutes in all"

# Only SIGNOFF PASS counts, since an open run also ends with status 0.
for level in stub_finder gourami_sbr; do
    verdict=$(grep -h "^SIGNOFF" "$log/${level}_sign-off.log" | tail -1)
    echo "signoff: $level: ${verdict:-no verdict}"
    [[ $verdict == "SIGNOFF PASS"* ]] || status=1
done
if [[ $status -eq 0 ]]; then
    echo "signoff: every step passed"
else
    echo "signoff: some steps FAILED"
fi
exit $status
