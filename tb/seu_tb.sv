// Self-checking top-level testbench of the SEU
`timescale 1ns/1ps

// Top module under test, given by the bench's defines with the lane count
`ifndef SEU_TOP
`define SEU_TOP seu
`endif

module seu_tb;

  import seu_model_pkg::*;
  import seu_tb_pkg::*;
  import seu_tb_lsu_pkg::*;
  import seu_tb_issue_pkg::*;
  import seu_tb_ahb_pkg::*;
  import seu_tb_env_pkg::*;

  // Clocks
  real  period_ns = 0.851;
  logic core_clk = 1'b0;
  logic ahb_hclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) core_clk = ~core_clk;
    end
  end

  // The fabric clock starts at an odd phase so that its edges wander across core_clk
  initial begin
    #0.937;
    forever begin
      #1.25 ahb_hclk = ~ahb_hclk;
    end
  end

  // Ports
  logic         core_rst_n;
  logic         ahb_hresetn;
  logic         iss_valid;
  logic         iss_ready;
  logic [1:0]   iss_op;
  logic [1:0]   iss_ctx;
  logic         iss_tload;
  logic [7:0]   iss_tag;
  logic [63:0]  iss_op1_addr;
  logic [63:0]  iss_op1_len;
  logic [63:0]  iss_op2_addr;
  logic [63:0]  iss_op2_len;
  logic [7:0]   iss_char;
  logic [32:0]  iss_par;
  logic         ls_op1_valid;
  logic         ls_op1_ready;
  logic         ls_op1_last;
  line_t        ls_op1_data;
  lanes_t       ls_op1_par;
  logic         ls_op2_valid;
  logic         ls_op2_ready;
  logic         ls_op2_last;
  line_t        ls_op2_data;
  lanes_t       ls_op2_par;
  logic         ls_op_stop;
  logic [7:0]   ls_op_stop_tag;
  logic         ls_st_valid;
  logic         ls_st_ready;
  logic         ls_st_last;
  line_t        ls_st_data;
  lanes_t       ls_st_par;
  lanes_t       ls_st_be;
  logic         res_valid;
  logic [7:0]   res_tag;
  logic [1:0]   res_cc;
  logic         res_mchk;
  logic [63:0]  res_op1_addr;
  logic [63:0]  res_op1_len;
  logic [63:0]  res_op2_addr;
  logic [63:0]  res_op2_len;
  logic [7:0]   res_fbyte;
  logic [32:0]  res_par;
  logic         bist_mode;
  logic         bist_start;
  logic         bist_done;
  logic         bist_fail;
  logic         scan_en;
  logic         test_mode;
  logic [31:0]  scan_in;
  logic [31:0]  scan_out;
  logic [299:0] l2r_in;
  logic [299:0] l2r_out;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;

  // The register port is the only slave, so the bus ready is its own
  assign ahb_hready = ahb_hreadyout;

  `SEU_TOP dut (.*);

  seu_tb_env env;
  bit        bench_up = 1'b0;
  longint    watchdog_cycles = 400000;

  // Core reset as the unit saw it at the last edge
  logic   reset_prev = 1'b1;
  bit     in_reset = 1'b0;
  longint reset_edges = 0;

  // Pass-through history, one entry per edge
  logic [299:0] l2r_drive;
  logic [299:0] l2r_seen [0:1];
  int           l2r_edges = 0;

  logic   bist_done_prev = 1'b0;
  logic   bist_start_prev = 1'b0;

  initial begin
    core_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    iss_valid = 1'b0;
    {iss_op, iss_ctx, iss_tload, iss_tag, iss_op1_addr, iss_op1_len, iss_op2_addr, iss_op2_len, iss_char} = '0;
    iss_par = '0;
    {ls_op1_valid, ls_op1_last, ls_op1_data, ls_op1_par} = '0;
    {ls_op2_valid, ls_op2_last, ls_op2_data, ls_op2_par} = '0;
    ls_st_ready = 1'b0;
    bist_mode = 1'b0;
    bist_start = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    l2r_in = '0;
    {ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hwdata} = '0;
  end

  // ---------------------------------------------------------------------------------------------
  // Core clock step

  function automatic void flush_core();
    foreach (plan[i]) begin
      seu_tb_op o;
      o = plan[i];
      if (o.finished()) begin
        continue;
      end
      if (o.issued && o.loads_table()) begin
        model.forget_context(o.iss.ctx);
      end
      o.abandoned = 1'b1;
    end
    plan.delete();
    streams.flush();
    store.flush();
    issuer.flush();
  endfunction

  function automatic void check_zero_when_idle();
    if (res_valid === 1'b0 && {res_tag, res_cc, res_mchk, res_op1_addr, res_op1_len, res_op2_addr, res_op2_len,
                               res_fbyte, res_par} !== '0) begin
      fail("res_* not 0 while res_valid is low");
    end
    if (ls_st_valid === 1'b0 && {ls_st_last, ls_st_data, ls_st_par, ls_st_be} !== '0) begin
      fail("ls_st_* not 0 while ls_st_valid is low");
    end
    if (ls_op_stop === 1'b0 && ls_op_stop_tag !== '0) begin
      fail("ls_op_stop_tag not 0 while ls_op_stop is low");
    end
    if (bist_done === 1'b0 && bist_fail !== 1'b0) begin
      fail("bist_fail not 0 while bist_done is low");
    end
  endfunction

  function automatic void core_step();
    logic        r1;
    logic        r2;
    logic        ir;
    seu_result_t got;

    // Pass-through, in every mode and through both resets
    if (l2r_edges >= 2 && l2r_out !== l2r_seen[1]) begin
      fail("l2r_out is not l2r_in of two edges before");
    end
    l2r_seen[1] = l2r_seen[0];
    l2r_seen[0] = l2r_in;
    l2r_edges++;

    in_reset = (reset_prev === 1'b0);
    if (in_reset) begin
      if (reset_edges == 0) begin
        flush_core();
      end
      reset_edges++;
      checks_on = 1'b1;
      if ({iss_ready, ls_op1_ready, ls_op2_ready} !== 3'b000) begin
        fail("a ready output is not 0 during core reset");
      end
      if ({res_valid, ls_st_valid, ls_op_stop, bist_done} !== 4'b0000) begin
        fail("a valid output is not 0 during core reset");
      end
    end else if (reset_edges > 0) begin
      reset_edges = 0;
    end

    if (checks_on && !in_reset) begin
      if ($isunknown({iss_ready, ls_op1_ready, ls_op2_ready, res_valid, ls_st_valid, ls_op_stop, bist_done})) begin
        fail("a ready or valid output is unknown");
      end
      check_zero_when_idle();
      if (bist_mode === 1'b1 && {iss_ready, ls_op1_ready, ls_op2_ready, res_valid, ls_st_valid} !== '0) begin
        fail("a functional port is active in BIST mode");
      end
    end

    // Transfers happen only where the unit is out of reset
    r1 = in_reset ? 1'b0 : ls_op1_ready;
    r2 = in_reset ? 1'b0 : ls_op2_ready;
    ir = in_reset ? 1'b0 : iss_ready;

    if (checks_on) begin
      streams.step(r1, r2, in_reset ? 1'b0 : ls_op_stop, ls_op_stop_tag);
      if (!in_reset && res_valid === 1'b1) begin
        got.tag = res_tag;
        got.cc = res_cc;
        got.mchk = res_mchk;
        got.op1_addr = res_op1_addr;
        got.op1_len = res_op1_len;
        got.op2_addr = res_op2_addr;
        got.op2_len = res_op2_len;
        got.fbyte = res_fbyte;
        got.par = res_par;
        board.result(got);
      end
      issuer.check_ready(ir);
      store.step(in_reset ? 1'b0 : ls_st_valid, ls_st_last, ls_st_data, ls_st_par, ls_st_be);
      issuer.step(ir);
      board.check_stops();
      while (plan.size() > 0 && (plan[0].abandoned ||
             (plan[0].finished() && cycle > plan[0].result_cycle + 8 &&
              (plan[0].beats(0) == 0 || plan[0].ended[0]) && (plan[0].beats(1) == 0 || plan[0].ended[1])))) begin
        void'(plan.pop_front());
      end
    end

    // Edges at which the unit sampled a reset release or a BIST start
    if (core_rst_n === 1'b1 && reset_prev === 1'b0) begin
      release_edge = cycle;
    end
    if (bist_start === 1'b1 && bist_start_prev !== 1'b1) begin
      bist_start_edge = cycle;
    end
    bist_start_prev = bist_start;

    // BIST
    pin_bist_done = bist_done;
    pin_bist_fail = bist_fail;
    if (!in_reset && bist_done === 1'b1 && bist_done_prev !== 1'b1) begin
      bist_done_edge = cycle;
    end
    bist_done_prev = bist_done;

    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: %s still running after %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end
    if (errors >= error_limit) begin
      finish_run();
    end
  endfunction

  always @(posedge core_clk) begin
    if (bench_up) begin
      cycle = cycle + 1;
      core_step();
      reset_prev <= core_rst_n;
      l2r_drive = l2r_next();
      core_count = cycle;
    end
  end

  // Inputs change at the falling edge, away from every rising edge of the
  // clock tree, so that no flop behind a clock gate or buffer races them.
  always @(negedge core_clk) begin
    if (bench_up) begin
      core_rst_n = req_core_rst_n;
      bist_mode = req_bist_mode;
      bist_start = req_bist_start;
      ls_op1_valid = streams.drive[0].valid;
      ls_op1_last = streams.drive[0].last;
      ls_op1_data = streams.drive[0].data;
      ls_op1_par = streams.drive[0].par;
      ls_op2_valid = streams.drive[1].valid;
      ls_op2_last = streams.drive[1].last;
      ls_op2_data = streams.drive[1].data;
      ls_op2_par = streams.drive[1].par;
      ls_st_ready = store.ready;
      iss_valid = issuer.drive.valid;
      iss_op = issuer.drive.iss.op;
      iss_ctx = issuer.drive.iss.ctx;
      iss_tload = issuer.drive.iss.tload;
      iss_tag = issuer.drive.iss.tag;
      iss_op1_addr = issuer.drive.iss.op1_addr;
      iss_op1_len = issuer.drive.iss.op1_len;
      iss_op2_addr = issuer.drive.iss.op2_addr;
      iss_op2_len = issuer.drive.iss.op2_len;
      iss_char = issuer.drive.iss.char_byte;
      iss_par = issuer.drive.par;
      l2r_in = l2r_drive;
    end
  end

  function automatic logic [299:0] l2r_next();
    logic [319:0] r;
    r = {step_rng.next64(), step_rng.next64(), step_rng.next64(), step_rng.next64(), step_rng.next64()};
    return r[299:0];
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Fabric clock step

  logic ahb_reset_prev = 1'b1;
  bit   ahb_checks_on = 1'b0;

  always @(posedge ahb_hclk) begin
    if (bench_up) begin
      if (ahb_reset_prev === 1'b0 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
        fail("ahb_hreadyout not 1 or ahb_hresp not 0 during the AHB reset");
      end
      if (ahb_reset_prev === 1'b0) begin
        ahb_checks_on = 1'b1;
      end
      if (ahb_reset_prev === 1'b1 && ahb_checks_on && $isunknown({ahb_hreadyout, ahb_hresp})) begin
        fail("ahb_hreadyout or ahb_hresp unknown");
      end
      ahb.step(ahb_reset_prev, ahb_hresetn, ahb_hreadyout, ahb_hresp, ahb_hrdata);
      ahb_reset_prev <= ahb_hresetn;
      hclk_count = hclk_count + 1;
    end
  end

  always @(negedge ahb_hclk) begin
    if (bench_up) begin
      ahb_hresetn = req_ahb_hresetn;
      ahb_hsel = ahb.drive.sel;
      ahb_haddr = ahb.drive.addr;
      ahb_htrans = ahb.drive.trans;
      ahb_hwrite = ahb.drive.write;
      ahb_hsize = ahb.drive.size;
      ahb_hwdata = ahb.drive.wdata;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Run

  initial begin
    int unsigned seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    seed_random(seed);
    trace = $test$plusargs("trace");
    req_core_rst_n = 1'b0;
    req_ahb_hresetn = 1'b0;
    req_bist_mode = 1'b0;
    req_bist_start = 1'b0;
    model = new();
    streams = new();
    store = new();
    issuer = new();
    board = new();
    ahb = new();
    env = new();
    streams.flush();
    store.flush();
    issuer.flush();
    ahb.flush();
    if (LANES != 16 && LANES != 32) begin
      fail($sformatf("the bench is set for %0d lanes, and the design takes 16 or 32", LANES));
      finish_run();
    end
    bench_up = 1'b1;
    $display("test %s, seed %0d, %0d lanes, core_clk %0.3f ns", test_name, seed, LANES, period_ns);
    env.run(test_name);
  end

endmodule
