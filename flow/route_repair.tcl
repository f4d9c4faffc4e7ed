# Routing and repair on extracted wires

# Route, then repair antennas and route again while any are left.
proc route {} {
    global out route
    file delete -force $out/9_route_drc.rpt
    detailed_route -output_drc $out/9_route_drc.rpt -droute_end_iter $route(end_iteration) -verbose 1
    set rounds 0
    while {[check_antennas] && $rounds < $route(antenna_iterations)} {
        # Keep firm cells firm, because repair_antennas marks a cell PLACED when it puts a diode beside it, and the
        # spare flops on diode-repaired clock nets of release-11's partition lost their FIRM status so.
        set firm {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[$inst getPlacementStatus] eq "FIRM"} { lappend firm $inst }
        }
        repair_antennas [lindex $route(diode) 0]
        foreach inst $firm { $inst setPlacementStatus FIRM }
        detailed_route -output_drc $out/9_route_drc.rpt -droute_end_iter $route(end_iteration) -verbose 1
        incr rounds
    }
    puts "detail route: $rounds antenna rounds"
}

# Note each cell's master and place, to find the nets that an edit touches.
proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $places
}

# Note each cell's nets pin by pin, to find the cells whose pins repair swapped.
proc cell_nets {} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set nets [$inst getName] [lmap iterm [$inst getITerms] {
            set net [$iterm getNet]
            expr {$net eq "NULL" ? "" : [$net getName]}
        }]
    }
    return $nets
}

# Repair timing on the extracted wires, then route the nets whose cells changed or moved, for up to the given rounds.
# Extract in a session of its own, because extract_parasitics rewrites the router's wires. With balance, a tolerance,
# a delay buffer and the sizes to trim with, balance the blocks' clock pins too while their flops lie off the top's
# registers.
proc repair_routed {stage rounds setup_margin_ns {options {}} {balance {}}} {
    global out repair kit
    for {set round 1} {1} {incr round} {
        save $stage.unrepaired
        exec env FLOW_STAGE=$stage.unrepaired openroad -no_splash -exit -threads $::env(FLOW_THREADS) \
            flow/extract.tcl >@ stdout 2>@ stderr
        foreach corner {slow fast} { read_spef -corner $corner $out/$stage.unrepaired_$corner.spef }
        set setup [sta::worst_slack_cmd max]
        set hold [sta::worst_slack_cmd min]
        puts [format "route repair %d: setup %.3f ns, hold %.3f ns on extracted wires" $round [expr {$setup * 1e9}] \
            [expr {$hold * 1e9}]]
        set unbalanced 0
        if {[llength $balance]} {
            dict for {name gap} [block_gaps slow] {
                puts [format "route repair %d: %s flops %.3f ns before the top's mean at slow" $round $name $gap]
                if {abs($gap) > [lindex $balance 0]} { incr unbalanced }
            }
        }
        if {($setup >= $::eco(setup_target_ns) * 1e-9 && $hold >= 0 && !$unbalanced) || $round > $rounds} break

        # Estimate the nets that repair changes from placement, because their old routes no longer reach their pins.
        global_route -start_incremental
        estimate_parasitics -placement
        foreach corner {slow fast} { read_spef -corner $corner $out/$stage.unrepaired_$corner.spef }
        set before [cell_places]
        set connected [cell_nets]
        set cut {}
        if {$unbalanced} {
            set reload [list apply {{files} {
                estimate_parasitics -placement
                foreach {corner file} $files { read_spef -corner $corner $file }
            }} [list slow $out/$stage.unrepaired_slow.spef fast $out/$stage.unrepaired_fast.spef]]
            set cut [balance_routed {*}[lrange $balance 1 2] [lindex $balance 0] $reload]
        }
        # Delay each pin that misses hold on the extracted wires before repair_timing runs, because it times hold
        # on placement estimates. In release-11's top they put 0.056 pF on a scan hop that extracts at 0.030 pF
        # and read +0.12 ns where the routed hop missed by 0.018 ns, so three rounds left it.
        repair_extracted_hold $repair(hold_margin_ns) $repair(hold_cells) $::eco(setup_target_ns)

        # Swap no pins, because a swapped net is timed here on its placement estimate and read 0.15 ns better than
        # once routed, so one swap went back and forth for five rounds.
        repair_timing -setup -skip_buffer_removal -skip_pin_swap -setup_margin $setup_margin_ns \
            -max_utilization $repair(max_utilization_pct) {*}$options
        repair_timing -hold -hold_margin $repair(hold_margin_ns) -max_utilization $repair(max_utilization_pct)

        # Lock every unchanged cell while legalising, so that only new and resized cells move and no routed clock net
        # is ripped up for a neighbour's sake.
        set locked {}
        foreach inst [[ord::get_db_block] getInsts] {
            set name [$inst getName]
            if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
            if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
        detailed_placement
        foreach inst $locked { $inst setPlacementStatus PLACED }
        set touched {}
        set now [cell_nets]
        foreach inst [[ord::get_db_block] getInsts] {
            set name [$inst getName]
            if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] \
                {*}[$inst getLocation]] && [dict get $connected $name] eq [dict get $now $name]} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
            }
        }
        foreach name $cut {
            set net [[ord::get_db_block] findNet $name]
            if {$net ne "NULL"} { dict set touched $name $net }
        }
        dict for {name net} $touched {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        puts "route repair $round: [dict size $touched] nets to route again"
        # Accept congestion as the full global route does, because the detailed router clears what is left and an
        # incremental route of 27 nets stopped release-10's top with GRT-0116.
        global_route -end_incremental {*}[expr {$::route(allow_congestion) ? "-allow_congestion" : ""}]

        # Stop once a round changes no cell, place or pin, because the next extraction would read the same wires.
        if {![dict size $touched]} break
        route
    }
}

# Put a delay cell in front of each endpoint that misses hold on the timing as loaded, trying the cells in the order
# given until the pin meets the margin or the next would break setup there.
proc repair_extracted_hold {margin_ns cells setup_ns} {
    set iterms {}
    foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
        set iterm [sta::sta_to_db_pin [$path_end pin]]
        if {$iterm ne "NULL" && $iterm ne ""} { dict set iterms [$iterm getName] $iterm }
    }
    puts "extracted hold: [dict size $iterms] pins miss hold"
    dict for {pin iterm} $iterms {
        set box [[$iterm getInst] getBBox]
        set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
        insert_buffer -load_pins [list $pin] -buffer_cell [lindex $cells 0] -location $location \
            -buffer_name hold_extracted -net_name hold_extracted_net
        set name [[[[[[ord::get_db_block] findITerm $pin] getNet] getFirstOutput] getInst] getName]
        set kept ""
        foreach cell $cells {
            if {$kept ne ""} { replace_cell [get_cells $name] $cell }
            sta::worst_slack_cmd min
            set hold [[lindex [find_timing_paths -path_delay min -to $pin] 0] slack]
            set setup [[lindex [find_timing_paths -path_delay max -to $pin] 0] slack]
            if {$setup < $setup_ns * 1e-9} break
            set kept $cell
            if {$hold >= $margin_ns * 1e-9} break
        }
        if {$kept eq ""} {
            remove_buffers $name
            puts "extracted hold: $pin left, since a delay there breaks setup"
            continue
        }
        if {$kept ne [[[[ord::get_db_block] findInst $name] getMaster] getName]} {
            replace_cell [get_cells $name] $kept
        }
        sta::worst_slack_cmd min
        set hold [[lindex [find_timing_paths -path_delay min -to $pin] 0] slack]
        puts [format "extracted hold: %s with %s, hold %.3f ns" $pin \
            [[[[ord::get_db_block] findInst $name] getMaster] getName] [expr {$hold * 1e9}]]
    }
}

# Stop on any marker left, because sign-off allows none.
proc check_markers {} {
    global out
    set markers 0
    if {[file exists $out/9_route_drc.rpt]} {
        set handle [open $out/9_route_drc.rpt]
        set markers [regexp -all -line {^\s*violation type:} [read $handle]]
        close $handle
    }
    puts "detail route: $markers markers left"
    if {$markers} { error "$markers router markers left, see $out/9_route_drc.rpt" }
}
