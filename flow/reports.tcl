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
    close $report
    puts [exec head -3 $file]
}
