current_design tiny_block
create_clock -name clk -period 10.000 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
