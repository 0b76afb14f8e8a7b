VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN uoc_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1296 540 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 24 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 24 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
    - logic_0 NAND2xp5_ASAP7_75t_R + PLACED ( 108 0 ) N ;
    - logic_1 INVx1_ASAP7_75t_R + PLACED ( 108 270 ) FS ;
END COMPONENTS
END DESIGN
