# Layout that breaks the outline, keep-out, pin, orientation, scan and layer rules
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN seu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;

ROW ROW_0 asap7sc7p5t 2052 2160 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2052 2430 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2052 2700 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2052 2970 FS DO 1000 BY 1 STEP 54 0 ;

COMPONENTS 4 ;
- lane0 fakeram7_256x32 + FIXED ( 10000 3500 ) N ;
- stage0 fakeregfile_32x46 + FIXED ( 30000 3500 ) N ;
- flop0 SDFHx1_ASAP7_75t_R + PLACED ( 12000 2430 ) FS ;
- flop1 SDFHx1_ASAP7_75t_R + PLACED ( 40000 2160 ) N ;
END COMPONENTS

PINS 8 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
  + PORT
    + LAYER M4 ( -42 -12 ) ( 42 12 )
    + PLACED ( 59958 30000 ) N ;
- ahb_hclk + NET ahb_hclk + DIRECTION INPUT + USE CLOCK
  + PORT
    + LAYER M4 ( -42 -12 ) ( 42 12 )
    + PLACED ( 59958 31008 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -42 -12 ) ( 42 12 )
    + PLACED ( 59958 32016 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -42 -12 ) ( 42 12 )
    + PLACED ( 59958 33024 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -42 -12 ) ( 42 12 )
    + PLACED ( 59958 34032 ) N ;
- ls_op1_data[0] + NET ls_op1_data[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -42 -12 ) ( 42 12 )
    + PLACED ( 59958 35040 ) N ;
- l2r_in[0] + NET l2r_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -42 ) ( 12 42 )
    + PLACED ( 20004 42 ) N ;
- l2r_out[0] + NET l2r_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M9 ( -12 -42 ) ( 12 42 )
    + PLACED ( 20004 59958 ) N ;
END PINS

NETS 8 ;
- core_clk ( PIN core_clk ) ( flop0 CLK ) ( flop1 CLK ) + USE CLOCK ;
- ahb_hclk ( PIN ahb_hclk ) + USE CLOCK ;
- scan_en ( PIN scan_en ) ( flop0 SE ) ( flop1 SE ) + USE SIGNAL ;
- scan_in[0] ( PIN scan_in[0] ) ( flop0 SI ) + USE SIGNAL ;
- chain_0_1 ( flop0 QN ) ( flop1 SI ) + USE SIGNAL ;
- scan_out[0] ( PIN scan_out[0] ) ( flop1 QN ) + USE SIGNAL ;
- ls_op1_data[0] ( PIN ls_op1_data[0] ) ( flop0 D ) + USE SIGNAL ;
- l2r_in[0] ( PIN l2r_in[0] ) ( PIN l2r_out[0] ) ( flop1 D ) + USE SIGNAL ;
END NETS

END DESIGN
