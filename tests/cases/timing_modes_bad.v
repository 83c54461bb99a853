// Two clock gates on core_clk with a register behind each, the gates' enable from a register
module seu (core_clk, scan_en, data_in, wake, data_out);
 input core_clk;
 input scan_en;
 input data_in;
 input wake;
 output data_out;

 wire clock_root;
 wire enable;
 wire clock_regs;
 wire clock_bist;
 wire first;

 BUFx4_ASAP7_75t_R clkbuf_0_core_clk (.A(core_clk), .Y(clock_root));
 DFFHQNx1_ASAP7_75t_R \u_regs.enable$_DFF_P_  (.CLK(clock_root), .D(data_in), .QN(enable));
 ICGx2_ASAP7_75t_R \u_gate_regs.u_icg  (.CLK(clock_root), .ENA(enable), .SE(scan_en), .GCLK(clock_regs));
 ICGx2_ASAP7_75t_R \u_gate_bist.u_icg  (.CLK(clock_root), .ENA(enable), .SE(scan_en), .GCLK(clock_bist));
 DFFHQNx1_ASAP7_75t_R \u_regs.first$_DFF_P_  (.CLK(clock_regs), .D(wake), .QN(first));
 DFFHQNx1_ASAP7_75t_R \u_bist.last$_DFF_P_  (.CLK(clock_bist), .D(first), .QN(data_out));
endmodule
