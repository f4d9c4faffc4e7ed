# Detailed placement and timing repair
source flow/openroad.tcl
source flow/reports.tcl
source flow/detours.tcl
load 5_global_place
read_constraints func
set_dont_use $kit(dont_use)
set_routing_layers -signal $place(min_layer)-$place(max_layer)

# Give every constant load a tie cell of its own, because one tie cell drives every constant from synthesis.
repair_tie_fanout -separation $place(tie_separation_um) [join $kit(tie_lo) /]
repair_tie_fanout -separation $place(tie_separation_um) [join $kit(tie_hi) /]

# buffer ports
# Buffer the test ports by hand, because buffer_ports skips inputs under case analysis.
foreach port $place(case_ports) {
    insert_buffer -net $port -buffer_cell $place(case_port_buffer) -buffer_name ${port}_buffer -net_name ${port}_buffered
}
if {[llength $place(unbuffered_ports)]} {
    set_dont_touch [get_nets $place(unbuffered_ports)]
}
buffer_ports
estimate_wires

# Repair the test ports' trees with their case analysis lifted, because repair_design skips constant nets.
unset_case_analysis [get_ports $place(case_ports)]
repair_design -max_wire_length $repair(max_wire_um) -cap_margin $repair(cap_margin_pct) -max_utilization $repair(max_utilization_pct)
read_constraints func

# Lead the nets across the SRAM stack round it, then repair the longer wires. Legalize first, so that repair's
# buffers have left the stack.
if {[llength $place(detour_buffer)]} {
    detailed_placement
    buffer_around_macros $place(detour_buffer) $place(detour_offset_um) $place(detour_lanes) $place(detour_lane_um)
    estimate_wires
    repair_design -max_wire_length $repair(max_wire_um) -cap_margin $repair(cap_margin_pct) -max_utilization $repair(max_utilization_pct)
}

# legalize
detailed_placement
estimate_parasitics -placement

# repair setup, then hold
# Keep every buffer, because removing one can undo a detour round the SRAM stack.
repair_timing -setup -skip_buffer_removal -setup_margin $repair(setup_margin_ns) -max_utilization $repair(max_utilization_pct)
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
