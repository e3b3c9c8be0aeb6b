VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_clean ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 50000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 10 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
    - tap0 TAPCELL_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - fill0 FILLER_ASAP7_75t_L + PLACED ( 648 540 ) N ;
    - inv0 INVx1_ASAP7_75t_R + PLACED ( 756 540 ) N ;
    - half0 FILLERxp5_ASAP7_75t_L + PLACED ( 918 540 ) N ;
    - half1 FILLERxp5_ASAP7_75t_L + PLACED ( 972 540 ) N ;
    - half2 FILLERxp5_ASAP7_75t_R + PLACED ( 1026 540 ) N ;
    - buf0 BUFx2_ASAP7_75t_L + PLACED ( 1080 540 ) N ;
    - nand0 NAND2xp33_ASAP7_75t_L + PLACED ( 1404 540 ) N ;
    - inv1 INVx1_ASAP7_75t_SL + PLACED ( 540 810 ) FS ;
    - inv2 INVx2_ASAP7_75t_L + PLACED ( 702 810 ) FS ;
    - dff0 DFFHQNx1_ASAP7_75t_R + PLACED ( 918 810 ) FS ;
    - tap1 TAPCELL_ASAP7_75t_L + PLACED ( 1998 810 ) FS ;
    - fill1 FILLER_ASAP7_75t_L + PLACED ( 972 1080 ) N ;
    - u_sram fakeram7_64x256 + FIXED ( 1080 1080 ) N ;
END COMPONENTS
END DESIGN
