# Parasitics of a routed stage, one file a corner
source flow/openroad.tcl
set stage $::env(FLOW_STAGE)
load $stage

# extract
foreach corner {slow fast} {
    extract_parasitics -ext_model_file $kit(rcx_rules)
    adjust_rc -res_factor $kit(res_factor,$corner) -cc_factor $kit(cap_factor,$corner) \
        -gndc_factor $kit(cap_factor,$corner)
    write_spef $out/${stage}_$corner.spef
}
puts "extract: ${stage}_slow.spef and ${stage}_fast.spef"
