# Patched netlist as JSON
yosys -import
source $::env(FLOW_CFG)
set out $::env(FLOW_OUT)

# read cells, the SRAM and the partition as black boxes
foreach lib [list $kit(lib,slow) $kit(sram_lib,slow) $design(block_dir)/stub_finder_slow.lib] {
    read_liberty -lib $lib
}

# write the netlist
read_verilog $out/1_synth.v
hierarchy -top $design(top)
write_json $out/1_synth.json
