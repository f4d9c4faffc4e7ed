# gourami_sbr settings

source [file join [file dirname [info script]] ihp_sg13g2.tcl]
# Estimate wires with Metal5's capacitance as extracted, 0.186 fF/um against the platform's 0.086, because the
# estimate missed the long Metal5 runs between merge and sort by 1.1 ns in run top-route-5.
set kit(rc) flow/gourami_sbr.rc.tcl

# design
set design(top) gourami_sbr
set design(level) top
set design(sdc,func) constraints/gourami_sbr.func.sdc
set design(sdc,shift) constraints/gourami_sbr.shift.sdc
set design(clock_port) clk_i
set design(supplies) {VDD VSS}
set design(blocks) {stub_finder}
set design(block_dir) build/stub_finder
set design(macro_libs,slow) {}
set design(macro_libs,typ) {}
set design(macro_libs,fast) {}

# synthesis
set synth(clock_period_ps) 8316
set synth(abc_script) $::env(FLOW_HOME)/scripts/abc_area.script
set synth(abc_driver) sg13g2_buf_2
set synth(abc_load_ff) 20
set synth(blackboxes) $design(blocks)
# The partition's RTL is read too, black box or not, so its SRAM must be known.
set synth(macro_libs) [list $kit(sram_lib,slow)]

# partitions
set floorplan(partitions) 4
set floorplan(partition_sites) 2540
set floorplan(partition_rows) 226
set floorplan(partition_width_um) [um [expr {$floorplan(partition_sites) * $kit(site_um)}]]
set floorplan(partition_height_um) [um [expr {$floorplan(partition_rows) * $kit(row_um)}]]

# channels and band
set floorplan(channel_sites) 42
set floorplan(end_channel_sites) 51
set floorplan(band_channel_rows) 5
# Give the strip inputs four rows under the partitions for their port buffers, because sign-off wants a buffer at
# every port. Fewer rows leave the grid's TopMetal1 straps no room to reach the rails there (PDN-0179).
set floorplan(strip_buffer_rows) 4
# The band has 54 rows of the frozen outline, because the top's cells came to 0.52 mm2 against the 0.31 mm2 estimate,
# and 40 rows left global routing with 12,648 overflows at the centre of the band.
set floorplan(band_rows) 54
set floorplan(channel_um) [um [expr {$floorplan(channel_sites) * $kit(site_um)}]]
set floorplan(end_channel_um) [um [expr {$floorplan(end_channel_sites) * $kit(site_um)}]]
set floorplan(band_channel_um) [um [expr {$floorplan(band_channel_rows) * $kit(row_um)}]]
set floorplan(band_um) [um [expr {$floorplan(band_rows) * $kit(row_um)}]]
set floorplan(stride_um) [um [expr {($floorplan(partition_sites) + $floorplan(channel_sites)) * $kit(site_um)}]]

# core and die
set floorplan(sites) [expr {$floorplan(partitions) * $floorplan(partition_sites) \
    + ($floorplan(partitions) - 1) * $floorplan(channel_sites) + 2 * $floorplan(end_channel_sites)}]
set floorplan(rows) [expr {$floorplan(strip_buffer_rows) + $floorplan(partition_rows) + $floorplan(band_channel_rows) \
    + $floorplan(band_rows)}]
set floorplan(pin_margin_um) 10.08
set floorplan(core_um) [list $floorplan(pin_margin_um) $floorplan(pin_margin_um) \
    [um [expr {$floorplan(pin_margin_um) + $floorplan(sites) * $kit(site_um)}]] \
    [um [expr {$floorplan(pin_margin_um) + $floorplan(rows) * $kit(row_um)}]]]
set floorplan(die_um) [list [um [expr {[lindex $floorplan(core_um) 2] + $floorplan(pin_margin_um)}]] \
    [um [expr {[lindex $floorplan(core_um) 3] + $floorplan(pin_margin_um)}]]]
set floorplan(partition_x_um) [apply {{count first stride} {
    set places {}
    for {set index 0} {$index < $count} {incr index} { lappend places [um [expr {$first + $index * $stride}]] }
    return $places
}} $floorplan(partitions) [expr {$floorplan(pin_margin_um) + $floorplan(end_channel_um)}] $floorplan(stride_um)]
set floorplan(partition_y_um) [um [expr {$floorplan(pin_margin_um) + $floorplan(strip_buffer_rows) * $kit(row_um)}]]
set floorplan(utilization_pct) 52
# Stop above this at placement, because repair and the clock tree add 15 to 20 points of area here.
set floorplan(utilization_max_pct) 65

# pins
set floorplan(pin_layer,vertical) Metal4
set floorplan(pin_layer,horizontal) Metal3
set floorplan(pin_size_um) {0.3 1.0}
set floorplan(strips) 64
set floorplan(strip_pins) {strip_seed_i 0.25 strip_corr_i 0.75}
set floorplan(north_pins) {
    scan_out_o[23:0] readout_valid_o readout_o[7:0] stub_frame_o stub_o[35:0]
    clk_i rst_ni ctrl_i[7:0] test_mode_i scan_en_i scan_in_i[23:0]
}
set floorplan(north_pitch_um) 3.84
set floorplan(north_centre_um) [um [expr {[lindex $floorplan(die_um) 0] / 2.0}]]
set floorplan(west_pins) {link_west_i[7:0] link_west_o[7:0]}
set floorplan(east_pins) {link_east_i[7:0] link_east_o[7:0]}
set floorplan(side_pitch_um) 6.72
set floorplan(band_centre_um) [um [expr {[lindex $floorplan(core_um) 3] - $floorplan(band_um) / 2.0}]]

# power grid
# TopMetal2 straps stay at 5 um wide or less, so that rule TM2.bR never asks for the wider spacing.
set pdn(rail_width_um) 0.44
set pdn(tm1_width_um) 2.2
set pdn(tm1_pitch_um) 50.4
set pdn(tm1_offset_um) 12.6
# Put a TopMetal2 strap of each supply every 25.2 um, 4.8 um wide so that rule TM2.bR does not apply, because with one
# every 50.4 um the band's centre dropped 1.65% in run top-signoff-2, fed only from the ring at the core's ends.
set pdn(tm2_width_um) 4.8
set pdn(tm2_pitch_um) 25.2
set pdn(tm2_offset_um) 12.6
set pdn(pin_layer) TopMetal2

# scan
set scan(chains) 8
set scan(in_port) scan_in_i
set scan(out_port) scan_out_o
set scan(enable_port) scan_en_i
set scan(async_ports) {rst_ni}
set scan(max_length) 500
set scan(bucket_um) 15.12
set scan(out_buffer) {sg13g2_buf_2 A X}

# spare cells
source [file join [file dirname [info script]] spare_module.tcl]
# Keep every band cell within 220 um (x plus y) of a module, and within 170 um in the band's middle half, where
# control, configuration, merge, sort and readout lie.
set spare(reach_um) 220
set spare(dense_reach_um) 170
set spare(dense_span_um) {1250 3750}

# placement
set place(density) 0.62
set place(padding_sites) 1
set place(port_register_inset_um) 2.0
set place(min_layer) Metal2
set place(max_layer) TopMetal1
set place(layer_adjustments) {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set place(unbuffered_ports) {}
set place(case_ports) {scan_en_i test_mode_i}
set place(case_port_buffer) sg13g2_buf_4
set place(tie_separation_um) 2.0
set place(detour_buffer) {}

# clock tree
# Keep clusters at 8 sinks and buffers at most 100 um apart, because the kit's fanout limit of 8 binds clock nets too.
set cts(cluster_size) 8
set cts(cluster_diameter_um) 50
set cts(buffer_distance_um) 100
set cts(macro_cluster_size) 4
set cts(macro_cluster_diameter_um) 1200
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
set cts(port_buffer) {}
set cts(detour_buffer) {}
# Estimate clock wires at 1.0 ohm/um, against the platform's 2.49. Extraction gives Metal2 to Metal5 0.44 ohm/um and
# each via cut 20 ohm, so that with the via stacks at its ends a hop of the tree comes to about 1.0. On run
# release-4's routed tree this put the top registers' mean within 0.004 ns of the extracted one at the slow corner,
# where 2.49 put it 0.16 ns late. The capacitance is the wire RC file's fitted one.
set cts(wire_rc) {1.0e-3 1.86522e-4}
# Split a partition's clock branch every 400 um, because the tree builder drives the pins two apiece over nets of 1.2
# and 1.4 mm, which the router lays on Metal5 at two thirds of the estimate's capacitance.
set cts(block_wire_um) 400
# Bring each partition's flops within 0.02 ns of the top's registers at both corners, by buffers at its clock pin and
# the size of the last one.
set cts(block_delay_buffer) sg13g2_buf_8
set cts(block_trim_buffers) {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts(block_balance_ns) 0.02

# timing repair
# Repair setup to 0.05 ns, because sign-off's extraction read up to 0.036 ns worse than the flow's.
set repair(setup_margin_ns) 0.05
set repair(hold_margin_ns) 0.03
set repair(hold_cells) {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set repair(unit_slack_ns) 0.5
# The partitions count as macros here and fill 82% of the core, so the limit sits above that.
# Repair capacitance to 75% of the limit before routing, because routed wires add up to 25% to long nets' loads.
set repair(cap_margin_pct) 25
set repair(max_utilization_pct) 95
set repair(max_wire_um) 400

# routing
set route(min_layer) Metal2
set route(max_layer) TopMetal1
# Route the clock nets above the leaves on Metal2 to Metal4, where the tree's hops run and its wire estimate was
# fitted, because on Metal5 their load per micron is two thirds of that. The global router still lifts a few onto
# Metal5. The partitions' clock pins lie on Metal4.
set route(clock_min_layer) Metal2
set route(clock_max_layer) Metal4
# Derate Metal2 and Metal3 less than in the partition, because the band's horizontal tracks bind at the centre.
set route(layer_adjustments) {Metal2 0.3 Metal3 0.2 Metal4 0.1 Metal5 0.1 TopMetal1 0.1}
set route(congestion_iterations) 50
set route(cugr) 0
set route(allow_congestion) 1
set route(diode) $kit(diode)
set route(antenna_iterations) 5
set route(antenna_margin_pct) 10
set route(end_iteration) 64
# Allow four rounds of repair on extracted wires, because in run top-route-4 three rounds went from -1.149 to -0.332 ns.
set route(repair_rounds) 4

# routed ECO
# Repair on extracted wires for up to three more rounds, to a 0.4 ns margin, because the router's detours took back
# 0.4 to 1.0 ns of what each round's placement estimate promised in run top-route-4.
set eco(rounds) 3
# Stop repairing once setup has this margin on extracted wires, so that the result does not hang on which
# extraction is read.
set eco(setup_target_ns) 0.05
set eco(setup_margin_ns) 0.4
# Delay a partition's clock pin on extracted wires by the same buffer as at the tree, about 0.1 ns each, and trim
# the last buffer's size, slowest first, until the partition's flops lie within 0.03 ns of the top's registers. That
# leaves a margin under the 0.05 ns limit for what the flat timing reads differently.
set eco(block_delay_buffer) $cts(block_delay_buffer)
set eco(block_trim_buffers) {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set eco(block_balance_ns) 0.03
