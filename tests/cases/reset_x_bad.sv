// SEU stand-in with one control output that no reset reaches

module seu (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ahb_hclk,
  input  logic         ahb_hresetn,
  input  logic         iss_valid,
  output logic         iss_ready,
  input  logic [1:0]   iss_op,
  input  logic [1:0]   iss_ctx,
  input  logic         iss_tload,
  input  logic [7:0]   iss_tag,
  input  logic [63:0]  iss_op1_addr,
  input  logic [63:0]  iss_op1_len,
  input  logic [63:0]  iss_op2_addr,
  input  logic [63:0]  iss_op2_len,
  input  logic [7:0]   iss_char,
  input  logic [32:0]  iss_par,
  input  logic         ls_op1_valid,
  output logic         ls_op1_ready,
  input  logic         ls_op1_last,
  input  logic [255:0] ls_op1_data,
  input  logic [31:0]  ls_op1_par,
  input  logic         ls_op2_valid,
  output logic         ls_op2_ready,
  input  logic         ls_op2_last,
  input  logic [255:0] ls_op2_data,
  input  logic [31:0]  ls_op2_par,
  output logic         ls_op_stop,
  output logic [7:0]   ls_op_stop_tag,
  output logic         res_valid,
  output logic [7:0]   res_tag,
  output logic [1:0]   res_cc,
  output logic         res_mchk,
  output logic [63:0]  res_op1_addr,
  output logic [63:0]  res_op1_len,
  output logic [63:0]  res_op2_addr,
  output logic [63:0]  res_op2_len,
  output logic [7:0]   res_fbyte,
  output logic [32:0]  res_par,
  output logic         ls_st_valid,
  input  logic         ls_st_ready,
  output logic         ls_st_last,
  output logic [255:0] ls_st_data,
  output logic [31:0]  ls_st_par,
  output logic [31:0]  ls_st_be,
  input  logic         bist_mode,
  input  logic         bist_start,
  output logic         bist_done,
  output logic         bist_fail,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,
  input  logic [299:0] l2r_in,
  output logic [299:0] l2r_out
);

  // Every output is 0 but res_valid, whose register has no reset, so it stays unknown after reset.
  logic valid_register;

  always_ff @(posedge core_clk) begin
    if (iss_valid) begin
      valid_register <= 1'b1;
    end
  end

  assign res_valid = valid_register;

  assign iss_ready = '0;
  assign ls_op1_ready = '0;
  assign ls_op2_ready = '0;
  assign ls_op_stop = '0;
  assign ls_op_stop_tag = '0;
  assign res_tag = '0;
  assign res_cc = '0;
  assign res_mchk = '0;
  assign res_op1_addr = '0;
  assign res_op1_len = '0;
  assign res_op2_addr = '0;
  assign res_op2_len = '0;
  assign res_fbyte = '0;
  assign res_par = '0;
  assign ls_st_valid = '0;
  assign ls_st_last = '0;
  assign ls_st_data = '0;
  assign ls_st_par = '0;
  assign ls_st_be = '0;
  assign bist_done = '0;
  assign bist_fail = '0;
  assign scan_out = '0;
  assign ahb_hreadyout = '0;
  assign ahb_hrdata = '0;
  assign ahb_hresp = '0;
  assign l2r_out = '0;

endmodule
