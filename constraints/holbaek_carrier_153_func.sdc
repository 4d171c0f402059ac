# holbaek_carrier, functional mode, 153.6 MHz grade

# Clock
create_clock -name clk -period 6.51 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Mode
# Scan shift is off in functional mode, and the shift mode times its paths.
set_case_analysis 0 [get_ports scan_en]
# The reset bypass is off in functional mode, so rst_n comes from the top's synchronizer.
set_case_analysis 0 [get_ports test_mode]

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
# Each value is the delay outside the partition, counted from the mean clock
# arrival at its registers. Every minimum is 0 ns, which keeps the fast
# clock-to-output of the top's launching flops (over 0.1 ns) as margin for the
# spread between the top's and the partition's clock arrivals.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# West, queue words
# These are launched by the top's capture flops under the queue banks. At
# release 1.4 they reached the ports 0.5 to 1.2 ns after the partition's mean
# clock arrival (flat), and the input register takes under 1 ns of the
# partition's 2.29 ns, so 4.0 ns leaves 2.8 ns of margin on the top's side and
# over 1.2 ns on the partition's at 6.51 ns.
set queue_inputs [get_ports {q_valid q_data[*] q_nbytes[*] q_sop q_eop q_tag[*]}]
set_input_delay {*}$outside -max 4.0 $queue_inputs
set_input_delay {*}$outside -min 0.0 $queue_inputs

# West, settings, read-back and close handshake
# These are launched by registers of the configuration decoder and the
# selector, up to 1.5 mm away in the top (0.5 ns clock-to-output and 2.0 ns of
# wire). They end at the partition's input register as the queue words do, so
# they get the same 4.0 ns.
set control_inputs [get_ports {modcod_valid modcod_value[*] cfg_rd_valid cfg_rd_addr[*] close_ready}]
set_input_delay {*}$outside -max 4.0 $control_inputs
set_input_delay {*}$outside -min 0.0 $control_inputs

# West, reset
# The top's synchronizer drives all four partitions over up to 2 mm (about
# 2.5 ns). The partition's own reset tree spans its 2.4 mm width and needs the
# larger share, so 3.0 ns outside leaves 3.29 ns less recovery inside.
set_input_delay {*}$outside -max 3.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# West, finish-time loop and queue stall
# At release 1.4 these ports left the partition 1.6 to 1.75 ns after its mean
# clock arrival (the credit flops sit in the drain, 2.2 mm east of the port),
# and the top's finish-time adders and read pointers took the rest of the
# period and more. The grade's top takes each of them into a late select, and
# 4.2 ns outside leaves the partition 2.09 ns, 0.35 ns above its 1.4 reading.
set loop_outputs [get_ports {credit[*] credit_setting overhead_valid overhead_bytes[*] overhead_setting setting_switch switch_old_bytes[*] q_stall}]
set_output_delay {*}$outside -max 4.2 $loop_outputs
set_output_delay {*}$outside -min 0.0 $loop_outputs

# West, close request and read-back answers
# These end at top registers up to 1.5 mm away (2.0 ns of wire and setup), as
# the plan's west budget of 3.0 ns gives.
set reply_outputs [get_ports {close_request cfg_rd_ack cfg_rd_data[*]}]
set_output_delay {*}$outside -max 3.0 $reply_outputs
set_output_delay {*}$outside -min 0.0 $reply_outputs

# West, scan ports
# The chains are idle in this mode. The ports keep the west budget so that
# their paths stay timed.
set_input_delay {*}$outside -max 3.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 3.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# East, frame stream
# The frame ports go straight to the chip's east pins through the top's 30 um
# strip (port buffer and wire, 0.2 ns at the slow corner), so each budget is
# the chip's plus 0.2 ns (3.35 ns out and 3.7 ns on tready).
set frame_outputs [get_ports {m_frame_tdata[*] m_frame_tkeep[*] m_frame_tuser[*] m_frame_tlast m_frame_tvalid}]
set_output_delay {*}$outside -max 3.55 $frame_outputs
set_output_delay {*}$outside -min 0.0 $frame_outputs
set_input_delay {*}$outside -max 3.9 [get_ports m_frame_tready]
set_input_delay {*}$outside -min 0.0 [get_ports m_frame_tready]
