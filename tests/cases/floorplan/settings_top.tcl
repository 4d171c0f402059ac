# Top settings of the floorplan check's test case

set design holbaek_sch
set die_aspect 1.73
set die_aspect_tolerance 0.03
set east_strip_um 30
set south_strip_um 10
set max_channel_um 40
set spine_width_um 10
set bank_halo_um 2
set carrier_master holbaek_carrier
set bank_master RM_IHPSG13_2P_256x32_c2_bm_bist
set west_pins {s_axis_* m_status_*}
set south_pins {clk rst_n scan_en test_mode scan_in* scan_out*}
set east_pins {m_frame*}
set scan_chains 2
set scan_twins {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1}
set min_routing_layer Metal2
set max_routing_layer TopMetal2
