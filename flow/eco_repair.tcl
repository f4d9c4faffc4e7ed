# ECO repair on extracted wires
source flow/openroad.tcl
source flow/route_repair.tcl
source flow/reports.tcl
source flow/eco_edit.tcl
load 5_detail_route
set_routing_layers -signal $route(min_layer)-$route(max_layer)

# Rebuild the global routes, because repair builds the trees of the nets it changes from them.
foreach {layer adjustment} $route(layer_adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set options {}
if {$route(allow_congestion)} { lappend options -allow_congestion }
pin_access
global_route -congestion_iterations $route(congestion_iterations) {*}$options

# Size, swap and clone only, as on the release, and leave the partitions' clock delay buffers as released: the
# flat timing's skew limit judges them.
set ::clock_tree_built 1
read_constraints func
set_dont_use $kit(dont_use)
source $kit(rc)
set before [cell_places]
repair_routed 9_eco $eco(rounds) $eco(setup_margin_ns) -skip_buffering
prefix_new_cells $before
check_antennas -report_file $out/9_eco_antennas.rpt
check_markers
global_connect
save 9_eco
