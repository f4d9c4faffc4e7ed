# ECO 2 paths on extracted wires
source flow/openroad.tcl
source flow/reports.tcl
set database $::env(LINK_DATABASE)
set spef $::env(LINK_SPEF)
set report $::env(LINK_REPORT)
read_views
read_db $database
set ::clock_tree_built 1
read_constraints func
foreach corner {slow fast} { read_spef -corner $corner [string map [list CORNER $corner] $spef] }
source $out/2_paths.tcl

# report the worst paths and every path of the change
set handle [open $report w]
puts $handle "# $database"
foreach side {max min} {
    puts $handle [format "worst %s slack %.3f ns" $side [expr {[sta::worst_slack_cmd $side] * 1e9}]]
}
foreach {label from through to} $link_paths {
    set options {}
    if {$from ne ""} { lappend options -from [get_pins $from] }
    if {$through ne ""} { lappend options -through [get_pins $through] }
    if {$to ne ""} { lappend options -to [get_pins $to] }
    if {![llength [sta::find_timing_paths {*}$options -path_delay max]]} {
        puts $handle [format "%-48s absent" $label]
        continue
    }
    foreach side {max min} {
        set end [lindex [sta::find_timing_paths {*}$options -path_delay $side] 0]
        puts $handle [format "%-44s %-5s %7.3f ns at %s" $label [expr {$side eq "max" ? "setup" : "hold"}] \
            [expr {[$end slack] * 1e9}] [get_full_name [$end pin]]]
    }
}
close $handle
puts [exec cat $report]
