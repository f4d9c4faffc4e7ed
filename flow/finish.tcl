# Fill and final views
source flow/openroad.tcl
source flow/reports.tcl
load 9_eco

# fill rows
filler_placement $kit(fill_cells)
global_connect
check_placement -verbose
check_supplies

# write database, DEF and netlist
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $kit(fill_cells) $out/final.v
puts "finish: final.odb, final.def and final.v written"
