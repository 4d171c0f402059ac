VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case_carrier ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 129600 45360 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 250 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 7560 FS DO 250 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 4800 11340 N DO 250 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 4800 15120 FS DO 250 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 4800 18900 N DO 250 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 4800 22680 FS DO 250 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 4800 26460 N DO 250 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 4800 30240 FS DO 250 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 4800 34020 N DO 250 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 4800 37800 FS DO 250 BY 1 STEP 480 0 ;
COMPONENTS 42 ;
    - u_input.word\[0\] sg13g2_sdfrbpq_1 + PLACED ( 4800 3780 ) N ;
    - u_input.word\[1\] sg13g2_sdfrbpq_1 + PLACED ( 21600 3780 ) N ;
    - u_input.word\[2\] sg13g2_sdfrbpq_1 + PLACED ( 38400 3780 ) N ;
    - u_input.word\[3\] sg13g2_sdfrbpq_1 + PLACED ( 55200 3780 ) N ;
    - u_input.word\[4\] sg13g2_sdfrbpq_1 + PLACED ( 72000 3780 ) N ;
    - u_input.word\[5\] sg13g2_sdfrbpq_1 + PLACED ( 88800 3780 ) N ;
    - u_input.word\[6\] sg13g2_sdfrbpq_1 + PLACED ( 105600 3780 ) N ;
    - u_input.word\[7\] sg13g2_sdfrbpq_1 + PLACED ( 4800 7560 ) FS ;
    - u_input.word\[8\] sg13g2_sdfrbpq_1 + PLACED ( 21600 7560 ) FS ;
    - u_input.word\[9\] sg13g2_sdfrbpq_1 + PLACED ( 38400 7560 ) FS ;
    - u_input.word\[10\] sg13g2_sdfrbpq_1 + PLACED ( 55200 7560 ) FS ;
    - u_input.word\[11\] sg13g2_sdfrbpq_1 + PLACED ( 72000 7560 ) FS ;
    - u_input.word\[12\] sg13g2_sdfrbpq_1 + PLACED ( 88800 7560 ) FS ;
    - u_input.word\[13\] sg13g2_sdfrbpq_1 + PLACED ( 105600 7560 ) FS ;
    - u_input.word\[14\] sg13g2_sdfrbpq_1 + PLACED ( 4800 11340 ) N ;
    - u_input.word\[15\] sg13g2_sdfrbpq_1 + PLACED ( 21600 11340 ) N ;
    - u_input.word\[16\] sg13g2_sdfrbpq_1 + PLACED ( 38400 11340 ) N ;
    - u_input.word\[17\] sg13g2_sdfrbpq_1 + PLACED ( 55200 11340 ) N ;
    - u_input.word\[18\] sg13g2_sdfrbpq_1 + PLACED ( 72000 11340 ) N ;
    - u_input.word\[19\] sg13g2_sdfrbpq_1 + PLACED ( 88800 11340 ) N ;
    - u_input.word\[20\] sg13g2_sdfrbpq_1 + PLACED ( 105600 11340 ) N ;
    - u_input.word\[21\] sg13g2_sdfrbpq_1 + PLACED ( 4800 15120 ) FS ;
    - u_input.word\[22\] sg13g2_sdfrbpq_1 + PLACED ( 21600 15120 ) FS ;
    - u_input.word\[23\] sg13g2_sdfrbpq_1 + PLACED ( 38400 15120 ) FS ;
    - u_input.word\[24\] sg13g2_sdfrbpq_1 + PLACED ( 55200 15120 ) FS ;
    - u_input.word\[25\] sg13g2_sdfrbpq_1 + PLACED ( 72000 15120 ) FS ;
    - u_input.word\[26\] sg13g2_sdfrbpq_1 + PLACED ( 88800 15120 ) FS ;
    - u_input.word\[27\] sg13g2_sdfrbpq_1 + PLACED ( 105600 15120 ) FS ;
    - u_input.word\[28\] sg13g2_sdfrbpq_1 + PLACED ( 4800 18900 ) N ;
    - u_input.word\[29\] sg13g2_sdfrbpq_1 + PLACED ( 21600 18900 ) N ;
    - u_input.word\[30\] sg13g2_sdfrbpq_1 + PLACED ( 38400 18900 ) N ;
    - u_input.word\[31\] sg13g2_sdfrbpq_1 + PLACED ( 55200 18900 ) N ;
    - u_input.word\[32\] sg13g2_sdfrbpq_1 + PLACED ( 72000 18900 ) N ;
    - u_input.word\[33\] sg13g2_sdfrbpq_1 + PLACED ( 88800 18900 ) N ;
    - u_input.word\[34\] sg13g2_sdfrbpq_1 + PLACED ( 105600 18900 ) N ;
    - u_input.word\[35\] sg13g2_sdfrbpq_1 + PLACED ( 4800 22680 ) FS ;
    - u_input.word\[36\] sg13g2_sdfrbpq_1 + PLACED ( 21600 22680 ) FS ;
    - u_drain.beat\[0\] sg13g2_sdfrbpq_1 + PLACED ( 24960 26460 ) N ;
    - u_drain.beat\[1\] sg13g2_sdfrbpq_1 + PLACED ( 41760 26460 ) N ;
    - FILLER_6_0 sg13g2_fill_8 + PLACED ( 4800 26460 ) N ;
    - FILLER_6_1 sg13g2_decap_8 + PLACED ( 8640 26460 ) N ;
    - FILLER_6_2 sg13g2_fill_2 + PLACED ( 12000 26460 ) N ;
END COMPONENTS
END DESIGN
