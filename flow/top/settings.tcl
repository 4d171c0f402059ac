# Layout settings of the top level, by stage

set design holbaek_sch

# Floorplan
# The outline is 1.5 wide to 1 tall within 0.03, which the partition's
# height and the top region's width set between them.
set die_aspect 1.5
set die_aspect_tolerance 0.03
set top_region_um 900
set east_strip_um 30
set south_strip_um 50
set channel_um 30
set max_channel_um 40
set north_margin_um 10
set core_margin_um 5
set spine_width_um 60
set bank_halo_um 10
set bank_channel_um 80
set bank_pair_gap_um 20
set bank_orientations {R0 MX}
set hold_band_um 15
set guide_density 50
set strip_guide_density 10
set carrier_master holbaek_carrier
set bank_master RM_IHPSG13_2P_256x32_c2_bm_bist

# Pins
set side_pin_layer Metal3
set south_pin_layer Metal2
set west_pins {s_axis_* m_status_*}
set south_pins {clk rst_n scan_en test_mode scan_in* scan_out*}
set east_pins {m_frame*}

# Power grid
set rail_width_um 0.44
set core_strap_width_um 2.2
set core_strap_pitch_um 37.8
set core_strap_spacing_um 5.0
set top_strap_width_um 5.0
set top_strap_pitch_um 60.0
set top_strap_offset_um 20.0
set bank_strap_width_um 2.0
set bank_strap_pitch_um 20.0
set bank_strap_offset_um 5.0
# A partition's power for the grid report, scaled by cell area from the top's
# own estimate until the partition reports its own
set carrier_power_mw 45

# Scan
set scan_chains 2
set scan_twins {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set chain_column_um 100

# Placement
set placement_density 0.55

# Slew and load repair
# Repairs keep this share of each limit in hand, since routing and
# sign-off's 12% more capacitance at the slow corner add to what placement
# sees. The scan enable is buffered too, though the functional mode holds it.
set design_slew_margin_pct 15
set design_cap_margin_pct 10
set min_routing_layer Metal2
set max_routing_layer TopMetal2

# Clock tree
# The trunk runs in the middle of the spine channel, with a repeater at most
# every trunk_stage_um, and a hub halfway between the two middle ports that
# drives the port drivers and the top's leaves.
set trunk_cell sg13g2_buf_16
set port_cell sg13g2_buf_16
set delay_cell sg13g2_buf_4
set clock_gate_cell sg13g2_slgcp_1
set trunk_stage_um 600
set port_driver_gap_um 4
set hub_offset_um 12
set trunk_width_factor 2
set trunk_spacing_factor 2
set leaf_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set leaf_cluster_size 8
set leaf_cluster_diameter_um 80
set leaf_max_skew_ns 0.08
set balance_tolerance_ns 0.04
set balance_rounds 6
set hold_margin_ns 0.1
set max_hold_area_pct 10
set max_port_arrival_ns 2.0
set max_port_spread_ns 0.25
set window_margin_ns 0.1
set max_insertion_ns 5.1

# Routing
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set antenna_cell sg13g2_antennanp
set antenna_ratio_margin 30
set layer_adjustments {Metal2 0.4 Metal3 0.3 Metal4 0.15 Metal5 0.15 TopMetal1 0.15 TopMetal2 0.15}
set reroute_rounds 3
set routed_repair_rounds 3
set routed_hold_margin_ns 0.02
set routed_eco_rounds 3
set routed_margin_step_ns 0.02
set routed_slew_margin_pct 20

# Extraction
# Sign-off reads the slow corner at the rules' capacitance plus 12% and the
# fast corner at minus 12%, its maximum and minimum RC.
set rc_corner_scale {slow 1.12 fast 0.88 typ 1}
