# stub_finder settings

source [file join [file dirname [info script]] ihp_sg13g2.tcl]

# design
set design(top) stub_finder
set design(level) partition
set design(blocks) {}
set design(block_dir) {}
set design(macro_libs,slow) build/stub_finder/views/$kit(sram)_slow.lib
set design(macro_libs,typ) build/stub_finder/views/$kit(sram)_typ.lib
set design(macro_libs,fast) build/stub_finder/views/$kit(sram)_fast.lib
set design(sdc,func) constraints/stub_finder.func.sdc
set design(sdc,shift) constraints/stub_finder.shift.sdc
set design(clock_port) clk_i
set design(supplies) {VDD VSS}

# synthesis
set synth(clock_period_ps) 8316
set synth(abc_script) $::env(FLOW_HOME)/scripts/abc_area.script
set synth(abc_driver) sg13g2_buf_4
set synth(abc_load_ff) 10
set synth(blackboxes) {}
set synth(macro_libs) [list $kit(sram_lib,slow)]

# floorplan outline
# The outline frozen at RTL freeze; the plan derives it from the measured areas.
set floorplan(sites) 2540
set floorplan(rows) 226
set floorplan(die_um) [list [um [expr {$floorplan(sites) * $kit(site_um)}]] [um [expr {$floorplan(rows) * $kit(row_um)}]]]

# Keep the rows a whole row and 8 sites inside the outline, so that no rail or via stack crosses the partition edge.
set floorplan(core_inset_sites) 8
set floorplan(core_inset_rows) 1
set floorplan(core_um) [list \
    [um [expr {$floorplan(core_inset_sites) * $kit(site_um)}]] \
    [um [expr {$floorplan(core_inset_rows) * $kit(row_um)}]] \
    [um [expr {($floorplan(sites) - $floorplan(core_inset_sites)) * $kit(site_um)}]] \
    [um [expr {($floorplan(rows) - $floorplan(core_inset_rows)) * $kit(row_um)}]]]
set floorplan(utilization_pct) 52
# Stop above this at placement, because repair and the clock tree add 15 to 20 points of area here.
set floorplan(utilization_max_pct) 65

# SRAM stack
# The corr SRAM faces its pins south into the strip datapath and the seed SRAM faces north to the partition edge.
set floorplan(sram_size_um) {784.48 191.34}
set floorplan(sram_x_um) [lindex $floorplan(core_um) 0]
set floorplan(north_band_rows) 20
set floorplan(sram_gap_rows) 2
set floorplan(pin_halo_rows) 3
set floorplan(side_halo_sites) 10
set floorplan(seed_row) [rows_floor [expr {($floorplan(rows) - $floorplan(north_band_rows)) * $kit(row_um) \
    - [lindex $floorplan(sram_size_um) 1]}]]
set floorplan(corr_row) [rows_floor [expr {($floorplan(seed_row) - $floorplan(sram_gap_rows)) * $kit(row_um) \
    - [lindex $floorplan(sram_size_um) 1]}]]
set floorplan(srams) [list \
    u_sram_corr R0 $floorplan(sram_x_um) [um [expr {$floorplan(corr_row) * $kit(row_um)}]] south \
    u_sram_seed MX $floorplan(sram_x_um) [um [expr {$floorplan(seed_row) * $kit(row_um)}]] north]
set floorplan(column_x_um) [um [expr {$floorplan(sram_x_um) + [lindex $floorplan(sram_size_um) 0] \
    + $floorplan(side_halo_sites) * $kit(site_um)}]]

# pins
set floorplan(pin_layer,vertical) Metal4
set floorplan(pin_layer,horizontal) Metal3
set floorplan(pin_size_um) {0.3 1.0}
set floorplan(north_pins) {
    scan_out_o[3:0] scan_in_i[3:0] test_mode_i scan_en_i rst_ni clk_i
    crossing_i write_addr_i[8:0] edge_skip_west_i edge_skip_east_i
    cfg_we_i cfg_addr_i[3:0] cfg_data_i[15:0]
    read_req_i read_addr_i[8:0] read_byte_i[3:0] read_data_o[7:0]
    stub_valid_o stub_o[9:0] stub_count_o[5:0]
}
set floorplan(north_pitch_um) 3.84
set floorplan(north_centre_um) [um [expr {($floorplan(column_x_um) + [lindex $floorplan(die_um) 0]) / 2.0}]]

# Strip n has its seed pin a quarter and its corr pin three quarters along its own 1/64 of the south edge.
set floorplan(strips) 64
set floorplan(strip_pins) {strip_seed_i 0.25 strip_corr_i 0.75}

# Each pair shares one height on the west and east edges, so that a margin crosses the channel straight.
set floorplan(margin_pairs) [apply {{} {
    set pairs {}
    for {set bit 0} {$bit < 13} {incr bit} {
        lappend pairs "margin_west_i\[$bit\]" "margin_east_o\[[expr {13 + $bit}]\]"
        lappend pairs "margin_west_o\[$bit\]" "margin_east_i\[$bit\]"
    }
    for {set bit 0} {$bit < 3} {incr bit} {
        lappend pairs "margin_west_i\[[expr {13 + $bit}]\]" "margin_east_o\[[expr {39 + $bit}]\]"
        lappend pairs "margin_west_o\[[expr {26 + $bit}]\]" "margin_east_i\[[expr {13 + $bit}]\]"
    }
    return $pairs
}}]
set floorplan(margin_bottom_um) 18.9
set floorplan(margin_pitch_um) 6.72

# power grid
# Feed the rails from TopMetal1 every 10 rows, since every 20 rows left too little of the 1.5% drop budget.
set pdn(rail_width_um) 0.44
set pdn(tm1_width_um) 2.2
set pdn(tm1_pitch_um) 37.8
set pdn(tm1_offset_um) 12.6
set pdn(sram_m5_width_um) 2.0
set pdn(sram_m5_pitch_um) 15.12
set pdn(sram_m5_offset_um) 4.0
set pdn(pin_layer) TopMetal1

# scan
set scan(chains) 4
set scan(in_port) scan_in_i
set scan(out_port) scan_out_o
set scan(enable_port) scan_en_i
set scan(async_ports) {}
set scan(max_length) 500
set scan(bucket_um) 15.12
set scan(out_buffer) {sg13g2_buf_2 A X}

# spare cells
source [file join [file dirname [info script]] spare_module.tcl]
# Keep every cell within 220 um (x plus y) of a module, which leaves 30 um of the 250 um target for the 20 um
# sampling grid and a module's own size.
set spare(reach_um) 220
set spare(dense_reach_um) 220
set spare(dense_span_um) {0 0}

# placement
set place(density) 0.62
set place(padding_sites) 1
set place(port_register_inset_um) 2.0
set place(min_layer) Metal2
set place(max_layer) Metal5
set place(layer_adjustments) {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set place(unbuffered_ports) {}
set place(case_ports) {scan_en_i test_mode_i}
set place(case_port_buffer) sg13g2_buf_4
set place(tie_separation_um) 2.0
set place(detour_buffer) {sg13g2_buf_4 A}
set place(detour_offset_um) 15
set place(detour_lanes) 16
set place(detour_lane_um) 7.2

# clock tree
# Keep clusters at 8 sinks and buffers at most 100 um apart, because the kit's fanout limit of 8 binds clock nets too.
set cts(cluster_size) 8
set cts(cluster_diameter_um) 50
set cts(buffer_distance_um) 100
set cts(macro_cluster_size) 2
set cts(macro_cluster_diameter_um) 400
set cts(root_buffer) sg13g2_buf_16
set cts(buffers) {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# Build the levels between root and leaves from buf_8, because a 100 um hop loads a buffer with 30 to 50 fF
# and buf_16 there put 3.5 points of the core into the clock tree, over the 52% plan within 1 point.
set cts(tree_buffer) sg13g2_buf_8
# Bring each gate's registers within 0.03 ns, and each early ungated leaf with a port register within 0.05 ns, of the
# 90th percentile of the ungated port registers' arrivals at slow, with buf_4 cells.
# Buffer clock wires over 600 um, which put every clock pin of a partition under 150 ps at typical on the estimate
# with 7 buffers; at 400 um the 29 buffers left a gated margin register 0.28 ns late.
set cts(max_wire_um) 600
set cts(gate_delay_buffer) sg13g2_buf_4
set cts(gate_balance_ns) 0.03
set cts(leaf_balance_ns) 0.05
set cts(gate_target_percentile) 90
set cts(gate_most_buffers) 10
# Hold registers on port paths within 3% of the period of the mean clock arrival, the tighter of sign-off's two
# bounds for a level with macros.
set cts(arrival_limit_ns) 0.25
# Move a scan chain end only to a flop within this distance of its scan port.
set cts(scan_end_reach_um) 300
set cts(port_buffer) sg13g2_buf_16
set cts(detour_buffer) {sg13g2_buf_8 A}

# timing repair
# Repair setup to 0.05 ns, because sign-off's extraction read up to 0.036 ns worse than the flow's.
set repair(setup_margin_ns) 0.05
# Repair hold to 0.1 ns, because the top missed hold by up to 0.09 ns at the partitions' strip inputs at the fast
# corner, where no buffer can stand between the die pin and the partition.
set repair(hold_margin_ns) 0.1
set repair(hold_cells) {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set repair(unit_slack_ns) 0.5
# Repair capacitance to 75% of the limit before routing, because routed wires added up to 25% to the seed cluster
# centres' loads (374 fF against 300 fF in run signoff-1).
set repair(cap_margin_pct) 25
set repair(max_utilization_pct) 80
# Buffer every wire longer than this, because the read-data select's unbuffered wires came out twice their
# estimate once routed round the SRAMs.
set repair(max_wire_um) 200

# routing
set route(min_layer) Metal2
set route(max_layer) Metal5
set route(layer_adjustments) {Metal2 0.4 Metal3 0.3 Metal4 0.15 Metal5 0.15}
set route(congestion_iterations) 50
# Route globally with FastRoute, because it left no overflow on the tree database where CUGR left 548.
set route(cugr) 0
set route(allow_congestion) 1
set route(diode) $kit(diode)
set route(antenna_iterations) 5
set route(antenna_margin_pct) 10
set route(end_iteration) 64
set route(repair_rounds) 2

# routed ECO
# Repair on extracted wires for up to three more rounds, to a 0.4 ns margin, because the router's detours take back
# much of what a round's placement estimate promises.
set eco(rounds) 3
# Stop repairing once setup has this margin on extracted wires, so that the result does not hang on which
# extraction is read.
set eco(setup_target_ns) 0.05
set eco(setup_margin_ns) 0.4

# views
# Measure the clock insertion at these slews on clk_i, in ns, which span what the top's delay buffers give at both
# corners (0.016 to 0.035 ns in run release-2).
set views(clock_slews) {0.01 0.02 0.04 0.08 0.16}
