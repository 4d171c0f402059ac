VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 130000 50000 ) ;
ROW ROW_0 CoreSite 5280 3780 N DO 250 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 5280 7560 FS DO 250 BY 1 STEP 480 0 ;
COMPONENTS 17 ;
    - u_select.chosen sg13g2_sdfrbpq_1 + PLACED ( 5280 3780 ) N ;
    - u_select.next sg13g2_sdfrbpq_1 + PLACED ( 22080 3780 ) N ;
    - u_queue.word sg13g2_sdfrbpq_1 + PLACED ( 38880 3780 ) N ;
    - u_queue.pointer sg13g2_sdfrbpq_1 + PLACED ( 55680 3780 ) N ;
    - _0101_ sg13g2_nand2_1 + PLACED ( 72480 3780 ) N ;
    - _0102_ sg13g2_xor2_1 + PLACED ( 74400 3780 ) N ;
    - _0103_ sg13g2_a21oi_1 + PLACED ( 78240 3780 ) N ;
    - clkbuf_0_clk sg13g2_buf_16 + PLACED ( 5280 7560 ) FS ;
    - input12 sg13g2_buf_2 + PLACED ( 30000 7560 ) FS ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 35040 7560 ) FS ;
    - u_sram_input_delay sg13g2_dlygate4sd1_1 + PLACED ( 40320 7560 ) FS ;
    - hold2 sg13g2_dlygate4sd3_1 + PLACED ( 80000 7560 ) FS ;
    - hold3 sg13g2_dlygate4sd3_1 + PLACED ( 84480 7560 ) FS ;
    - hold4 sg13g2_buf_1 + PLACED ( 88960 7560 ) FS ;
    - FILLER_0_1 sg13g2_fill_8 + PLACED ( 50000 7560 ) FS ;
    - FILLER_0_2 sg13g2_decap_8 + PLACED ( 60000 7560 ) FS ;
    - ANTENNA_1 sg13g2_antennanp + PLACED ( 70000 7560 ) FS ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal3 ( -130 -500 ) ( 130 500 )
        + PLACED ( 0 5000 ) N ;
END PINS
NETS 1 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
END NETS
END DESIGN
