# Global route
source flow/openroad.tcl
source flow/reports.tcl
load 7_cts
set ::clock_tree_built 1
read_constraints func
set_dont_use $kit(dont_use)
set layers [list -signal $route(min_layer)-$route(max_layer)]
if {[info exists route(clock_max_layer)]} { lappend layers -clock $route(clock_min_layer)-$route(clock_max_layer) }
set_routing_layers {*}$layers
source $kit(rc)
foreach {layer adjustment} $route(layer_adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Protect nets into the partitions, whose abstract carries no antenna areas.
if {[llength $design(blocks)]} {
    source flow/block_diodes.tcl
    place_block_diodes $route(diode)
    detailed_placement
    global_connect
}

# route
set options {}
if {$route(cugr)} { lappend options -use_cugr }
if {$route(allow_congestion)} { lappend options -allow_congestion }
pin_access
global_route -congestion_iterations $route(congestion_iterations) -congestion_report_file $out/8_congestion.rpt \
    {*}$options
estimate_parasitics -global_routing
report_timing_summary $out/8_timing_before_repair.rpt 10

# repair limits and timing on routed parasitics
repair_design -max_wire_length $repair(max_wire_um) -cap_margin $repair(cap_margin_pct) -max_utilization $repair(max_utilization_pct)
# Keep every buffer, because removing one can undo a detour round the SRAM stack.
repair_timing -setup -skip_buffer_removal -setup_margin $repair(setup_margin_ns) -max_utilization $repair(max_utilization_pct)
repair_timing -hold -hold_margin $repair(hold_margin_ns) -max_utilization $repair(max_utilization_pct)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/8_congestion_repair.rpt {*}$options

# repair antennas
repair_antennas [lindex $route(diode) 0] -iterations $route(antenna_iterations) -ratio_margin $route(antenna_margin_pct)
check_placement -verbose
check_antennas -report_file $out/8_antennas.rpt

estimate_parasitics -global_routing
report_timing_summary $out/8_timing.rpt
report_design_area
global_connect
check_constrained
check_supplies
save 8_global_route
