# Partition grid

# add rails and TopMetal1 pins
define_pdn_grid -name core -voltage_domains CORE -pins $pdn(pin_layer)
add_pdn_stripe -grid core -layer Metal1 -width $pdn(rail_width_um) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $pdn(tm1_width_um) -pitch $pdn(tm1_pitch_um) \
    -offset $pdn(tm1_offset_um)
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# cross SRAM pins on Metal5
define_pdn_grid -name sram -macro -cells $kit(sram) -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $pdn(sram_m5_width_um) -pitch $pdn(sram_m5_pitch_um) \
    -offset $pdn(sram_m5_offset_um)
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
