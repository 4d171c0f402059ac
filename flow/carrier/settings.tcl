# Layout settings of the carrier partition, by stage

set design holbaek_carrier

# Floorplan
# Standard cells and macros fill 52% of the core. The partition is 140 rows
# (529.2 um) tall, which with the 900 um top region gives the die its 1.5 : 1
# outline, and its width follows from the area.
set utilization 0.52

# The first full pass grew the cell area by 12% from the scan netlist to the
# routed layout (clock tree, hold cells, repair buffers and input diodes: 52.0%
# at the floorplan became 55.8% routed), so the outline leaves that room and
# the routed partition lands at 52%.
set layout_growth 1.12
set partition_height 529.2
set site CoreSite
set core_margin_x 4.80
set core_margin_y 3.78

# Macros
# One frame buffer on each long edge, pins facing the middle, both centred at
# the same x so that the packer and the drain see the two alike. The tag log
# sits on the north edge, east of the input stage.
set frame_buffer_master RM_IHPSG13_1P_256x64_c2_bm_bist
set tag_log_master RM_IHPSG13_2P_256x16_c2_bm_bist
set frame_buffer_centre 0.58
set tag_log_offset 150.0
set macro_halo_x 10.0
set macro_halo_y 20.0

# Room for hold delay cells in front of the SRAM pins
set hold_band_depth 15.0
set hold_band_density 50

# Room for the clock trunk from the west port to the core's centre
set trunk_half_width 8.0
set trunk_density 50

# Pins
# All feeds from the top and all answers to it are on the west edge, below
# the tag log. The frame stream leaves on the east edge.
set west_pin_layer Metal3
set east_pin_layer Metal3
set clock_pin_layer Metal5
set west_pin_margin 20.0
set east_pins {m_frame_*}

# Power grid
# Metal1 rails, TopMetal1 straps that are the partition's supply pins, and
# Metal5 straps over each SRAM crossing its Metal4 supply pins.
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 3.0
set strap_pitch 90.0
set strap_offset 20.0
set macro_strap_layer Metal5
set macro_strap_width 2.0
set macro_strap_spacing 8.0
set macro_strap_pitch 20.0
set macro_strap_offset 4.0

# Extraction rules of the kit, for estimates and extraction alike
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Sign-off reads the slow corner at the rules' capacitance plus 12% and the
# fast corner at minus 12%, its maximum and minimum RC.
set rc_corner_scale {slow 1.12 fast 0.88 typ 1}

# Routing layers
# Metal1 carries the rails and cell pins, so signals start on Metal2.
set min_routing_layer Metal2
set max_routing_layer TopMetal1

# Placement
set placement_density 0.55

# Scan
# Each plain flop becomes its scan twin with the same drive.
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set clock_gate_master sg13g2_slgcp_1
set scan_chains 2
set scan_enable_repair {}
set tie_cluster_fanout 0
set tie_cluster_um 40.0
set scan_column_width 20.0

# Clock tree
# The trunk's buffers stand about every 300 um on the strip from the west
# port to the core's centre, where the leaves begin. IHP's fanout limit of 8
# binds the leaves as well. The tree is built to half of the partition's
# skew budget of 0.2 ns, since routing and extraction add to it.
set trunk_prefix clock_trunk
set trunk_buffer sg13g2_buf_8
set trunk_spacing 300.0
set trunk_layers Metal4-Metal5
set leaf_fanout 8
set clock_max_skew 0.10

# Hold
# Every end is repaired to 0.03 ns at both corners, and the SRAM inputs to
# 0.1 ns, since their hold times are long and move most with slew.
set hold_margin 0.03
set sram_hold_margin 0.10

# Global route
# Metal2 and Metal3 keep most of their room for pin access, as IHP needs at
# this size. Metal4 gives up only 10%, since with 15% one upright gcell edge
# north of the trunk stayed a track over after the input diodes went in.
# Diodes are kept 30% under the antenna ratios.
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.10 Metal5 0.15 TopMetal1 0.15}
set antenna_diode sg13g2_antennanp
set diode_prefix input_diode
set antenna_margin 30

# Detailed route
# It starts from a global route with no overflow and a setup WNS no worse
# than 0.1 ns, and stops after 30 minutes.
set route_start_wns 0.1
set route_iterations 64
set route_time_limit 1800

# Final
set filler_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Final
# Release 1.0 ends with the route. A later release may repair the scan
# enable's routed tree, held under the SDC's transition limit by this margin.
set routed_constant_repair 0
set routed_slew_margin_pct 20
