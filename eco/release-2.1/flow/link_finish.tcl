# ECO 2 database, DEF and netlist
source flow/openroad.tcl
load 3_route

# check the rows and supplies
check_placement -verbose
check_supplies

# write database, DEF and netlist
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $kit(fill_cells) $out/final.v
puts "link finish: final.odb, final.def and final.v written"
