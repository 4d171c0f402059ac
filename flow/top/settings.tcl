# Layout settings of the top level, by stage

set design holbaek_sch

# Floorplan
set top_region_um 900
set east_strip_um 30
set south_strip_um 50
set channel_um 30
set max_channel_um 40
set north_margin_um 10
set core_margin_um 5
set spine_width_um 60
set bank_halo_um 10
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
set min_routing_layer Metal2
set max_routing_layer TopMetal2
# The partitions' clock insertion as their views count it, none while the
# views come from the placed partition before its tree
set carrier_insertion_ns 0.0
