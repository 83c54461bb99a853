// Stitched netlist of one flop a chain, in which the flop of chain 7 has its scan enable tied low
module seu (core_clk, ahb_hclk, core_rst_n, ahb_hresetn, bist_mode, bist_start, scan_en, test_mode, scan_in,
    scan_out);
 input core_clk;
 input ahb_hclk;
 input core_rst_n;
 input ahb_hresetn;
 input bist_mode;
 input bist_start;
 input scan_en;
 input test_mode;
 input [31:0] scan_in;
 output [31:0] scan_out;

 wire low;

 TIELOx1_ASAP7_75t_R tie (.L(low));
 SDFHx1_ASAP7_75t_R flop0 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[0]), .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_R flop1 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[1]), .QN(scan_out[1]));
 SDFHx1_ASAP7_75t_R flop2 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[2]), .QN(scan_out[2]));
 SDFHx1_ASAP7_75t_R flop3 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[3]), .QN(scan_out[3]));
 SDFHx1_ASAP7_75t_R flop4 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[4]), .QN(scan_out[4]));
 SDFHx1_ASAP7_75t_R flop5 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[5]), .QN(scan_out[5]));
 SDFHx1_ASAP7_75t_R flop6 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[6]), .QN(scan_out[6]));
 SDFHx1_ASAP7_75t_R flop7 (.CLK(core_clk), .D(low), .SE(low), .SI(scan_in[7]), .QN(scan_out[7]));
 SDFHx1_ASAP7_75t_R flop8 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[8]), .QN(scan_out[8]));
 SDFHx1_ASAP7_75t_R flop9 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[9]), .QN(scan_out[9]));
 SDFHx1_ASAP7_75t_R flop10 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[10]), .QN(scan_out[10]));
 SDFHx1_ASAP7_75t_R flop11 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[11]), .QN(scan_out[11]));
 SDFHx1_ASAP7_75t_R flop12 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[12]), .QN(scan_out[12]));
 SDFHx1_ASAP7_75t_R flop13 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[13]), .QN(scan_out[13]));
 SDFHx1_ASAP7_75t_R flop14 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[14]), .QN(scan_out[14]));
 SDFHx1_ASAP7_75t_R flop15 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[15]), .QN(scan_out[15]));
 SDFHx1_ASAP7_75t_R flop16 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[16]), .QN(scan_out[16]));
 SDFHx1_ASAP7_75t_R flop17 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[17]), .QN(scan_out[17]));
 SDFHx1_ASAP7_75t_R flop18 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[18]), .QN(scan_out[18]));
 SDFHx1_ASAP7_75t_R flop19 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[19]), .QN(scan_out[19]));
 SDFHx1_ASAP7_75t_R flop20 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[20]), .QN(scan_out[20]));
 SDFHx1_ASAP7_75t_R flop21 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[21]), .QN(scan_out[21]));
 SDFHx1_ASAP7_75t_R flop22 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[22]), .QN(scan_out[22]));
 SDFHx1_ASAP7_75t_R flop23 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[23]), .QN(scan_out[23]));
 SDFHx1_ASAP7_75t_R flop24 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[24]), .QN(scan_out[24]));
 SDFHx1_ASAP7_75t_R flop25 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[25]), .QN(scan_out[25]));
 SDFHx1_ASAP7_75t_R flop26 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[26]), .QN(scan_out[26]));
 SDFHx1_ASAP7_75t_R flop27 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[27]), .QN(scan_out[27]));
 SDFHx1_ASAP7_75t_R flop28 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[28]), .QN(scan_out[28]));
 SDFHx1_ASAP7_75t_R flop29 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[29]), .QN(scan_out[29]));
 SDFHx1_ASAP7_75t_R flop30 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[30]), .QN(scan_out[30]));
 SDFHx1_ASAP7_75t_R flop31 (.CLK(ahb_hclk), .D(low), .SE(scan_en), .SI(scan_in[31]), .QN(scan_out[31]));
endmodule
