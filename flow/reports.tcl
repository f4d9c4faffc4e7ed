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
