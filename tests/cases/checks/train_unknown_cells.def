VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN uoc_train ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1296 540 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 24 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 24 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
    - _100_ NAND2xp5_ASAP7_75t_R + PLACED ( 108 0 ) N ;
    - rebuffer1 BUFx2_ASAP7_75t_R + PLACED ( 324 0 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 540 0 ) N ;
    - latch_0 DHLx1_ASAP7_75t_R + PLACED ( 108 270 ) FS ;
    - spare_0 BUFx2_ASAP7_75t_R + PLACED ( 648 270 ) FS ;
END COMPONENTS
END DESIGN
