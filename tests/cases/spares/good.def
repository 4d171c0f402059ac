# Written by make_cases.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 22680 ) ;
ROW ROW_0 CoreSite 5280 3780 N DO 800 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 5280 7560 FS DO 800 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 5280 11340 N DO 800 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 5280 15120 FS DO 800 BY 1 STEP 480 0 ;
COMPONENTS 32 ;
    - u_count.value sg13g2_sdfrbpq_1 + PLACED ( 10080 3780 ) N ;
    - u_count.carry sg13g2_sdfrbpq_1 + PLACED ( 150240 3780 ) N ;
    - u_state.mode sg13g2_sdfrbpq_1 + PLACED ( 380160 3780 ) N ;
    - _0101_ sg13g2_nand2_1 + PLACED ( 170400 3780 ) N ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 180000 3780 ) N ;
    - clkbuf_0_clk sg13g2_buf_8 + PLACED ( 200160 3780 ) N ;
    - spare_0_flop sg13g2_sdfrbpq_1 + PLACED ( 40320 3780 ) N ;
    - spare_0_xor sg13g2_xor2_1 + PLACED ( 57120 3780 ) N ;
    - spare_0_and sg13g2_and2_1 + PLACED ( 60960 3780 ) N ;
    - spare_0_xnor sg13g2_xnor2_1 + PLACED ( 40320 7560 ) FS ;
    - spare_0_nand sg13g2_nand2_1 + PLACED ( 44160 7560 ) FS ;
    - spare_0_nor sg13g2_nor2_1 + PLACED ( 46080 7560 ) FS ;
    - spare_0_mux sg13g2_mux2_1 + PLACED ( 48000 7560 ) FS ;
    - spare_0_delay sg13g2_dlygate4sd3_1 + PLACED ( 52800 7560 ) FS ;
    - spare_0_inverter sg13g2_inv_1 + PLACED ( 57120 7560 ) FS ;
    - spare_0_diode_0 sg13g2_antennanp + PLACED ( 58560 7560 ) FS ;
    - spare_0_diode_1 sg13g2_antennanp + PLACED ( 60000 7560 ) FS ;
    - spare_0_tie_0 sg13g2_tielo + PLACED ( 61440 7560 ) FS ;
    - spare_0_tie_1 sg13g2_tielo + PLACED ( 63360 7560 ) FS ;
    - spare_1_flop sg13g2_sdfrbpq_1 + PLACED ( 300000 3780 ) N ;
    - spare_1_xor sg13g2_xor2_1 + PLACED ( 316800 3780 ) N ;
    - spare_1_and sg13g2_and2_1 + PLACED ( 320640 3780 ) N ;
    - spare_1_xnor sg13g2_xnor2_1 + PLACED ( 300000 7560 ) FS ;
    - spare_1_nand sg13g2_nand2_1 + PLACED ( 303840 7560 ) FS ;
    - spare_1_nor sg13g2_nor2_1 + PLACED ( 305760 7560 ) FS ;
    - spare_1_mux sg13g2_mux2_1 + PLACED ( 307680 7560 ) FS ;
    - spare_1_delay sg13g2_dlygate4sd3_1 + PLACED ( 312480 7560 ) FS ;
    - spare_1_inverter sg13g2_inv_1 + PLACED ( 316800 7560 ) FS ;
    - spare_1_diode_0 sg13g2_antennanp + PLACED ( 318240 7560 ) FS ;
    - spare_1_diode_1 sg13g2_antennanp + PLACED ( 319680 7560 ) FS ;
    - spare_1_tie_0 sg13g2_tielo + PLACED ( 321120 7560 ) FS ;
    - spare_1_tie_1 sg13g2_tielo + PLACED ( 323040 7560 ) FS ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal3 ( -130 -500 ) ( 130 500 )
        + PLACED ( 0 5000 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -130 -500 ) ( 130 500 )
        + PLACED ( 0 9000 ) N ;
END PINS
NETS 16 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clock_leaf ( u_count.value CLK ) ( u_count.carry CLK ) ( u_state.mode CLK ) ( clkbuf_0_clk X ) ( spare_0_flop CLK ) ( spare_1_flop CLK ) + USE CLOCK ;
    - reset ( u_count.value RESET_B ) ( u_count.carry RESET_B ) ( u_state.mode RESET_B ) ( spare_0_flop RESET_B ) ( spare_1_flop RESET_B ) + USE SIGNAL ;
    - scan_en ( u_count.value SCE ) ( u_count.carry SCE ) ( u_state.mode SCE ) ( spare_0_flop SCE ) ( spare_1_flop SCE ) + USE SIGNAL ;
    - state ( u_count.value Q ) ( _0101_ A ) ( _0101_ B ) + USE SIGNAL ;
    - next ( _0101_ Y ) ( hold1 A ) + USE SIGNAL ;
    - next_held ( hold1 X ) ( u_count.carry D ) + USE SIGNAL ;
    - spare_0_tie_0_net ( spare_0_flop D ) ( spare_0_xor B ) ( spare_0_xor A ) ( spare_0_and A ) ( spare_0_and B ) ( spare_0_xnor A ) ( spare_0_xnor B ) ( spare_0_nand A ) ( spare_0_tie_0 L_LO ) + USE SIGNAL ;
    - spare_0_tie_1_net ( spare_0_nand B ) ( spare_0_nor A ) ( spare_0_nor B ) ( spare_0_mux A0 ) ( spare_0_mux A1 ) ( spare_0_mux S ) ( spare_0_delay A ) ( spare_0_inverter A ) ( spare_0_tie_1 L_LO ) + USE SIGNAL ;
    - spare_1_tie_0_net ( spare_1_flop D ) ( spare_1_xor B ) ( spare_1_xor A ) ( spare_1_and A ) ( spare_1_and B ) ( spare_1_xnor A ) ( spare_1_xnor B ) ( spare_1_nand A ) ( spare_1_tie_0 L_LO ) + USE SIGNAL ;
    - spare_1_tie_1_net ( spare_1_nand B ) ( spare_1_nor A ) ( spare_1_nor B ) ( spare_1_mux A0 ) ( spare_1_mux A1 ) ( spare_1_mux S ) ( spare_1_delay A ) ( spare_1_inverter A ) ( spare_1_tie_1 L_LO ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( u_count.value SCD ) + USE SIGNAL ;
    - scan_0 ( u_count.value Q ) ( u_count.carry SCD ) + USE SIGNAL ;
    - scan_1 ( u_count.carry Q ) ( spare_0_flop SCD ) + USE SIGNAL ;
    - scan_2 ( spare_0_flop Q ) ( spare_1_flop SCD ) + USE SIGNAL ;
    - scan_3 ( spare_1_flop Q ) ( u_state.mode SCD ) + USE SIGNAL ;
END NETS
END DESIGN
