# gourami_sbr ECO 1 settings

source [file join [file dirname [info script]] gourami_sbr.cfg.tcl]

# start and sources
set eco(name) bend_cut
set eco(start) build/gourami_sbr/final.odb
set eco(start_dir) build/gourami_sbr
set eco(src) build/gourami_sbr_eco/src
set eco(patches) [lsort [glob -nocomplain eco/*.patch]]

# patch
# New gates and nets take this prefix, so that sign-off's frozen exceptions can name them ahead of the run.
set eco(prefix) eco1_
set eco(fanout_limit) 8
set eco(scan_masters) {sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2}

# route
# Stop before the detailed router when global route leaves less setup slack than this, because the router's
# detours took 0.4 to 1.0 ns from the merge-to-sort paths in run top-route-4.
set eco(route_setup_floor_ns) -0.3
# The new logic reads each start net through one small buffer beside the net's driver, because a far pin on the
# merge-to-sort nets took up to 1.2 ns from the rank paths in the first trial of run eco-1.
set eco(tap_buffer) {sg13g2_buf_1 A X}

