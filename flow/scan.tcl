# Scan flop replacement
source flow/openroad.tcl
load 2_floorplan

# Swap flops for scan flops before the grid, because scan_replace fails once the grid is built.
set_dft_config -max_chains $scan(chains)
scan_replace
set plain 0
set scanned 0
foreach {flop twin} $kit(scan_pairs) {
    incr plain [llength [get_cells -quiet -filter "ref_name == $flop"]]
    incr scanned [llength [get_cells -quiet -filter "ref_name == $twin"]]
}
puts "scan: $scanned scan flops, $plain plain flops left"
if {$plain} { error "$plain flops have no scan twin" }
save 3_scan
