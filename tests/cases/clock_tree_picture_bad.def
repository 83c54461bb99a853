# Two clock gates, one clocked from a data port and so on no clock tree
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN seu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;

COMPONENTS 7 ;
- lane0 fakeram7_256x32 + FIXED ( 10000 3500 ) N ;
- clkbuf_0_core_clk BUFx4_ASAP7_75t_R + PLACED ( 40000 30240 ) N ;
- u_gate_regs.u_icg ICGx2_ASAP7_75t_R + PLACED ( 30000 30240 ) N ;
- u_gate_scan.u_icg ICGx2_ASAP7_75t_R + PLACED ( 30000 20250 ) FS ;
- clkbuf_1_core_clk BUFx4_ASAP7_75t_R + PLACED ( 25000 30240 ) N ;
- flop0 DFFHQNx1_ASAP7_75t_R + PLACED ( 20000 30240 ) N ;
- flop1 DFFHQNx1_ASAP7_75t_R + PLACED ( 20000 20250 ) FS ;
END COMPONENTS

PINS 3 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -42 -12 ) ( 42 12 )
    + PLACED ( 59958 30000 ) N ;
- ahb_hclk + NET ahb_hclk + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -42 -12 ) ( 42 12 )
    + PLACED ( 59958 31008 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -42 -12 ) ( 42 12 )
    + PLACED ( 59958 32016 ) N ;
END PINS

NETS 6 ;
- core_clk ( PIN core_clk ) ( clkbuf_0_core_clk A ) + USE CLOCK ;
- clknet_0_core_clk ( clkbuf_0_core_clk Y ) ( u_gate_regs.u_icg CLK ) + USE CLOCK ;
- gated_regs ( u_gate_regs.u_icg GCLK ) ( clkbuf_1_core_clk A ) + USE CLOCK ;
- clknet_1_core_clk ( clkbuf_1_core_clk Y ) ( flop0 CLK ) + USE CLOCK ;
- scan_en ( PIN scan_en ) ( u_gate_regs.u_icg SE ) ( u_gate_scan.u_icg CLK ) + USE SIGNAL ;
- ahb_hclk ( PIN ahb_hclk ) + USE CLOCK ;
END NETS

END DESIGN
