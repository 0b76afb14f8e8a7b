VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN uoc_train ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 43200 8640 ) ;
COMPONENTS 13 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 4320 ) FS ;
    - credits\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
    - credits\[1\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 2160 4320 ) FS ;
    - _100_ NAND2xp5_ASAP7_75t_R + PLACED ( 16200 0 ) N ;
    - _101_ INVx1_ASAP7_75t_R + PLACED ( 18360 0 ) N ;
    - _102_ AO22x1_ASAP7_75t_R + PLACED ( 16200 4320 ) FS ;
    - _103_ BUFx2_ASAP7_75t_R + PLACED ( 21600 4320 ) FS ;
    - hold1 HB1xp67_ASAP7_75t_R + PLACED ( 25920 0 ) N ;
    - rebuffer2 BUFx4_ASAP7_75t_R + PLACED ( 30240 4320 ) FS ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 21600 0 ) N ;
    - FILLER_1_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 23760 4320 ) FS ;
    - FILLER_1_2 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 38880 4320 ) FS ;
END COMPONENTS
END DESIGN
