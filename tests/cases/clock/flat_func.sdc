# Flat timing case, functional mode

# Clock
create_clock -name clk -period 7.44 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Mode
set_case_analysis 0 [get_ports scan_en]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_input_delay -clock clk -max 3.0 [get_ports d_in]
set_input_delay -clock clk -min 0.5 [get_ports d_in]
set_output_delay -clock clk -max 3.0 [get_ports q_out*]
set_output_delay -clock clk -min 0.0 [get_ports q_out*]
