# ECO detailed route
source flow/openroad.tcl
source flow/route_repair.tcl
source flow/reports.tcl
load 4_global_route
set_routing_layers -signal $route(min_layer)-$route(max_layer)
if {![grt::have_routes]} { error "4_global_route.odb holds no global routes" }
set ::clock_tree_built 1
read_constraints func
source $kit(rc)

# Copy the release's parasitics without the nets that the ECO routes again.
proc unchanged_parasitics {source target changed} {
    set names {}
    foreach name $changed { dict set names $name 1 }
    set input [open $source]
    set output [open $target w]
    set map {}
    set skip 0
    while {[gets $input line] >= 0} {
        if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
            dict set map *$index $name
        } elseif {[regexp {^\*D_NET (\S+) } $line -> key]} {
            set name [expr {[dict exists $map $key] ? [dict get $map $key] : $key}]
            set skip [dict exists $names $name]
        }
        if {!$skip} { puts $output $line }
        if {$skip && $line eq "*END"} { set skip 0 }
    }
    close $input
    close $output
}

# Judge the change at global route before the detailed router starts, on the release's extracted wires for every
# unchanged net and the global routes for the rest.
set handle [open $out/nets_rerouted.txt]
set changed [split [string trim [read $handle]] \n]
close $handle
estimate_parasitics -global_routing
foreach corner {slow fast} {
    unchanged_parasitics $eco(start_dir)/final_$corner.spef $out/4_unchanged_$corner.spef $changed
    read_spef -corner $corner $out/4_unchanged_$corner.spef
}
report_timing_summary $out/4_timing.rpt
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "eco: setup %.3f ns, hold %.3f ns at global route" [expr {$setup * 1e9}] [expr {$hold * 1e9}]]
if {$setup < $eco(route_setup_floor_ns) * 1e-9} {
    error "eco: setup at global route is below $eco(route_setup_floor_ns) ns, see $out/4_timing.rpt"
}

# Route the new and changed nets. The detailed router keeps the wires of every other net.
route
check_markers
save 5_detail_route
