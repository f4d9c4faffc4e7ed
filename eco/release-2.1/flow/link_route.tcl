# ECO 2 edits and routing on the start
source flow/openroad.tcl
read_views
read_db $link(start)
set block [ord::get_db_block]

# Move one pin to a net and note both nets, since each must be routed again.
set touched {}
proc link_connect {inst_name pin_name net_name} {
    global block touched
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "link route: no cell $inst_name" }
    set iterm [$inst findITerm $pin_name]
    set net [$block findNet $net_name]
    if {$iterm eq "NULL" || $net eq "NULL"} { error "link route: no pin $inst_name/$pin_name or net $net_name" }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched $net_name 1
}

# edit inside the router's incremental mode
set_routing_layers -signal $link(min_layer)-$link(max_layer)
set before [llength [$block getInsts]]
global_route -start_incremental
source $out/2_map.tcl
if {[llength [$block getInsts]] != $before} { error "link route: the edits changed the cell count" }

# Destroy the wires of every touched net, because a net that lost a pin keeps a wire to it.
dict for {name value} $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set handle [open $out/nets_rerouted.txt w]
puts $handle [join [lsort [dict keys $touched]] \n]
close $handle
puts "link route: [dict size $touched] nets to route again"
global_route -end_incremental

# Route the touched nets on their guides. The router reads every net's guide, so it gets the release's layers back.
set_routing_layers -signal $route(min_layer)-$route(max_layer)
file delete -force $out/3_route_drc.rpt
detailed_route -output_drc $out/3_route_drc.rpt -droute_end_iter $route(end_iteration) -verbose 1
set markers 0
if {[file exists $out/3_route_drc.rpt]} {
    set handle [open $out/3_route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}
puts "link route: $markers markers left"
if {$markers} { error "link route: $markers router markers left, see $out/3_route_drc.rpt" }

# Stop on an antenna, since the change may add no diode.
set antennas [check_antennas -report_file $out/3_antennas.rpt]
puts "link route: $antennas antenna violations"
if {$antennas} { error "link route: antenna violations, see $out/3_antennas.rpt" }
save 3_route
