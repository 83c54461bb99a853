// Synthesized netlist far too small for the core of floorplan_bad.def
module seu (core_clk, ls_op1_data, l2r_in, l2r_out);
 input core_clk;
 input [0:0] ls_op1_data;
 input [0:0] l2r_in;
 output [0:0] l2r_out;

 wire stored;

 DFFHQNx1_ASAP7_75t_R flop0 (.CLK(core_clk), .D(ls_op1_data[0]), .QN(stored));
 DFFHQNx1_ASAP7_75t_R flop1 (.CLK(core_clk), .D(stored), .QN(l2r_out[0]));
endmodule
