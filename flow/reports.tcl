# Placed timing reports

# Write setup at the slow corner, hold at both, and the worst paths with their logic depth.
proc report_timing_summary {file {paths 30}} {
    set report [open $file w]
    foreach {check corner} {max slow min slow min fast} {
        set scene [sta::find_scene $corner]
        set wns [expr {min(0.0, [sta::worst_slack_scene $scene $check]) * 1e9}]
        set tns [expr {[sta::total_negative_slack_scene_cmd $scene $check] * 1e9}]
        puts $report [format "%s %s: WNS %.3f ns, TNS %.3f ns" [dict get {max setup min hold} $check] $corner $wns $tns]
    }
    puts $report "\nworst setup endpoints at the slow corner"
    puts $report [format "%8s %5s  %-60s %s" slack depth start end]
    foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count $paths \
        -endpoint_path_count 1 -sort_by_slack] {
        set path [$path_end path]
        set start [[$path start_path] pin]
        set pins [lreverse [$path pins]]
        set pins [lrange $pins [lsearch -exact $pins $start] end]
        set depth 0
        foreach pin [lrange $pins 1 end] {
            if {![$pin is_top_level_port] && [$pin is_driver]} { incr depth }
        }
        # The launching register's or macro's own output is no logic level.
        if {![$start is_top_level_port]} { incr depth -1 }
        puts $report [format "%8.3f %5d  %-60s %s" [expr {[$path_end slack] * 1e9}] $depth \
            [get_full_name $start] [get_full_name [$path_end pin]]]
    }

    # find worst path per unit pair
    set worst {}
    foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 5000 \
        -endpoint_path_count 1 -sort_by_slack -slack_max $::repair(unit_slack_ns)] {
        set path [$path_end path]
        set start [[$path start_path] pin]
        set pair [list [unit_of $start] [unit_of [$path_end pin]]]
        if {![dict exists $worst $pair]} {
            set pins [lreverse [$path pins]]
            set pins [lrange $pins [lsearch -exact $pins $start] end]
            set depth [expr {[$start is_top_level_port] ? 0 : -1}]
            foreach pin [lrange $pins 1 end] {
                if {![$pin is_top_level_port] && [$pin is_driver]} { incr depth }
            }
            dict set worst $pair [list [expr {[$path_end slack] * 1e9}] $depth [get_full_name $start] \
                [get_full_name [$path_end pin]]]
        }
    }
    puts $report "\nworst setup path per unit pair at the slow corner, below $::repair(unit_slack_ns) ns"
    puts $report [format "%8s %5s  %-24s %-24s %s" slack depth from to "start, end"]
    dict for {pair entry} $worst {
        lassign $entry slack depth start end
        puts $report [format "%8.3f %5d  %-24s %-24s %s, %s" $slack $depth {*}$pair $start $end]
    }
    close $report
    puts [exec head -3 $file]
}

# The unit of a pin is its instance's first hierarchy level, or the level itself.
proc unit_of {pin} {
    if {[$pin is_top_level_port]} { return port }
    set name [get_full_name [$pin instance]]
    return [expr {[regexp {^([^./]+)[./]} $name -> unit] ? $unit : "top"}]
}

# Give the middle of each register's early and late clock arrival at every corner, and each corner's mean.
proc clock_mid_arrivals {} {
    global design kit
    sta::worst_slack_cmd max
    set clock_pins {}
    foreach pin [sta::all_registers -clock_pins] {
        # Leave out the macros, whose clock pins are reached ahead of their registers by design.
        if {[[[$pin instance] cell] name] in [concat $design(blocks) $kit(sram)]} continue
        dict set clock_pins [get_full_name [$pin instance]] $pin
    }

    # find mid arrivals per corner
    set arrivals {}
    dict for {name pin} $clock_pins {
        foreach side {min max} {
            set paths [[lindex [$pin vertices] 0] path_iterator [sta::parse_rise_fall_arg rise] $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> corner]} continue
                dict lappend arrivals $name,$corner [$path arrival]
            }
            $paths finish
        }
    }
    set corners [lsort -unique [lmap key [dict keys $arrivals] {lindex [split $key ,] 1}]]
    if {![llength $corners]} { error "clock_mid_arrivals: no propagated clock reaches a register" }
    set mid {}
    set means {}
    foreach corner $corners {
        set sum 0.0
        set count 0
        dict for {name pin} $clock_pins {
            if {![dict exists $arrivals $name,$corner]} continue
            set values [dict get $arrivals $name,$corner]
            set time [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2e-9}]
            dict set mid $name $corner $time
            set sum [expr {$sum + $time}]
            incr count
        }
        dict set means $corner [expr {$sum / $count}]
    }
    return [list $mid $means]
}

# Write each register's clock arrival against the mean at each corner, and stop when a register on a port path lies
# further from the mean than the limit.
# Give the registers on port paths, each with one of its ports, among the registers of a clock_mid_arrivals dict.
proc port_registers {mid} {
    set on_ports {}
    foreach port [all_inputs -no_clocks] {
        foreach pin [get_fanout -from $port -endpoints_only -flat] {
            if {[$pin is_top_level_port]} continue
            set name [get_full_name [$pin instance]]
            if {[dict exists $mid $name]} { dict set on_ports $name [get_full_name $port] }
        }
    }
    foreach port [all_outputs] {
        foreach pin [get_fanin -to $port -startpoints_only -flat] {
            if {[$pin is_top_level_port]} continue
            set name [get_full_name [$pin instance]]
            if {[dict exists $mid $name]} { dict set on_ports $name [get_full_name $port] }
        }
    }
    return $on_ports
}

proc report_clock_arrivals {file limit_ns} {
    lassign [clock_mid_arrivals] mid means
    set corners [dict keys $means]

    # collect registers on port paths
    set on_ports [port_registers $mid]

    # rank by distance from the mean
    set report [open $file w]
    set worst 0.0
    foreach corner $corners {
        set mean [dict get $means $corner]
        set rows {}
        set spread {}
        dict for {name times} $mid {
            if {![dict exists $times $corner]} continue
            set off [expr {[dict get $times $corner] - $mean}]
            lappend spread $off
            if {[dict exists $on_ports $name]} { lappend rows [list $off $name [dict get $on_ports $name]] }
        }
        set rows [lsort -real -decreasing -index 0 [lmap row $rows {linsert $row 0 [expr {abs([lindex $row 0])}]}]]
        set port_worst [expr {[llength $rows] ? [lindex $rows 0 0] : 0.0}]
        set worst [expr {max($worst, $port_worst)}]
        puts $report [format "%s: mean %.3f ns over %d registers, from %+.3f to %+.3f ns; %d on port paths, worst %.3f ns" \
            $corner $mean [llength $spread] [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread] \
            [llength $rows] $port_worst]
        foreach row [lrange $rows 0 9] {
            lassign $row distance off name port
            puts $report [format "  %+8.3f  %-60s %s" $off $name $port]
        }
    }
    puts $report [format "limit %.3f ns" $limit_ns]
    close $report
    puts [exec cat $file]
    if {$worst > $limit_ns} {
        error [format "a register on a port path lies %.3f ns from the mean clock arrival, over %.3f ns" $worst $limit_ns]
    }
}
