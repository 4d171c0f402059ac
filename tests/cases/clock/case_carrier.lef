VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO case_carrier
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 200 BY 50 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER Metal5 ;
        RECT 0 24.8 0.5 25.2 ;
    END
  END clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT 10 0 13 50 ;
    END
  END VDD
END case_carrier

END LIBRARY
