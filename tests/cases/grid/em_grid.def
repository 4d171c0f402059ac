VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN em_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
VIAS 1 ;
    - via1_2_600_440_1_2_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 5 125 50 125  + ROWCOL 1 2  ;
END VIAS
COMPONENTS 0 ;
END COMPONENTS
PINS 1 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER Metal2 ( -500 -2000 ) ( 500 2000 )
        + FIXED ( 20000 38000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 10000 ) ( 40000 10000 )
      NEW Metal2 1000 + SHAPE STRIPE ( 20000 0 ) ( 20000 40000 )
      NEW Metal1 0 + SHAPE STRIPE ( 20000 10000 ) via1_2_600_440_1_2_410_410 ;
END SPECIALNETS
END DESIGN
