VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN uoc_train ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3888 540 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 72 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 72 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - chain0_flop SDFHx1_ASAP7_75t_R + PLACED ( 108 0 ) N ;
    - chain1_flop SDFHx1_ASAP7_75t_R + PLACED ( 1458 0 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + PLACED ( 2808 0 ) N ;
    - tap_2 TAPCELL_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
    - chain2_flop SDFHx1_ASAP7_75t_R + PLACED ( 108 270 ) FS ;
    - chain3_flop SDFHx1_ASAP7_75t_R + PLACED ( 1458 270 ) FS ;
    - tap_3 TAPCELL_ASAP7_75t_R + PLACED ( 2808 270 ) FS ;
END COMPONENTS
PINS 10 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + PLACED ( 300 340 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + PLACED ( 780 340 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + PLACED ( 1260 340 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + PLACED ( 1500 340 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + PLACED ( 1860 340 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + PLACED ( 2100 340 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + PLACED ( 2340 340 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + PLACED ( 2820 340 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + PLACED ( 3300 340 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + PLACED ( 3780 340 ) N ;
END PINS
NETS 10 ;
    - clk ( PIN clk ) ( chain0_flop CLK ) ( chain1_flop CLK ) ( chain2_flop CLK ) ( chain3_flop CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( chain0_flop SE ) ( chain1_flop SE ) ( chain2_flop SE ) ( chain3_flop SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_flop SI ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_flop SI ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain2_flop SI ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( chain3_flop SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( chain0_flop QN ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( chain1_flop QN ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( chain2_flop QN ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( chain3_flop QN ) + USE SIGNAL ;
END NETS
END DESIGN
