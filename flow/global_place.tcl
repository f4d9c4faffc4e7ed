# Global placement
source flow/openroad.tcl
load 4_pdn

# set routing resources
set_routing_layers -signal $place(min_layer)-$place(max_layer)
foreach {layer adjustment} $place(layer_adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Place without timing, because scan nets are not stitched yet.
global_placement -density $place(density) -routability_driven -pad_left $place(padding_sites) \
    -pad_right $place(padding_sites)

# Legalize now, so that the chains are cut from final places and the keep-outs can be checked.
detailed_placement
save 5_global_place.unstitched
