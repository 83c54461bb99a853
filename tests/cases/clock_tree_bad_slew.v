// A clock gate at the far end of a long wire from a small buffer, with two registers below it
module seu (core_clk, ahb_hclk, enable, scan_en, address, data, ahb_hready);
 input core_clk;
 input ahb_hclk;
 input enable;
 input scan_en;
 input address;
 output data;
 output ahb_hready;

 wire core_far;
 wire core_gated;
 wire core_leaf;
 wire ahb_leaf;
 wire held;

 BUFx2_ASAP7_75t_R clkbuf_0_core_clk (.A(core_clk), .Y(core_far));
 ICGx1_ASAP7_75t_R \u_gate_regs.u_icg  (.CLK(core_far), .ENA(enable), .SE(scan_en), .GCLK(core_gated));
 BUFx4_ASAP7_75t_R clkbuf_1_core_clk (.A(core_gated), .Y(core_leaf));
 DFFHQNx1_ASAP7_75t_R \g_lane[0].u_lane.op1_byte[0]$_DFFE_PP_  (.CLK(core_leaf), .D(address), .QN(held));
 DFFHQNx1_ASAP7_75t_R state (.CLK(core_leaf), .D(held), .QN(data));
 BUFx4_ASAP7_75t_R clkbuf_0_ahb_hclk (.A(ahb_hclk), .Y(ahb_leaf));
 DFFHQNx1_ASAP7_75t_R \u_ahb.ready  (.CLK(ahb_leaf), .D(address), .QN(ahb_hready));
endmodule
