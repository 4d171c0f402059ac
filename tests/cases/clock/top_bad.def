VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 300000 ) ;
ROW ROW_0 CoreSite 5280 3780 N DO 250 BY 1 STEP 480 0 ;
COMPONENTS 5 ;
    - u_carrier0 case_carrier + FIXED ( 150000 255000 ) N ;
    - u_carrier1 case_carrier + FIXED ( 150000 160000 ) N ;
    - u_carrier2 case_carrier + FIXED ( 150000 80000 ) N ;
    - u_carrier3 case_carrier + FIXED ( 150000 0 ) N ;
    - u_select.chosen sg13g2_sdfrbpq_1 + PLACED ( 5280 3780 ) N ;
END COMPONENTS
END DESIGN
