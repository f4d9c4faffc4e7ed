# GDS from the final DEF
source $::env(FLOW_CFG)
set out $::env(FLOW_OUT)

# collect views
set lefs [list $kit(tech_lef) $kit(cell_lef) $kit(sram_lef)]
set blocks {}
foreach block $design(blocks) {
    lappend lefs $design(block_dir)/$block.lef
    lappend blocks $design(block_dir)/final.gds
}

# stream with KLayout
exec klayout -zz -rd tech=$kit(lyt) -rd def=$out/final.def -rd lefs=$lefs -rd gds=[list $kit(cell_gds) $kit(sram_gds)] \
    -rd blocks=$blocks -rd out=$out/final.gds -r flow/stream.py >@ stdout 2>@ stderr
