# Routed ECO
source flow/openroad.tcl
source flow/route_repair.tcl
load 9_detail_route
set_routing_layers -signal $route(min_layer)-$route(max_layer)

# Repair again on extracted wires with a wider margin, because the router's detours take back much of what each
# round's placement estimate promises.
set ::clock_tree_built 1
read_constraints func
set_dont_use $kit(dont_use)
source $kit(rc)
repair_routed 9_eco $eco(rounds) $eco(setup_margin_ns)
check_antennas -report_file $out/9_eco_antennas.rpt
check_markers
global_connect
save 9_eco
