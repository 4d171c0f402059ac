# holbaek_carrier, scan shift mode

# Clock
# The tester's 25 MHz shift clock reaches the same port as clk through the
# chip's clock control, so the two never run together.
create_clock -name scan_clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Mode
# Scan flops and clock gates take their shift inputs in this mode.
set_case_analysis 1 [get_ports scan_en]
# The tester drives rst_n directly while the top's synchronizer is bypassed.
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Transition
# The kit allows 2.5 ns. We hold every net to 1.0 ns, so that repair buffers
# a weak gate that drives a long wire before it reaches a critical path.
set_max_transition 1.0 [current_design]

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets
# Every port faces a tester pin or a top register on the shift clock. Each
# gets a quarter of the 40 ns period outside, as the top's scan pins do, and
# the partition keeps the other 30 ns less uncertainty.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

set shift_inputs [get_ports {rst_n scan_in[*] q_valid q_data[*] q_nbytes[*] q_sop q_eop q_tag[*] modcod_valid modcod_value[*] cfg_rd_valid cfg_rd_addr[*] close_ready m_frame_tready}]
set_input_delay {*}$outside -max 10.0 $shift_inputs
set_input_delay {*}$outside -min 0.0 $shift_inputs

set shift_outputs [all_outputs]
set_output_delay {*}$outside -max 10.0 $shift_outputs
set_output_delay {*}$outside -min 0.0 $shift_outputs
