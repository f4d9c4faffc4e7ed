# stub_finder functional mode

# core clock
create_clock -name core_clk -period 8.316 [get_ports clk_i]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Tie scan enable low, because the flops shift only in the shift mode.
set_case_analysis 0 [get_ports scan_en_i]
# Tie test mode low, so that resets come from the reset register and clock gates from their enables.
set_case_analysis 0 [get_ports test_mode_i]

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

# partition ports
# Every port is registered near its pin on both sides. Inputs get 4.5 ns, because the strips come from the die pins
# with the chip's 3.75 ns budget, and outputs 4.0 ns, so that a margin reaches the next partition within its 4.5 ns.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 4.5 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 4.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs
