// Four-state check that no control output of the SEU is unknown after reset, on the top that the file list
// names as SEU_TOP

`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime CorePeriod = 0.851ns;
  localparam realtime FabricPeriod = 2.5ns;
  localparam int ResetCycles = 4;
  localparam int CoreResetCycles = 16;
  localparam int FabricResetCycles = 6;
  localparam int CyclesAfter = 200;

  logic core_clk = 1'b0;
  logic ahb_hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ahb_hresetn = 1'b0;

  always #(CorePeriod / 2) core_clk = ~core_clk;
  always #(FabricPeriod / 2) ahb_hclk = ~ahb_hclk;

  // Control outputs by clock domain
  wire iss_ready;
  wire ls_op1_ready;
  wire ls_op2_ready;
  wire ls_op_stop;
  wire res_valid;
  wire res_mchk;
  wire ls_st_valid;
  wire bist_done;
  wire bist_fail;
  wire ahb_hreadyout;
  wire ahb_hresp;

  `SEU_TOP dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ahb_hclk       (ahb_hclk),
    .ahb_hresetn    (ahb_hresetn),
    .iss_valid      (1'b0),
    .iss_ready      (iss_ready),
    .iss_op         (2'd0),
    .iss_ctx        (2'd0),
    .iss_tload      (1'b0),
    .iss_tag        (8'd0),
    .iss_op1_addr   (64'd0),
    .iss_op1_len    (64'd0),
    .iss_op2_addr   (64'd0),
    .iss_op2_len    (64'd0),
    .iss_char       (8'd0),
    .iss_par        ('0),
    .ls_op1_valid   (1'b0),
    .ls_op1_ready   (ls_op1_ready),
    .ls_op1_last    (1'b0),
    .ls_op1_data    ('0),
    .ls_op1_par     ('0),
    .ls_op2_valid   (1'b0),
    .ls_op2_ready   (ls_op2_ready),
    .ls_op2_last    (1'b0),
    .ls_op2_data    ('0),
    .ls_op2_par     ('0),
    .ls_op_stop     (ls_op_stop),
    .ls_op_stop_tag (),
    .res_valid      (res_valid),
    .res_tag        (),
    .res_cc         (),
    .res_mchk       (res_mchk),
    .res_op1_addr   (),
    .res_op1_len    (),
    .res_op2_addr   (),
    .res_op2_len    (),
    .res_fbyte      (),
    .res_par        (),
    .ls_st_valid    (ls_st_valid),
    .ls_st_ready    (1'b1),
    .ls_st_last     (),
    .ls_st_data     (),
    .ls_st_par      (),
    .ls_st_be       (),
    .bist_mode      (1'b0),
    .bist_start     (1'b0),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (),
    .ahb_hsel       (1'b0),
    .ahb_haddr      (12'd0),
    .ahb_htrans     (2'd0),
    .ahb_hwrite     (1'b0),
    .ahb_hsize      (3'd2),
    .ahb_hwdata     (32'd0),
    .ahb_hready     (1'b1),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (),
    .ahb_hresp      (ahb_hresp),
    .l2r_in         ('0),
    .l2r_out        ()
  );

  localparam int CoreOutputs = 9;
  localparam int FabricOutputs = 2;
  wire [CoreOutputs-1:0] core_control = {iss_ready, ls_op1_ready, ls_op2_ready, ls_op_stop, res_valid, res_mchk,
                                          ls_st_valid, bist_done, bist_fail};
  wire [FabricOutputs-1:0] fabric_control = {ahb_hreadyout, ahb_hresp};
  string core_names [CoreOutputs] = '{"iss_ready", "ls_op1_ready", "ls_op2_ready", "ls_op_stop", "res_valid",
                                      "res_mchk", "ls_st_valid", "bist_done", "bist_fail"};
  string fabric_names [FabricOutputs] = '{"ahb_hreadyout", "ahb_hresp"};

  // Resets, each held longer than its minimum of four cycles and released apart
  // Every register starts unknown, and every input but the clocks and resets is idle throughout.
  int core_edges = 0;
  int fabric_edges = 0;

  always @(posedge core_clk) begin
    core_edges <= core_edges + 1;
    if (core_edges == CoreResetCycles) begin
      core_rst_n <= 1'b1;
    end
  end

  always @(posedge ahb_hclk) begin
    fabric_edges <= fabric_edges + 1;
    if (fabric_edges == FabricResetCycles) begin
      ahb_hresetn <= 1'b1;
    end
  end

  // Each domain's outputs are sampled between its edges from the end of its fourth reset cycle on.
  int samples = 0;
  int unknown_samples = 0;
  string unknown [$];
  realtime first_unknown [string];

  task automatic sample(input string name, input logic value);
    samples++;
    if ($isunknown(value)) begin
      unknown_samples++;
      if (!first_unknown.exists(name)) begin
        first_unknown[name] = $realtime;
        unknown.push_back(name);
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (core_edges >= ResetCycles) begin
      for (int index = 0; index < CoreOutputs; index++) begin
        sample(core_names[index], core_control[CoreOutputs - 1 - index]);
      end
    end
  end

  always @(negedge ahb_hclk) begin
    if (fabric_edges >= ResetCycles) begin
      for (int index = 0; index < FabricOutputs; index++) begin
        sample(fabric_names[index], fabric_control[FabricOutputs - 1 - index]);
      end
    end
  end

  initial begin
    $timeformat(-9, 3, " ns", 0);
    wait (core_rst_n && ahb_hresetn);
    repeat (CyclesAfter) @(posedge core_clk);
    #1;
    if (samples == 0) begin
      $error("FAIL reset_x_sim: no output was sampled");
    end else if (unknown.size() > 0) begin
      foreach (unknown[index]) begin
        $display("%s first unknown at %t", unknown[index], first_unknown[unknown[index]]);
      end
      $error("FAIL reset_x_sim: %0d of %0d control outputs unknown after reset (%0d of %0d samples)",
             unknown.size(), CoreOutputs + FabricOutputs, unknown_samples, samples);
    end else begin
      $display("PASS reset_x_sim: %0d control outputs known in all %0d samples, from the fourth cycle of each reset to %0d core cycles after both ended",
               CoreOutputs + FabricOutputs, samples, CyclesAfter);
    end
    $finish;
  end

endmodule
