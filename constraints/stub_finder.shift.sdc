# stub_finder scan shift mode

# scan clock
create_clock -name scan_clk -period 40.0 [get_ports clk_i]
set_clock_uncertainty -setup 0.25 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Tie scan enable high, because every flop shifts in this mode.
set_case_analysis 1 [get_ports scan_en_i]
# Tie test mode high, so that resets come straight from rst_ni and clock gates stay open.
set_case_analysis 1 [get_ports test_mode_i]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# tester ports
# Budgets and their reasons are in the Gourami-SBR plan, Partition port budgets.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 20.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 20.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs
