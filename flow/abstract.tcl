# Partition abstract, one corner a session
source flow/openroad.tcl
set corner $::env(FLOW_CORNER)

# Load one corner only, because with several loaded every view gets the slow corner's clock-to-output.
load $abstract(source) [list $corner]

# Keep the clock port's driving cell out of the model, which would count it into every arc.
rename set_driving_cell set_driving_cell_on_all
proc set_driving_cell {args} {
    global design
    set ports {}
    foreach port [lindex $args end] {
        if {[get_full_name $port] ne $design(clock_port)} { lappend ports $port }
    }
    set_driving_cell_on_all {*}[lrange $args 0 end-1] $ports
}
read_constraints func

estimate_wires
set_clock_latency -source 0 [all_clocks]

# write views
write_timing_model -library_name $design(top)_$corner -cell_name $design(top) $out/$design(top)_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$design(top).lef
}
puts "abstract: $design(top)_$corner.lib from $abstract(source)"
