# Partition abstract, one corner a session
source flow/openroad.tcl
set corner $::env(FLOW_CORNER)

# A session with several corners would give every view the slow corner's clock-to-output.
load 6_detail_place [list $corner]
read_constraints func
estimate_wires

# Leave the clock port's driving cell and source latency out of the model, which the top applies itself.
set_drive 0 [get_ports $design(clock_port)]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $design(top)_$corner -cell_name $design(top) $out/$design(top)_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$design(top).lef
}
puts "abstract: $design(top)_$corner.lib"
