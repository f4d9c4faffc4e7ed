# ECO placement and global route
source flow/openroad.tcl
source flow/route_repair.tcl
source flow/reports.tcl
source flow/eco_edit.tcl
read_views
read_db $eco(start)
set block [ord::get_db_block]
set_routing_layers -signal $route(min_layer)-$route(max_layer)
set ::clock_tree_built 1
read_constraints func
set_dont_use $kit(dont_use)
source $kit(rc)

set before [cell_places]
remove_fillers

# apply the patch
source $out/2_patch.tcl
global_connect
puts "eco: [llength $eco_new_nets] nets added, [llength $eco_touched_nets] start nets changed"

# Legalise with every unchanged start cell locked, so that only new and resized cells move.
proc lock_start_cells {} {
    global before
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
        if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    return $locked
}
set locked [lock_start_cells]
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Repair slew, load and fanout on the new and changed nets only, because a new net may feed more loads than the
# kit's fanout limit of 8. Every other net is left as released.
estimate_parasitics -placement
set free {}
foreach name [concat $eco_new_nets $eco_touched_nets] { dict set free $name 1 }
# Hold only the nets that are not held already, so that the spares' tie nets keep their don't-touch.
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $free [$net getName]]} continue
    $net setDoNotTouch 1
    lappend held $net
}
repair_design -max_wire_length $repair(max_wire_um) -cap_margin $repair(cap_margin_pct) \
    -max_utilization $repair(max_utilization_pct)
foreach object $held { $object setDoNotTouch 0 }
prefix_new_cells $before
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        puts "eco: repair resized $name to [[$inst getMaster] getName]"
        incr resized
    }
}
puts "eco: $resized start cells resized"
set locked [lock_start_cells]
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
save 3_place

# Route again only the nets whose pins changed or moved.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] \
        {*}[$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
foreach name $eco_touched_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set touched $name $net }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [dict size $touched] nets to route again"
set handle [open $out/nets_rerouted.txt w]
puts $handle [join [lsort [dict keys $touched]] \n]
close $handle

# Route globally after the edits, so that the router's pin access sees the new cells from the start. The detailed
# router keeps the wires of every other net.
foreach {layer adjustment} $route(layer_adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set options {}
if {$route(allow_congestion)} { lappend options -allow_congestion }
pin_access
file delete -force $out/4_congestion.rpt
global_route -congestion_iterations $route(congestion_iterations) -congestion_report_file $out/4_congestion.rpt \
    {*}$options
set overflow 0
if {[file exists $out/4_congestion.rpt]} {
    set handle [open $out/4_congestion.rpt]
    set overflow [regexp -all -line {violation type} [read $handle]]
    close $handle
}
puts "eco: $overflow congested places at global route"
if {$overflow} { error "eco: global route overflows, see $out/4_congestion.rpt" }
save 4_global_route
