# Block clock arrival, one corner a session
source flow/openroad.tcl
source flow/reports.tcl
set corner $::env(FLOW_CORNER)
load final [list $corner]
set ::clock_tree_built 1
read_constraints func
read_spef $out/final_$corner.spef

# Count from the clock port, because the port's driving cell stands in for the level above.
lassign [clock_mid_arrivals] mid means
set port [lindex [[sta::find_pin $design(clock_port)] vertices] 0]
set times {}
foreach side {min max} {
    set paths [$port path_iterator [sta::parse_rise_fall_arg rise] $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {\(clock prop\)} [$path tag]]} { lappend times [$path arrival] }
    }
    $paths finish
}
if {![llength $times]} { error "block_clock: no clock at $design(clock_port)" }
set start [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2e-9}]
set insertion [expr {[dict get $means $corner] - $start}]

# write the mean insertion
set handle [open $out/$design(top)_$corner.clock w]
puts $handle [format %.4f $insertion]
close $handle
puts [format "block clock: %s flops %.4f ns after %s at %s, over %d flops" $design(top) $insertion \
    $design(clock_port) $corner [dict size $mid]]
