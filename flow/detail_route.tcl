# Detailed route
source flow/openroad.tcl
source flow/route_repair.tcl
load 8_global_route
set_routing_layers -signal $route(min_layer)-$route(max_layer)
if {![grt::have_routes]} { error "8_global_route.odb holds no global routes" }
route

# repair on extracted wires
set ::clock_tree_built 1
read_constraints func
set_dont_use $kit(dont_use)
source $kit(rc)
repair_routed 9_detail_route $route(repair_rounds) $repair(setup_margin_ns)
check_antennas -report_file $out/9_antennas.rpt
check_markers
global_connect
save 9_detail_route
