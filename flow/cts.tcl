# Clock tree
source flow/openroad.tcl
source flow/reports.tcl
source flow/detours.tcl
source flow/scan_ends.tcl
source flow/balance_blocks.tcl
source flow/balance_gates.tcl
load 6_detail_place
read_constraints func
set_dont_use $kit(dont_use)
set_routing_layers -signal $place(min_layer)-$place(max_layer)
estimate_wires

# build tree
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $cts(cluster_size) \
    -sink_clustering_max_diameter $cts(cluster_diameter_um) -distance_between_buffers $cts(buffer_distance_um) \
    -macro_clustering_size $cts(macro_cluster_size) -macro_clustering_max_diameter $cts(macro_cluster_diameter_um) \
    -root_buf $cts(root_buffer) -buf_list $cts(buffers) -tree_buf $cts(tree_buffer) -apply_ndr none -repair_clock_nets
set_propagated_clock [all_clocks]

# Buffer the clock port at its pin, so that the level above drives one buffer and not the wire to the tree's root.
if {[llength $cts(port_buffer)]} {
    set pin [[[ord::get_db_block] findBTerm $design(clock_port)] getBBox]
    set x [ord::dbu_to_microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    set core [[ord::get_db_block] getCoreArea]
    set y [expr {min(max($y, [ord::dbu_to_microns [$core yMin]]), [ord::dbu_to_microns [$core yMax]] - 4.0)}]
    insert_buffer -net $design(clock_port) -buffer_cell $cts(port_buffer) -location [list $x $y] \
        -buffer_name clock_port_buffer -net_name clock_port_buffered
}

# Lead the tree's nets across the SRAM stack round it, so that repair sees the skew that the router will give.
if {[llength $cts(detour_buffer)]} {
    buffer_around_macros $cts(detour_buffer) $place(detour_offset_um) $place(detour_lanes) $place(detour_lane_um) 1
}
detailed_placement

# Delay the gated subtrees and the early ungated leaves to the late end of the ungated registers.
balance_gates $cts(gate_delay_buffer) $cts(gate_balance_ns) $cts(leaf_balance_ns) $cts(gate_target_percentile) \
    $cts(gate_most_buffers)

# Buffer long clock wires after the balance, because the register tree of the few ungated sinks left some flops on
# 900 um nets at 245 ps of slew at typical. Buffered before it, the gated subtrees' far registers came 0.3 ns late.
repair_clock_nets -max_wire_length $cts(max_wire_um)
detailed_placement

# Delay the partitions' clock pins, because the tree builder's own balance leaves their flops early against the
# top's registers.
if {[llength $design(blocks)]} {
    split_block_clocks $cts(block_delay_buffer) $cts(block_wire_um)
    detailed_placement
    balance_blocks $cts(block_delay_buffer) $cts(block_trim_buffers) $cts(block_balance_ns)
    detailed_placement
}

# Read the SDC again now that the tree exists, so that the port delays count from the mean clock arrival.
set ::clock_tree_built 1
read_constraints func
estimate_wires

# Move chain ends off registers whose clock comes far from the mean, because the scan ports' registers count as
# port registers. Stitching by place cannot see the tree.
move_scan_ends [expr {$cts(arrival_limit_ns) / 2}] $cts(scan_end_reach_um)
estimate_wires

# Repair limits with the test ports' case analysis lifted, because the tree builder's gate clones join the scan
# enable's nets and repair_design skips constant nets. In release-11's top one clone left a scan enable buffer at
# 3.4 ns of slew. Then lead new long nets round the stack.
unset_case_analysis [get_ports $place(case_ports)]
repair_design -max_wire_length $repair(max_wire_um) -cap_margin $repair(cap_margin_pct) -max_utilization $repair(max_utilization_pct)
read_constraints func
if {[llength $place(detour_buffer)]} {
    detailed_placement
    buffer_around_macros $place(detour_buffer) $place(detour_offset_um) $place(detour_lanes) $place(detour_lane_um)
    estimate_wires
    repair_design -max_wire_length $repair(max_wire_um) -cap_margin $repair(cap_margin_pct) -max_utilization $repair(max_utilization_pct)
}

# repair setup, then hold
# Keep every buffer, because removing one can undo a detour round the SRAM stack.
repair_timing -setup -skip_buffer_removal -setup_margin $repair(setup_margin_ns) -max_utilization $repair(max_utilization_pct)
repair_timing -hold -hold_margin $repair(hold_margin_ns) -max_utilization $repair(max_utilization_pct)
detailed_placement
check_placement -verbose

estimate_wires
report_timing_summary $out/7_timing.rpt
report_clock_arrivals $out/7_clock.rpt $cts(arrival_limit_ns)
report_design_area
global_connect
check_constrained
check_supplies
save 7_cts
