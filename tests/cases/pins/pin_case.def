VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pin_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40320 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 105 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
    - y_buffer sg13g2_buf_1 + PLACED ( 20160 3780 ) N ;
    - z_buffer sg13g2_buf_1 + PLACED ( 30240 3780 ) N ;
END COMPONENTS
PINS 7 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1500 -16380 ) ( 1500 16380 )
        + LAYER TopMetal1 ( 28500 -16380 ) ( 31500 16380 )
        + FIXED ( 10000 20160 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -1500 -16380 ) ( 1500 16380 )
        + LAYER TopMetal1 ( 28500 -16380 ) ( 31500 16380 )
        + FIXED ( 20000 20160 ) N ;
    - a[0] + NET a[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 10080 ) N ;
    - a[1] + NET a[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 20160 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 -500 ) ( 130 500 )
        + FIXED ( 30240 500 ) N ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 59640 15120 ) N ;
    - z + NET z + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 59640 25200 ) N
      + PORT
        + LAYER Metal2 ( -130 -500 ) ( 130 500 )
        + FIXED ( 45120 39820 ) N ;
END PINS
NETS 5 ;
    - a[0] ( PIN a[0] ) ( y_buffer A ) + USE SIGNAL ;
    - a[1] ( PIN a[1] ) ( z_buffer A ) + USE SIGNAL ;
    - clk ( PIN clk ) + USE SIGNAL ;
    - y ( PIN y ) ( y_buffer X ) + USE SIGNAL ;
    - z ( PIN z ) ( z_buffer X ) + USE SIGNAL ;
END NETS
END DESIGN
