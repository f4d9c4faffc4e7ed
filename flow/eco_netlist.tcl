# Patched netlist as JSON
yosys -import
source $::env(FLOW_CFG)
set out $::env(FLOW_OUT)

# read cells, macros and partitions as black boxes
set libs [concat [list $kit(lib,slow)] $synth(macro_libs)]
foreach block $design(blocks) { lappend libs $design(block_dir)/${block}_slow.lib }
foreach lib $libs {
    read_liberty -lib $lib
}

# write the netlist
read_verilog $out/1_synth.v
hierarchy -top $design(top)
write_json $out/1_synth.json
