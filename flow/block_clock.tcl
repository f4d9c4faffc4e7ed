# Block clock arrival, one corner a session
source flow/openroad.tcl
source flow/reports.tcl
set corner $::env(FLOW_CORNER)
load final [list $corner]
free_clock_port_drive
set ::clock_tree_built 1
read_constraints func
read_spef $out/final_$corner.spef

# Measure the mean insertion at several slews on the clock port, because the slew that the level above gives the
# pin moves the mean by about 0.6 ns per ns. The top interpolates at its own slew.
set port [lindex [[sta::find_pin $design(clock_port)] vertices] 0]
set handle [open $out/$design(top)_$corner.clock w]
foreach slew $views(clock_slews) {
    set_input_transition $slew [get_ports $design(clock_port)]
    lassign [clock_mid_arrivals] mid means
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
    puts $handle [format "%.3f %.4f" $slew $insertion]
    puts [format "block clock: %s flops %.4f ns after %s at %s with a %.3f ns slew, over %d flops" $design(top) \
        $insertion $design(clock_port) $corner $slew [dict size $mid]]
}
close $handle
