# Holbaek-SCH top, scan shift mode

# Clock
create_clock -name scan_clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Mode
# The tester holds scan enable and test mode high for the whole shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Transition
# The kit allows 2.5 ns. We hold every net to 1.0 ns, so that repair buffers
# a weak gate that drives a long wire before it reaches a critical path.
set_max_transition 1.0 [current_design]

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# South: scan chains
set_input_delay {*}$outside -max 10.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 10.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# West and east: functional pins
# Register outputs still toggle while shifting, and the tester strobes every
# pin at the scan pins' time, so they take the same 25% of the period.
set functional_inputs [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tuser* s_axis_tlast s_axis_tvalid m_status_tready m_frame*_tready}]
set functional_outputs [get_ports {s_axis_tready m_status_tdata* m_status_tlast m_status_tvalid m_frame*_tdata* m_frame*_tkeep* m_frame*_tuser* m_frame*_tlast m_frame*_tvalid}]
set_input_delay {*}$outside -max 10.0 $functional_inputs
set_input_delay {*}$outside -min 0.0 $functional_inputs
set_output_delay {*}$outside -max 10.0 $functional_outputs
set_output_delay {*}$outside -min 0.0 $functional_outputs

# South: reset
# With test_mode high, rst_n bypasses the synchronizer and reaches every flop
# of both levels directly. The tester drives it at the scan pins' strobe, so it
# takes their budget, and recovery and removal are timed at every flop. This is
# the budget that each partition's own shift constraints give its rst_n port,
# and a clocked check is one that the partitions' timing views carry in full.
set_input_delay {*}$outside -max 10.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
# The synchronizer's own two flops release nothing while shifting, because
# test_mode passes rst_n around them, so their removal is not timed in this
# mode. The flat timing check shows that no path leaves them here.
set_false_path -hold -from [get_ports rst_n] -to [get_pins {u_reset_sync.stage*/RESET_B}]
