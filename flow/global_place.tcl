# Global placement
source flow/openroad.tcl
source flow/port_registers.tcl
load 4_pdn

# set routing resources
set_routing_layers -signal $place(min_layer)-$place(max_layer)
foreach {layer adjustment} $place(layer_adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Place without timing, because scan nets are not stitched yet.
global_placement -density $place(density) -routability_driven -pad_left $place(padding_sites) \
    -pad_right $place(padding_sites)

# Pull the port registers to their pins, because the port budgets assume them within about 50 um of the pin and
# their clock near the mean, which the band above the seed SRAM misses by 0.4 ns.
place_port_registers $place(port_register_inset_um)

# Legalize now, so that the chains are cut from final places and the keep-outs can be checked.
detailed_placement
save 5_global_place.unstitched
