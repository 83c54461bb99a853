// One lane macro between two chains of buffers, timed by macro_slack_bad.sdc at too short a period
module seu (core_clk, address, data);
 input core_clk;
 input address;
 output data;

 wire launch;
 wire stage1;
 wire stage2;
 wire stage3;
 wire stage4;
 wire stage5;
 wire stage6;
 wire [31:0] read;
 wire stage7;
 wire stage8;
 wire stage9;

 DFFHQNx1_ASAP7_75t_R source (.CLK(core_clk), .D(address), .QN(launch));
 BUFx2_ASAP7_75t_R chain1 (.A(launch), .Y(stage1));
 BUFx2_ASAP7_75t_R chain2 (.A(stage1), .Y(stage2));
 BUFx2_ASAP7_75t_R chain3 (.A(stage2), .Y(stage3));
 BUFx2_ASAP7_75t_R chain4 (.A(stage3), .Y(stage4));
 BUFx2_ASAP7_75t_R chain5 (.A(stage4), .Y(stage5));
 BUFx2_ASAP7_75t_R chain6 (.A(stage5), .Y(stage6));
 fakeram7_256x32 ram (.clk(core_clk), .ce_in(stage6), .we_in(stage6),
    .addr_in({stage6, stage6, stage6, stage6, stage6, stage6, stage6, stage6}), .rd_out(read));
 BUFx2_ASAP7_75t_R chain7 (.A(read[0]), .Y(stage7));
 BUFx2_ASAP7_75t_R chain8 (.A(stage7), .Y(stage8));
 BUFx2_ASAP7_75t_R chain9 (.A(stage8), .Y(stage9));
 DFFHQNx1_ASAP7_75t_R capture (.CLK(core_clk), .D(stage9), .QN(data));
endmodule
