VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xbs_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 132192 158490 ) ;

ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 1800 BY 1 STEP 54 0 ;

TRACKS Y 12 DO 2083 STEP 48 LAYER M4 ;
TRACKS X 12 DO 2754 STEP 48 LAYER M5 ;
TRACKS Y 16 DO 1562 STEP 64 LAYER M6 ;

COMPONENTS 3 ;
    - u_macro fakeregfile_128x64 + FIXED ( 2160 2200 ) N ;
    - flop_a SDFHx1_ASAP7_75t_R ;
    - flop_b SDFHx1_ASAP7_75t_R ;
END COMPONENTS

PINS 5 ;
    - pt_in[0] + NET pt_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 240 ) + PLACED ( 40140 158250 ) N ;
    - pt_in[1] + NET pt_in[1] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 240 ) + PLACED ( 40236 158250 ) N ;
    - pt_out[0] + NET pt_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 240 ) + PLACED ( 85164 0 ) N ;
    - pt_out[1] + NET pt_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 240 ) + PLACED ( 40236 0 ) N ;
    - sch_valid + NET sch_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 240 ) + PLACED ( 90060 0 ) N ;
END PINS

NETS 4 ;
    - ing_data[0] ( PIN ing_data[0] ) ( flop_a D ) + USE SIGNAL ;
    - pt_out[0] ( PIN pt_out[0] ) ( flop_b QN ) + USE SIGNAL ;
    - pt_in[0] ( PIN pt_in[0] ) ( flop_b D ) + USE SIGNAL ;
    - sch_valid ( PIN sch_valid ) ( flop_a SI ) + USE SIGNAL ;
END NETS

END DESIGN
