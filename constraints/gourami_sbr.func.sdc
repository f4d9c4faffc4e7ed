# gourami_sbr functional mode

# core clock
create_clock -name core_clk -period 8.316 [get_ports clk_i]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Tie scan enable low, because the flops shift only in the shift mode.
set_case_analysis 0 [get_ports scan_en_i]
# Tie test mode low, so that resets come from the synchroniser and clock gates from their enables.
set_case_analysis 0 [get_ports test_mode_i]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# strip hits
set_input_delay {*}$outside -max 3.75 [get_ports {strip_seed_i[*] strip_corr_i[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {strip_seed_i[*] strip_corr_i[*]}]

# control stream
set_input_delay {*}$outside -max 4.2 [get_ports {ctrl_i[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {ctrl_i[*]}]

# stub frames and readout
set_output_delay {*}$outside -max 3.3 [get_ports {stub_o[*] stub_frame_o readout_o[*] readout_valid_o}]
set_output_delay {*}$outside -min 0.0 [get_ports {stub_o[*] stub_frame_o readout_o[*] readout_valid_o}]

# neighbour links
set_input_delay {*}$outside -max 5.4 [get_ports {link_west_i[*] link_east_i[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {link_west_i[*] link_east_i[*]}]
set_output_delay {*}$outside -max 5.4 [get_ports {link_west_o[*] link_east_o[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {link_west_o[*] link_east_o[*]}]

# scan chains
# Scan data reaches the scan flops' SCD pins in this mode too, since their setup checks do not depend on SCE.
set_input_delay {*}$outside -max 4.2 [get_ports {scan_in_i[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in_i[*]}]
set_output_delay {*}$outside -max 3.3 [get_ports {scan_out_o[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out_o[*]}]

# asynchronous reset
# rst_ni is asserted without regard to clk_i and enters a two-stage synchroniser, so only its wire delay is bounded.
set_max_delay -ignore_clock_latency -from [get_ports rst_ni] 2.0
# Hold is left out on rst_ni, because the synchroniser absorbs any release time.
set_false_path -hold -from [get_ports rst_ni]
