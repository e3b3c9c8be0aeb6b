VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN csu_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 580032 200448 ) ;
TRACKS X 16 DO 9063 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 3132 STEP 64 LAYER M7 ;
COMPONENTS 5 ;
    - u_slice0 csu_slice + FIXED ( 104256 4032 ) N ;
    - u_slice1 csu_slice + FIXED ( 212544 4032 ) N ;
    - u_slice2 csu_slice + FIXED ( 340224 4032 ) N ;
    - u_slice3 csu_slice + FIXED ( 448512 4032 ) N ;
    - u_packer csu_packer + FIXED ( 104256 138816 ) N ;
END COMPONENTS
BLOCKAGES 48 ;
    - LAYER M7 RECT ( 0 0 ) ( 3072 200448 ) ;
    - LAYER M7 RECT ( 12288 0 ) ( 15360 200448 ) ;
    - LAYER M7 RECT ( 24576 0 ) ( 27648 200448 ) ;
    - LAYER M7 RECT ( 36864 0 ) ( 39936 200448 ) ;
    - LAYER M7 RECT ( 49152 0 ) ( 52224 200448 ) ;
    - LAYER M7 RECT ( 61440 0 ) ( 64512 200448 ) ;
    - LAYER M7 RECT ( 73728 0 ) ( 76800 200448 ) ;
    - LAYER M7 RECT ( 86016 0 ) ( 89088 200448 ) ;
    - LAYER M7 RECT ( 98304 0 ) ( 101376 200448 ) ;
    - LAYER M7 RECT ( 110592 0 ) ( 113664 200448 ) ;
    - LAYER M7 RECT ( 122880 0 ) ( 125952 200448 ) ;
    - LAYER M7 RECT ( 135168 0 ) ( 138240 200448 ) ;
    - LAYER M7 RECT ( 147456 0 ) ( 150528 200448 ) ;
    - LAYER M7 RECT ( 159744 0 ) ( 162816 200448 ) ;
    - LAYER M7 RECT ( 172032 0 ) ( 175104 200448 ) ;
    - LAYER M7 RECT ( 184320 0 ) ( 187392 200448 ) ;
    - LAYER M7 RECT ( 196608 0 ) ( 199680 200448 ) ;
    - LAYER M7 RECT ( 208896 0 ) ( 211968 200448 ) ;
    - LAYER M7 RECT ( 221184 0 ) ( 224256 200448 ) ;
    - LAYER M7 RECT ( 233472 0 ) ( 236544 200448 ) ;
    - LAYER M7 RECT ( 245760 0 ) ( 248832 200448 ) ;
    - LAYER M7 RECT ( 258048 0 ) ( 261120 200448 ) ;
    - LAYER M7 RECT ( 270336 0 ) ( 273408 200448 ) ;
    - LAYER M7 RECT ( 282624 0 ) ( 285696 200448 ) ;
    - LAYER M7 RECT ( 294912 0 ) ( 297984 200448 ) ;
    - LAYER M7 RECT ( 307200 0 ) ( 310272 200448 ) ;
    - LAYER M7 RECT ( 319488 0 ) ( 322560 200448 ) ;
    - LAYER M7 RECT ( 331776 0 ) ( 334848 200448 ) ;
    - LAYER M7 RECT ( 344064 0 ) ( 347136 200448 ) ;
    - LAYER M7 RECT ( 356352 0 ) ( 359424 200448 ) ;
    - LAYER M7 RECT ( 368640 0 ) ( 371712 200448 ) ;
    - LAYER M7 RECT ( 380928 0 ) ( 384000 200448 ) ;
    - LAYER M7 RECT ( 393216 0 ) ( 396288 200448 ) ;
    - LAYER M7 RECT ( 405504 0 ) ( 408576 200448 ) ;
    - LAYER M7 RECT ( 417792 0 ) ( 420864 200448 ) ;
    - LAYER M7 RECT ( 430080 0 ) ( 433152 200448 ) ;
    - LAYER M7 RECT ( 442368 0 ) ( 445440 200448 ) ;
    - LAYER M7 RECT ( 454656 0 ) ( 457728 200448 ) ;
    - LAYER M7 RECT ( 466944 0 ) ( 470016 200448 ) ;
    - LAYER M7 RECT ( 479232 0 ) ( 482304 200448 ) ;
    - LAYER M7 RECT ( 491520 0 ) ( 494592 200448 ) ;
    - LAYER M7 RECT ( 503808 0 ) ( 506880 200448 ) ;
    - LAYER M7 RECT ( 516096 0 ) ( 519168 200448 ) ;
    - LAYER M7 RECT ( 528384 0 ) ( 531456 200448 ) ;
    - LAYER M7 RECT ( 540672 0 ) ( 543744 200448 ) ;
    - LAYER M7 RECT ( 552960 0 ) ( 556032 200448 ) ;
    - LAYER M7 RECT ( 565248 0 ) ( 568320 200448 ) ;
    - LAYER M7 RECT ( 577536 0 ) ( 580608 200448 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 1536 1293 ) ( 1536 190581 ) ;
END SPECIALNETS
END DESIGN
