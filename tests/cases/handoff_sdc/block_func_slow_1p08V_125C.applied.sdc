###############################################################################
# Created by write_sdc
###############################################################################
current_design block
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name clk -period 5.000000 [get_ports {clk}]
set_clock_uncertainty -setup 0.200000 clk
set_propagated_clock [get_clocks {clk}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {first/CLK}] [get_ports {d}]
set_input_delay 1.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {first/CLK}] [get_ports {d}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {first/CLK}] [get_ports {rst_n}]
set_input_delay 1.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {first/CLK}] [get_ports {rst_n}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {first/CLK}] [get_ports {q}]
set_output_delay 1.500000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {first/CLK}] [get_ports {q}]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 0.010000 [get_ports {q}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {d}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rst_n}]
###############################################################################
# Design Rules
###############################################################################
