// Idle activity of the routed netlist, dumped for the power analysis

`timescale 1ns/1ps

`ifndef SEU_TOP
`define SEU_TOP seu
`endif
`ifndef SEU_LANES
`define SEU_LANES 32
`endif

module seu_idle_tb;

  localparam int Lanes = `SEU_LANES;

  // The core clock is high for 426 ps and low for 425 ps, because 851 ps does not halve at this precision.
  localparam realtime CoreHigh = 0.426ns;
  localparam realtime CoreLow = 0.425ns;
  localparam realtime FabricPeriod = 2.5ns;
  localparam int ResetCycles = 16;
  localparam int SettleCycles = 64;
  localparam int IdleCycles = 2000;

  logic core_clk = 1'b0;
  logic ahb_hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ahb_hresetn = 1'b0;

  always begin
    #CoreLow core_clk = 1'b1;
    #CoreHigh core_clk = 1'b0;
  end

  initial begin
    #0.937ns;
    forever #(FabricPeriod / 2) ahb_hclk = ~ahb_hclk;
  end

  // Outputs watched through the window
  wire       iss_ready;
  wire       ls_op1_ready;
  wire       ls_op2_ready;
  wire       ls_op_stop;
  wire       res_valid;
  wire       res_mchk;
  wire       ls_st_valid;
  wire       bist_done;
  wire       ahb_hreadyout;
  wire [299:0] l2r_out;

  localparam logic [299:0] PassThrough = {10{30'h2d3c_96a5}};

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
    .iss_par        (33'd0),
    .ls_op1_valid   (1'b0),
    .ls_op1_ready   (ls_op1_ready),
    .ls_op1_last    (1'b0),
    .ls_op1_data    ({8 * Lanes{1'b0}}),
    .ls_op1_par     ({Lanes{1'b0}}),
    .ls_op2_valid   (1'b0),
    .ls_op2_ready   (ls_op2_ready),
    .ls_op2_last    (1'b0),
    .ls_op2_data    ({8 * Lanes{1'b0}}),
    .ls_op2_par     ({Lanes{1'b0}}),
    .ls_op_stop     (ls_op_stop),
    .ls_op_stop_tag (),
    .ls_st_valid    (ls_st_valid),
    .ls_st_ready    (1'b1),
    .ls_st_last     (),
    .ls_st_data     (),
    .ls_st_be       (),
    .ls_st_par      (),
    .res_valid      (res_valid),
    .res_tag        (),
    .res_cc         (),
    .res_fbyte      (),
    .res_op1_addr   (),
    .res_op1_len    (),
    .res_op2_addr   (),
    .res_op2_len    (),
    .res_par        (),
    .res_mchk       (res_mchk),
    .ahb_hsel       (1'b0),
    .ahb_haddr      (12'd0),
    .ahb_htrans     (2'd0),
    .ahb_hwrite     (1'b0),
    .ahb_hsize      (3'd2),
    .ahb_hwdata     (32'd0),
    .ahb_hready     (1'b1),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (),
    .ahb_hresp      (),
    .bist_mode      (1'b0),
    .bist_start     (1'b0),
    .bist_done      (bist_done),
    .bist_fail      (),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (32'd0),
    .scan_out       (),
    .l2r_in         (PassThrough),
    .l2r_out        (l2r_out)
  );

  // The dump holds the window alone. It opens halfway through a low phase, and the marker's change at the
  // end gives the dump its last time stamp, so the window is exactly IdleCycles long.
  logic window_end = 1'b0;
  realtime window_start;
  int unexpected;
  logic [8:0] held;
  logic [8:0] watched;

  initial begin
    string path;
    if (!$value$plusargs("vcd=%s", path)) begin
      $fatal(1, "FAIL idle_sim: no +vcd=FILE");
    end

    // Both resets while both clocks run
    repeat (ResetCycles) @(posedge ahb_hclk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge ahb_hclk);
    ahb_hresetn = 1'b1;
    repeat (SettleCycles) @(posedge core_clk);

    @(negedge core_clk);
    #(CoreLow / 2);
    window_start = $realtime;
    $dumpfile(path);
    $dumpvars(0, dut);
    $dumpvars(0, window_end);

    // Idle means ready for an issue, no result, store or stream stop, and every watched output steady
    unexpected = 0;
    held = {iss_ready, ls_op1_ready, ls_op2_ready, res_valid, res_mchk, ls_st_valid, ls_op_stop, bist_done,
            ahb_hreadyout};
    repeat (IdleCycles) begin
      @(negedge core_clk);
      watched = {iss_ready, ls_op1_ready, ls_op2_ready, res_valid, res_mchk, ls_st_valid, ls_op_stop, bist_done,
                 ahb_hreadyout};
      if ($isunknown(watched) || watched !== held || iss_ready !== 1'b1 || res_valid !== 1'b0
          || ls_st_valid !== 1'b0 || ls_op_stop !== 1'b0 || ahb_hreadyout !== 1'b1 || l2r_out !== PassThrough) begin
        if (unexpected == 0) begin
          $display("at %0t: watched outputs %b (at the start %b), l2r_out %s", $time, watched, held,
                   l2r_out === PassThrough ? "held" : "not l2r_in");
        end
        unexpected++;
      end
    end
    #(CoreLow / 2);
    window_end = 1'b1;
    #0;
    $dumpflush;

    if (unexpected > 0) begin
      $error("FAIL idle_sim: the unit was not idle at %0d of %0d cycles", unexpected, IdleCycles);
    end else begin
      $display("PASS idle_sim: %0d idle core_clk cycles from %.3f ns to %.3f ns, outputs idle and l2r_out held",
               IdleCycles, window_start, $realtime);
    end
    $finish;
  end

endmodule
