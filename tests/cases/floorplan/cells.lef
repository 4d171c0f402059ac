# Cells and macros of the floorplan check's cases, reduced to sizes and pin directions
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

LAYER Metal1
  TYPE ROUTING ;
END Metal1
LAYER Metal2
  TYPE ROUTING ;
END Metal2
LAYER Metal3
  TYPE ROUTING ;
END Metal3
LAYER Metal4
  TYPE ROUTING ;
END Metal4
LAYER Metal5
  TYPE ROUTING ;
END Metal5
LAYER TopMetal1
  TYPE ROUTING ;
END TopMetal1
LAYER TopMetal2
  TYPE ROUTING ;
END TopMetal2

MACRO holbaek_carrier
  CLASS BLOCK ;
  SIZE 100 BY 20 ;
  PIN clk
    DIRECTION INPUT ;
    PORT
      LAYER Metal3 ;
        RECT 0 10 0.5 10.2 ;
    END
  END clk
  PIN scan_in[0]
    DIRECTION INPUT ;
    PORT
      LAYER Metal3 ;
        RECT 0 11 0.5 11.2 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    PORT
      LAYER Metal3 ;
        RECT 0 12 0.5 12.2 ;
    END
  END scan_in[1]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    PORT
      LAYER Metal3 ;
        RECT 0 13 0.5 13.2 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    PORT
      LAYER Metal3 ;
        RECT 0 14 0.5 14.2 ;
    END
  END scan_out[1]
  PIN m_frame_tready
    DIRECTION INPUT ;
    PORT
      LAYER Metal3 ;
        RECT 99.5 10 100 10.2 ;
    END
  END m_frame_tready
END holbaek_carrier

MACRO RM_IHPSG13_2P_256x32_c2_bm_bist
  CLASS BLOCK ;
  SIZE 30 BY 6 ;
  PIN A_CLK
    DIRECTION INPUT ;
    PORT
      LAYER Metal2 ;
        RECT 10 0 10.26 0.26 ;
    END
  END A_CLK
  PIN B_DOUT[0]
    DIRECTION OUTPUT ;
    PORT
      LAYER Metal2 ;
        RECT 12 0 12.26 0.26 ;
    END
  END B_DOUT[0]
END RM_IHPSG13_2P_256x32_c2_bm_bist

MACRO sg13g2_sdfrbpq_1
  CLASS CORE ;
  SIZE 16.8 BY 3.78 ;
  PIN D
    DIRECTION INPUT ;
  END D
  PIN SCD
    DIRECTION INPUT ;
  END SCD
  PIN SCE
    DIRECTION INPUT ;
  END SCE
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN RESET_B
    DIRECTION INPUT ;
  END RESET_B
  PIN Q
    DIRECTION OUTPUT ;
  END Q
END sg13g2_sdfrbpq_1

MACRO sg13g2_dfrbpq_1
  CLASS CORE ;
  SIZE 12.96 BY 3.78 ;
  PIN D
    DIRECTION INPUT ;
  END D
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN RESET_B
    DIRECTION INPUT ;
  END RESET_B
  PIN Q
    DIRECTION OUTPUT ;
  END Q
END sg13g2_dfrbpq_1

MACRO sg13g2_buf_1
  CLASS CORE ;
  SIZE 1.92 BY 3.78 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN X
    DIRECTION OUTPUT ;
  END X
END sg13g2_buf_1

MACRO sg13g2_tiehi
  CLASS CORE ;
  SIZE 1.44 BY 3.78 ;
  PIN L_HI
    DIRECTION OUTPUT ;
  END L_HI
END sg13g2_tiehi

END LIBRARY
