# The good case with four faults: a bank flipped, a bank in the spine channel,
# a status pin on the east edge and a broken link in chain 1
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN holbaek_sch ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 190000 110000 ) ;
ROW ROW_0 CoreSite 1000 1000 N DO 390 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 1000 104220 N DO 390 BY 1 STEP 480 0 ;
COMPONENTS 16 ;
    - u_carrier0 holbaek_carrier + FIXED ( 60000 85000 ) N ;
    - u_carrier1 holbaek_carrier + FIXED ( 60000 60000 ) N ;
    - u_carrier2 holbaek_carrier + FIXED ( 60000 35000 ) N ;
    - u_carrier3 holbaek_carrier + FIXED ( 60000 10000 ) N ;
    - u_bank0 RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1000 99000 ) N ;
    - u_bank1 RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1000 74000 ) FS ;
    - u_bank2 RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 28000 49000 ) N ;
    - u_bank3 RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1000 24000 ) N ;
    - sync1 sg13g2_dfrbpq_1 + PLACED ( 5000 1000 ) N ;
    - sync2 sg13g2_dfrbpq_1 + PLACED ( 20000 1000 ) N ;
    - tie sg13g2_tiehi + PLACED ( 40000 1000 ) N ;
    - f0 sg13g2_sdfrbpq_1 + PLACED ( 5000 40000 ) N ;
    - f1 sg13g2_sdfrbpq_1 + PLACED ( 25000 40000 ) N ;
    - f2 sg13g2_sdfrbpq_1 + PLACED ( 5000 60000 ) N ;
    - f3 sg13g2_sdfrbpq_1 + PLACED ( 25000 60000 ) N ;
    - buf_out sg13g2_buf_1 + PLACED ( 45000 10000 ) N ;
END COMPONENTS
PINS 30 ;
    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -130 ) ( 500 130 )
        + PLACED ( 500 45000 ) N ;
    - m_status_tvalid + NET m_status_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -130 ) ( 500 130 )
        + PLACED ( 189500 47000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 -500 ) ( 130 500 )
        + PLACED ( 95000 500 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 -500 ) ( 130 500 )
        + PLACED ( 10000 500 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 -500 ) ( 130 500 )
        + PLACED ( 12000 500 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 -500 ) ( 130 500 )
        + PLACED ( 14000 500 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 -500 ) ( 130 500 )
        + PLACED ( 16000 500 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 -500 ) ( 130 500 )
        + PLACED ( 17000 500 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 -500 ) ( 130 500 )
        + PLACED ( 18000 500 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 -500 ) ( 130 500 )
        + PLACED ( 19000 500 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 -500 ) ( 130 500 )
        + PLACED ( 20000 500 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 -500 ) ( 130 500 )
        + PLACED ( 21000 500 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 -500 ) ( 130 500 )
        + PLACED ( 22000 500 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 -500 ) ( 130 500 )
        + PLACED ( 23000 500 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 -500 ) ( 130 500 )
        + PLACED ( 24000 500 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 -500 ) ( 130 500 )
        + PLACED ( 25000 500 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 -500 ) ( 130 500 )
        + PLACED ( 26000 500 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 -500 ) ( 130 500 )
        + PLACED ( 27000 500 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 -500 ) ( 130 500 )
        + PLACED ( 28000 500 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 -500 ) ( 130 500 )
        + PLACED ( 29000 500 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 -500 ) ( 130 500 )
        + PLACED ( 30000 500 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 -500 ) ( 130 500 )
        + PLACED ( 31000 500 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 -500 ) ( 130 500 )
        + PLACED ( 32000 500 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 -500 ) ( 130 500 )
        + PLACED ( 33000 500 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 -500 ) ( 130 500 )
        + PLACED ( 34000 500 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 -500 ) ( 130 500 )
        + PLACED ( 35000 500 ) N ;
    - m_frame0_tready + NET m_frame0_tready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -130 ) ( 500 130 )
        + PLACED ( 189500 95000 ) N ;
    - m_frame1_tready + NET m_frame1_tready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -130 ) ( 500 130 )
        + PLACED ( 189500 70000 ) N ;
    - m_frame2_tready + NET m_frame2_tready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -130 ) ( 500 130 )
        + PLACED ( 189500 45000 ) N ;
    - m_frame3_tready + NET m_frame3_tready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -130 ) ( 500 130 )
        + PLACED ( 189500 20000 ) N ;
END PINS
BLOCKAGES 7 ;
    - PLACEMENT RECT ( 1000 97000 ) ( 33000 107000 ) ;
    - PLACEMENT RECT ( 1000 72000 ) ( 33000 82000 ) ;
    - PLACEMENT RECT ( 1000 47000 ) ( 33000 57000 ) ;
    - PLACEMENT RECT ( 1000 22000 ) ( 33000 32000 ) ;
    - PLACEMENT RECT ( 60000 80000 ) ( 160000 85000 ) ;
    - PLACEMENT RECT ( 60000 55000 ) ( 160000 60000 ) ;
    - PLACEMENT RECT ( 60000 30000 ) ( 160000 35000 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal2 2000 + SHAPE STRIPE ( 0 50000 ) ( 190000 50000 ) ;
END SPECIALNETS
NETS 36 ;
    - clk ( PIN clk ) ( sync1 CLK ) ( sync2 CLK ) ( f0 CLK ) ( f1 CLK ) ( f2 CLK ) ( f3 CLK )
      ( u_carrier0 clk ) ( u_carrier1 clk ) ( u_carrier2 clk ) ( u_carrier3 clk ) + USE CLOCK ;
    - rst_n ( PIN rst_n ) ( sync1 RESET_B ) ( sync2 RESET_B ) + USE SIGNAL ;
    - tie_high ( tie L_HI ) ( sync1 D ) + USE SIGNAL ;
    - sync_stage1 ( sync1 Q ) ( sync2 D ) + USE SIGNAL ;
    - rst_n_sync ( sync2 Q ) ( f0 RESET_B ) ( f1 RESET_B ) ( f2 RESET_B ) ( f3 RESET_B ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( f0 SCE ) ( f1 SCE ) ( f2 SCE ) ( f3 SCE ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) + USE SIGNAL ;
    - s_axis_tvalid ( PIN s_axis_tvalid ) + USE SIGNAL ;
    - m_status_tvalid ( PIN m_status_tvalid ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( f0 SCD ) + USE SIGNAL ;
    - f0_q ( f0 Q ) ( f1 SCD ) ( f1 D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( f1 Q ) ( f0 D ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( f2 SCD ) + USE SIGNAL ;
    - f2_q ( f2 Q ) ( f3 D ) + USE SIGNAL ;
    - f3_q ( f3 Q ) ( buf_out A ) ( f2 D ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( buf_out X ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_carrier0 scan_in[0] ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( u_carrier0 scan_out[0] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_carrier0 scan_in[1] ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( u_carrier0 scan_out[1] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_carrier1 scan_in[0] ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( u_carrier1 scan_out[0] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_carrier1 scan_in[1] ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( u_carrier1 scan_out[1] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_carrier2 scan_in[0] ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( u_carrier2 scan_out[0] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_carrier2 scan_in[1] ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) ( u_carrier2 scan_out[1] ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( u_carrier3 scan_in[0] ) + USE SIGNAL ;
    - scan_out[8] ( PIN scan_out[8] ) ( u_carrier3 scan_out[0] ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( u_carrier3 scan_in[1] ) + USE SIGNAL ;
    - scan_out[9] ( PIN scan_out[9] ) ( u_carrier3 scan_out[1] ) + USE SIGNAL ;
    - m_frame0_tready ( PIN m_frame0_tready ) ( u_carrier0 m_frame_tready ) + USE SIGNAL ;
    - m_frame1_tready ( PIN m_frame1_tready ) ( u_carrier1 m_frame_tready ) + USE SIGNAL ;
    - m_frame2_tready ( PIN m_frame2_tready ) ( u_carrier2 m_frame_tready ) + USE SIGNAL ;
    - m_frame3_tready ( PIN m_frame3_tready ) ( u_carrier3 m_frame_tready ) + USE SIGNAL ;
END NETS
END DESIGN
