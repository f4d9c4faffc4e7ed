# Routed ECO
source flow/openroad.tcl
source flow/route_repair.tcl
source flow/reports.tcl
source flow/balance_blocks.tcl

# Take the input stage, the partition clock balance and the prefix of new cells from an ECO's settings, which a
# release's settings leave unset.
array set routed {input_stage 9_detail_route balance_blocks 1 prefix {}}
foreach key [array names routed] {
    if {[info exists eco($key)]} { set routed($key) $eco($key) }
}
puts "eco: repairing $routed(input_stage) on extracted wires"
load $routed(input_stage)
set layers [list -signal $route(min_layer)-$route(max_layer)]
if {[info exists route(clock_max_layer)]} { lappend layers -clock $route(clock_min_layer)-$route(clock_max_layer) }
set_routing_layers {*}$layers

# Rebuild the global routes, because repair builds the trees of the nets it changes from them.
foreach {layer adjustment} $route(layer_adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set options {}
if {$route(cugr)} { lappend options -use_cugr }
if {$route(allow_congestion)} { lappend options -allow_congestion }
pin_access
global_route -congestion_iterations $route(congestion_iterations) {*}$options

# Repair again on extracted wires with a wider margin, because the router's detours take back much of what each
# round's placement estimate promises. Size, swap and clone only: rebuffering a routed net stopped with RSZ-0074 when
# it rebuilt the net's tree from the global routes.
set ::clock_tree_built 1
read_constraints func
set_dont_use $kit(dont_use)
source $kit(rc)
# Balance the partitions' clock pins again on extracted wires, because the tree's balance on placement estimates
# moved by 0.1 to 0.3 ns once routed in run top-route-5, and by -0.07 to +0.19 ns in run release-1.
set balance {}
if {[llength $design(blocks)]} {
    set balance [list $eco(block_balance_ns) $eco(block_delay_buffer) $eco(block_trim_buffers)]
}
if {!$routed(balance_blocks)} { set balance {} }
if {$routed(prefix) ne ""} { set before [cell_places] }
repair_routed 9_eco $eco(rounds) $eco(setup_margin_ns) -skip_buffering $balance
if {$routed(prefix) ne ""} {
    source flow/eco_edit.tcl
    prefix_new_cells $before
}
check_antennas -report_file $out/9_eco_antennas.rpt
check_markers
global_connect
save 9_eco
