# Top grid

# add rails and top straps
define_pdn_grid -name core -voltage_domains CORE -pins $pdn(pin_layer)
add_pdn_stripe -grid core -layer Metal1 -width $pdn(rail_width_um) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $pdn(tm1_width_um) -pitch $pdn(tm1_pitch_um) \
    -offset $pdn(tm1_offset_um)
add_pdn_stripe -grid core -layer TopMetal2 -width $pdn(tm2_width_um) -pitch $pdn(tm2_pitch_um) \
    -offset $pdn(tm2_offset_um)
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# join partitions from TopMetal2
define_pdn_grid -name partitions -macro -cells $design(blocks) -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}
