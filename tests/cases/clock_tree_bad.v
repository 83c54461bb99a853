// Two registers on core_clk, ahb_hclk driving an output alone, and a lane macro clocked from a data port
module seu (core_clk, ahb_hclk, bist_mode, address, data, ahb_hready);
 input core_clk;
 input ahb_hclk;
 input bist_mode;
 input address;
 output data;
 output ahb_hready;

 wire core_leaf;
 wire held;
 wire [31:0] read;

 BUFx4_ASAP7_75t_R clkbuf_0_core_clk (.A(core_clk), .Y(core_leaf));
 DFFHQNx1_ASAP7_75t_R \g_lane[0].u_lane.op1_byte[0]$_DFFE_PP_  (.CLK(core_leaf), .D(address), .QN(held));
 DFFHQNx1_ASAP7_75t_R state (.CLK(core_leaf), .D(held), .QN(data));
 BUFx4_ASAP7_75t_R clkbuf_0_ahb_hclk (.A(ahb_hclk), .Y(ahb_hready));
 fakeram7_256x32 \g_lane[0].u_lane.u_collar.u_sram.u_macro  (.clk(bist_mode), .ce_in(held), .we_in(held),
    .addr_in({held, held, held, held, held, held, held, held}), .rd_out(read));
endmodule
