# ECO 2 settings: the tag check switch on release 2.0's routed top

source [file join [file dirname [info script]] gourami_sbr.cfg.tcl]

# start
# The change starts from the release's routed top, its extracted parasitics and its chain report.
set link(start_dir) build/gourami_sbr
set link(start) $link(start_dir)/final.odb

# objects of the change, found by their register names in the start
set link(write) {u_config.write_q}
set link(address) {u_config.addr_q}
set link(address_value) 5
set link(data) {u_config.cfg_data_o}
set link(config_reset) {u_config.}
set link(sides) {west east}
set link(mismatch,west) {u_link_rx_west.mismatch_o}
set link(mismatch,east) {u_link_rx_east.mismatch_o}
set link(window,west) {u_edge_west.}
set link(window,east) {u_edge_east.}
set link(receiver,west) {u_link_rx_west.}
set link(receiver,east) {u_link_rx_east.}

# names of the new nets
set link(prefix) link_
set link(fanout_limit) 8

# repeaters
# A buf_4 drives at most this much wire, because 900 um of Metal5 (0.44 ohm/um and about 0.2 fF/um on the release's
# extraction) with the next input gives about 0.3 ns of delay and 0.5 ns of slew at the slow corner, well inside the
# kit's 2.5 ns limit and the cycle that the bit has.
set link(repeater) {sg13g2_buf_4 A X}
set link(repeater_span_um) 900

# routing
# The change's nets stay on Metal2 to Metal5, so that TopMetal1, TopMetal2 and their vias keep their masks.
set link(min_layer) Metal2
set link(max_layer) Metal5
# Tap no start net that has wire on these layers, because routing it again would change their masks.
set link(kept_layers) {TopMetal1 TopMetal2 TopVia1 TopVia2}
