# block, functional mode, slow_1p08V_125C
# Written by scripts/handoff_sdc.py from tests/cases/handoff_sdc/block_func.sdc

# Clock
create_clock -name clk -period 5.0 [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {rst_n d}]
set_load 0.010 [all_outputs]

# Port budgets
# Every budget of clk counts from the clock pin of the register nearest
# the mean clock arrival at slow_1p08V_125C, first/CLK.

set_input_delay -clock clk -reference_pin [get_pins {first/CLK}] -max 1.0 [get_ports {rst_n d}]
set_input_delay -clock clk -reference_pin [get_pins {first/CLK}] -min 0.0 [get_ports {rst_n d}]
set_output_delay -clock clk -reference_pin [get_pins {first/CLK}] -max 1.5 [get_ports q]
set_output_delay -clock clk -reference_pin [get_pins {first/CLK}] -min 0.0 [get_ports q]

# Clock tree
# The clocks are timed through the routed tree, as sign-off times the level.
set_propagated_clock [all_clocks]
