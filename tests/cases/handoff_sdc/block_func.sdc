# block, functional mode

# Clock
create_clock -name clk -period 5.0 [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {rst_n d}]
set_load 0.010 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set data_inputs [get_ports {rst_n d}]
set_input_delay {*}$outside -max 1.0 $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max 1.5 [get_ports q]
set_output_delay {*}$outside -min 0.0 [get_ports q]
