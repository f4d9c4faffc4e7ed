# Netlist to database
source flow/openroad.tcl
read_views
read_verilog $out/1_synth.v
link_design $design(top)

# Remove the buffers that ABC strings on its nets, so that repair sizes them from placement instead.
set cells_before [llength [get_cells *]]
remove_buffers
set cells [llength [get_cells *]]
set flops [llength [all_registers -cells]]
set macros [llength [lsearch -all -inline [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] isBlock}] 1]]
set report [open $out/cells.rpt a]
puts $report "\nafter ABC buffers removed: $cells cells ($cells_before before), $flops flops, $macros macros"
close $report
puts "synth: $cells cells without ABC buffers, $flops flops, $macros macros"

read_constraints func
check_constrained
save 1_synth
