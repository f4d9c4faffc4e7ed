# ECO settings

proc eco_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

# level and start
# The ECO runs on the routed release of one level: ECO_LEVEL names its settings, and ECO_START the folder with its
# final.odb, final_slow.spef, final_fast.spef and scan_chains.rpt.
set eco(level) [eco_env ECO_LEVEL gourami_sbr]
source [file join [file dirname [info script]] $eco(level).cfg.tcl]
set eco(start_dir) [eco_env ECO_START build/$eco(level)]
set eco(start) $eco(start_dir)/final.odb

# Read the macros' run-time copies from beside the start, and the partitions' views from ECO_BLOCK_DIR where set,
# because the ECO must see the abstracts that the start was built on when build/ holds a later build.
set design(block_dir) [eco_env ECO_BLOCK_DIR $design(block_dir)]
foreach corner {slow typ fast} {
    set design(macro_libs,$corner) [string map [list build/$eco(level)/ $eco(start_dir)/] $design(macro_libs,$corner)]
}

# patch
# New gates, nets and repair buffers take this prefix, so that sign-off's frozen exceptions can name them ahead of
# the run.
set eco(prefix) [eco_env ECO_PREFIX eco_]
set eco(fanout_limit) 8
set eco(scan_masters) {sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2}
# The new logic reads each start net through one small buffer beside the net's driver, because a far pin on the
# merge-to-sort nets took up to 1.2 ns from the rank paths in the first trial of run eco-1.
set eco(tap_buffer) {sg13g2_buf_1 A X}
set eco(spare_prefix) spare_

# route
# Stop before the detailed router when global route leaves less setup slack than this, because the router's
# detours took 0.4 to 1.0 ns from the merge-to-sort paths in run top-route-4.
set eco(route_setup_floor_ns) -0.3

# routed repair
set eco(input_stage) 5_detail_route
# Leave the partitions' clock delay buffers as released, because the flat timing's skew limit judges them and the
# ECO moved no partition's balance by more than 1 ps in release run release-4.
set eco(balance_blocks) 0
