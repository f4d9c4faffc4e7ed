# Level views, one corner a session
source flow/openroad.tcl
set corner $::env(FLOW_CORNER)

# Load one corner only, because with several loaded every view gets the slow corner's clock-to-output.
load final [list $corner]

# Keep the clock port's driving cell out of the model, which would count it into every arc.
free_clock_port_drive
set ::clock_tree_built 1
read_constraints func

# extract parasitics
extract_parasitics -ext_model_file $kit(rcx_rules)
adjust_rc -res_factor $kit(res_factor,$corner) -cc_factor $kit(cap_factor,$corner) \
    -gndc_factor $kit(cap_factor,$corner)
write_spef $out/final_$corner.spef
read_spef $out/final_$corner.spef
report_wns
report_tns
report_worst_slack -min

# write Liberty
write_timing_model -library_name $design(top)_$corner -cell_name $design(top) $out/$design(top)_$corner.lib

# write SDC and LEF once
if {$corner eq "slow"} {
    write_sdc -no_timestamp $out/final.sdc
    write_abstract_lef -bloat_occupied_layers $out/$design(top).lef
}
puts "views: $design(top) $corner from final.odb"
