# Detailed placement and timing repair
source flow/openroad.tcl
source flow/reports.tcl
load 5_global_place
read_constraints func
set_dont_use $kit(dont_use)
set_routing_layers -signal $place(min_layer)-$place(max_layer)
estimate_wires

# buffer ports, repair limits
buffer_ports
repair_design -max_utilization $repair(max_utilization_pct)
detailed_placement
estimate_parasitics -placement

# repair setup, then hold
repair_timing -setup -setup_margin $repair(setup_margin_ns) -max_utilization $repair(max_utilization_pct)
repair_timing -hold -hold_margin $repair(hold_margin_ns) -max_utilization $repair(max_utilization_pct)
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_timing_summary $out/6_timing.rpt
report_design_area
global_connect
check_constrained
check_macros
check_supplies
save 6_detail_place
