// A small unit for the idle power cases: two clock trees, a closed clock gate, a station, a lane macro
module seu (core_clk, ahb_hclk, core_rst_n, scan_en, l2r_in, l2r_out, iss_ready);
 input core_clk;
 input ahb_hclk;
 input core_rst_n;
 input scan_en;
 input [1:0] l2r_in;
 output [1:0] l2r_out;
 output iss_ready;

 wire clknet_0_core_clk;
 wire clknet_leaf_0_core_clk;
 wire clknet_leaf_1_core_clk;
 wire clknet_0_ahb_hclk;
 wire control_clk;
 wire low;
 wire station_qn0;
 wire station_qn1;
 wire busy_qn;
 wire byte_qn;
 wire ack_qn;
 wire access_qn;
 wire [31:0] table_read;

 BUFx4_ASAP7_75t_R clkbuf_0_core_clk (.A(core_clk), .Y(clknet_0_core_clk));
 BUFx4_ASAP7_75t_R clkbuf_leaf_0_core_clk (.A(clknet_0_core_clk), .Y(clknet_leaf_0_core_clk));
 BUFx4_ASAP7_75t_R clkbuf_leaf_1_core_clk (.A(clknet_0_core_clk), .Y(clknet_leaf_1_core_clk));
 BUFx4_ASAP7_75t_R clkbuf_0_ahb_hclk (.A(ahb_hclk), .Y(clknet_0_ahb_hclk));
 ICGx1_ASAP7_75t_R \u_gate_control.u_icg  (.CLK(clknet_leaf_1_core_clk), .ENA(low), .SE(scan_en), .GCLK(control_clk));
 TIELOx1_ASAP7_75t_R _000001_ (.L(low));
 SDFHx1_ASAP7_75t_R \u_station1.q[0]$_DFF_P_  (.CLK(clknet_leaf_0_core_clk), .D(l2r_in[0]), .SE(scan_en), .SI(low), .QN(station_qn0));
 SDFHx1_ASAP7_75t_R \u_station1.q[1]$_DFF_P_  (.CLK(clknet_leaf_0_core_clk), .D(l2r_in[1]), .SE(scan_en), .SI(station_qn0), .QN(station_qn1));
 INVx1_ASAP7_75t_R _000002_ (.A(station_qn0), .Y(l2r_out[0]));
 INVx1_ASAP7_75t_R _000003_ (.A(station_qn1), .Y(l2r_out[1]));
 SDFHx1_ASAP7_75t_R \u_ctrl.busy$_SDFF_PP0_  (.CLK(control_clk), .D(core_rst_n), .SE(scan_en), .SI(station_qn1), .QN(busy_qn));
 INVx1_ASAP7_75t_R _000004_ (.A(busy_qn), .Y(iss_ready));
 SDFHx1_ASAP7_75t_R \g_lane[0].u_lane.op1_byte[0]$_DFFE_PP_  (.CLK(clknet_leaf_1_core_clk), .D(busy_qn), .SE(scan_en), .SI(busy_qn), .QN(byte_qn));
 SDFHx1_ASAP7_75t_R \u_ahb.u_ack_sync.q$_DFF_P_  (.CLK(clknet_0_ahb_hclk), .D(byte_qn), .SE(scan_en), .SI(byte_qn), .QN(ack_qn));
 SDFHx1_ASAP7_75t_R \u_ahb.access$_SDFF_PP0_  (.CLK(clknet_0_ahb_hclk), .D(ack_qn), .SE(scan_en), .SI(ack_qn), .QN(access_qn));
 fakeram7_256x32 \g_lane[0].u_lane.u_collar.u_sram.u_macro  (.clk(clknet_leaf_1_core_clk), .ce_in(low), .we_in(low),
    .addr_in({low, low, low, low, low, low, low, low}),
    .wd_in({low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low,
            low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low}),
    .rd_out(table_read));
endmodule
