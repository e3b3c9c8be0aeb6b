VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_slvt_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3240 1620 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 40 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - buf0 BUFx2_ASAP7_75t_L + PLACED ( 540 540 ) N ;
    - slvt_fill FILLERxp5_ASAP7_75t_SL + PLACED ( 810 540 ) N ;
    - inv0 INVx1_ASAP7_75t_SL + PLACED ( 918 540 ) N ;
    - dff0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1566 810 ) FS ;
    - slvt_end FILLERxp5_ASAP7_75t_SL + PLACED ( 2646 810 ) FS ;
END COMPONENTS
END DESIGN
