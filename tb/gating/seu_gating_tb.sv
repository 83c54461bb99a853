// Clock gating testbench of the SEU: the unit against the model, in lockstep with a copy whose gates stay open
`timescale 1ns/1ps

// Top under test and the path from it to the seu inside, from the bench's defines
`ifndef SEU_TOP
`define SEU_TOP seu
`endif
`ifdef SEU_CORE
`define SEU_IN(top) top.`SEU_CORE
`else
`define SEU_IN(top) top
`endif

module seu_gating_tb;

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

  // Outputs of the open copy
  logic         open_iss_ready;
  logic         open_ls_op1_ready;
  logic         open_ls_op2_ready;
  logic         open_ls_op_stop;
  logic [7:0]   open_ls_op_stop_tag;
  logic         open_res_valid;
  logic [7:0]   open_res_tag;
  logic [1:0]   open_res_cc;
  logic         open_res_mchk;
  logic [63:0]  open_res_op1_addr;
  logic [63:0]  open_res_op1_len;
  logic [63:0]  open_res_op2_addr;
  logic [63:0]  open_res_op2_len;
  logic [7:0]   open_res_fbyte;
  logic [32:0]  open_res_par;
  logic         open_ls_st_valid;
  logic         open_ls_st_last;
  line_t        open_ls_st_data;
  lanes_t       open_ls_st_par;
  lanes_t       open_ls_st_be;
  logic         open_bist_done;
  logic         open_bist_fail;
  logic [31:0]  open_scan_out;
  logic [299:0] open_l2r_out;
  logic         open_ahb_hreadyout;
  logic [31:0]  open_ahb_hrdata;
  logic         open_ahb_hresp;

  // The register port is the only slave, so the bus ready is the unit's own, for both copies
  assign ahb_hready = ahb_hreadyout;

  `SEU_TOP dut (.*);

  // scan_en reaches only the test enable of the clock gates, so this copy runs with every gate open
  `SEU_TOP open_ref (
    .*,
    .scan_en(1'b1),
    .iss_ready(open_iss_ready),
    .ls_op1_ready(open_ls_op1_ready),
    .ls_op2_ready(open_ls_op2_ready),
    .ls_op_stop(open_ls_op_stop),
    .ls_op_stop_tag(open_ls_op_stop_tag),
    .res_valid(open_res_valid),
    .res_tag(open_res_tag),
    .res_cc(open_res_cc),
    .res_mchk(open_res_mchk),
    .res_op1_addr(open_res_op1_addr),
    .res_op1_len(open_res_op1_len),
    .res_op2_addr(open_res_op2_addr),
    .res_op2_len(open_res_op2_len),
    .res_fbyte(open_res_fbyte),
    .res_par(open_res_par),
    .ls_st_valid(open_ls_st_valid),
    .ls_st_last(open_ls_st_last),
    .ls_st_data(open_ls_st_data),
    .ls_st_par(open_ls_st_par),
    .ls_st_be(open_ls_st_be),
    .bist_done(open_bist_done),
    .bist_fail(open_bist_fail),
    .scan_out(open_scan_out),
    .l2r_out(open_l2r_out),
    .ahb_hreadyout(open_ahb_hreadyout),
    .ahb_hrdata(open_ahb_hrdata),
    .ahb_hresp(open_ahb_hresp)
  );

  seu_tb_env env;
  bit        bench_up = 1'b0;
  longint    watchdog_cycles = 200000 * 32 / LANES;

  // Core reset as the unit saw it at the last edge
  logic   reset_prev = 1'b1;
  bit     in_reset = 1'b0;
  longint reset_edges = 0;

  // Requests not yet issued stay on the port through a core reset
  bit     keep_pending = 1'b0;
  longint valid_in_reset = 0;

  // Last edge with a valid on any port, for the idle tests
  longint last_busy = 0;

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
  // Lockstep

  // Both copies start from an unknown state, so each domain is compared from the edge after its first reset
  // edge. The pass-through has no reset and is compared once two edges have flushed it.
  bit     core_compare = 1'b0;
  bit     ahb_compare = 1'b0;
  longint l2r_compare_from = -1;
  longint compare_from = -1;
  longint core_edges_compared = 0;
  longint hclk_edges_compared = 0;

  function automatic void lockstep_port(string port, logic [299:0] seen, logic [299:0] open, string clock,
                                        longint edge_index);
    if (seen !== open) begin
      fail($sformatf("lockstep: %s differs at %s edge %0d: dut %0h, open_ref %0h", port, clock, edge_index, seen,
                     open));
      finish_run();
    end
  endfunction

  function automatic void compare_ahb(string clock, longint edge_index);
    lockstep_port("ahb_hreadyout", ahb_hreadyout, open_ahb_hreadyout, clock, edge_index);
    lockstep_port("ahb_hrdata", ahb_hrdata, open_ahb_hrdata, clock, edge_index);
    lockstep_port("ahb_hresp", ahb_hresp, open_ahb_hresp, clock, edge_index);
  endfunction

  function automatic void compare_core();
    lockstep_port("iss_ready", iss_ready, open_iss_ready, "core_clk", cycle);
    lockstep_port("ls_op1_ready", ls_op1_ready, open_ls_op1_ready, "core_clk", cycle);
    lockstep_port("ls_op2_ready", ls_op2_ready, open_ls_op2_ready, "core_clk", cycle);
    lockstep_port("ls_op_stop", ls_op_stop, open_ls_op_stop, "core_clk", cycle);
    lockstep_port("ls_op_stop_tag", ls_op_stop_tag, open_ls_op_stop_tag, "core_clk", cycle);
    lockstep_port("res_valid", res_valid, open_res_valid, "core_clk", cycle);
    lockstep_port("res_tag", res_tag, open_res_tag, "core_clk", cycle);
    lockstep_port("res_cc", res_cc, open_res_cc, "core_clk", cycle);
    lockstep_port("res_mchk", res_mchk, open_res_mchk, "core_clk", cycle);
    lockstep_port("res_op1_addr", res_op1_addr, open_res_op1_addr, "core_clk", cycle);
    lockstep_port("res_op1_len", res_op1_len, open_res_op1_len, "core_clk", cycle);
    lockstep_port("res_op2_addr", res_op2_addr, open_res_op2_addr, "core_clk", cycle);
    lockstep_port("res_op2_len", res_op2_len, open_res_op2_len, "core_clk", cycle);
    lockstep_port("res_fbyte", res_fbyte, open_res_fbyte, "core_clk", cycle);
    lockstep_port("res_par", res_par, open_res_par, "core_clk", cycle);
    lockstep_port("ls_st_valid", ls_st_valid, open_ls_st_valid, "core_clk", cycle);
    lockstep_port("ls_st_last", ls_st_last, open_ls_st_last, "core_clk", cycle);
    lockstep_port("ls_st_data", ls_st_data, open_ls_st_data, "core_clk", cycle);
    lockstep_port("ls_st_par", ls_st_par, open_ls_st_par, "core_clk", cycle);
    lockstep_port("ls_st_be", ls_st_be, open_ls_st_be, "core_clk", cycle);
    lockstep_port("bist_done", bist_done, open_bist_done, "core_clk", cycle);
    lockstep_port("bist_fail", bist_fail, open_bist_fail, "core_clk", cycle);
    lockstep_port("scan_out", scan_out, open_scan_out, "core_clk", cycle);
    if (cycle >= l2r_compare_from) begin
      lockstep_port("l2r_out", l2r_out, open_l2r_out, "core_clk", cycle);
    end
    if (ahb_compare) begin
      compare_ahb("core_clk", cycle);
    end
    core_edges_compared++;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Core clock step

  function automatic bit kept_through_reset(seu_tb_op o);
    return keep_pending && !o.issued && o.beat_cycle[0].size() == 0 && o.beat_cycle[1].size() == 0;
  endfunction

  function automatic void flush_core();
    seu_tb_op kept[$];
    bit keep_issue;
    foreach (plan[i]) begin
      seu_tb_op o;
      o = plan[i];
      if (o.finished()) begin
        continue;
      end
      if (kept_through_reset(o)) begin
        kept.push_back(o);
        continue;
      end
      if (o.issued && o.loads_table()) begin
        model.forget_context(o.iss.ctx);
      end
      o.abandoned = 1'b1;
    end
    keep_issue = issuer.drive.valid && issuer.cur != null && kept_through_reset(issuer.cur);
    plan = kept;
    streams.flush();
    store.flush();
    if (!keep_issue) begin
      issuer.flush();
    end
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
    bit          resetting;
    seu_result_t got;

    if (core_compare) begin
      compare_core();
    end

    // Pass-through, in every mode and through both resets
    if (l2r_edges >= 2 && l2r_out !== l2r_seen[1]) begin
      fail("l2r_out is not l2r_in of two edges before");
    end
    l2r_seen[1] = l2r_seen[0];
    l2r_seen[0] = l2r_in;
    l2r_edges++;

    // An edge that samples core_rst_n low resets the unit, so a request or beat offered there is not taken
    // and stays on its port
    resetting = (core_rst_n === 1'b0);
    in_reset = (reset_prev === 1'b0);
    if (in_reset) begin
      if (reset_edges == 0) begin
        flush_core();
      end
      reset_edges++;
      checks_on = 1'b1;
      if (iss_ready !== 1'b0 && iss_valid === 1'b1) begin
        fail($sformatf("iss_ready is %b after an edge that sampled core_rst_n low, with a request on the port",
                       iss_ready));
      end else if (iss_ready !== 1'b0) begin
        fail($sformatf("iss_ready is %b after an edge that sampled core_rst_n low", iss_ready));
      end
      if ({ls_op1_ready, ls_op2_ready} !== 2'b00) begin
        fail("an operand ready output is not 0 during core reset");
      end
      if ({res_valid, ls_st_valid, ls_op_stop, bist_done} !== 4'b0000) begin
        fail("a valid output is not 0 during core reset");
      end
    end else if (reset_edges > 0) begin
      reset_edges = 0;
    end
    if ((in_reset || resetting) && iss_valid === 1'b1) begin
      valid_in_reset++;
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

    r1 = (in_reset || resetting) ? 1'b0 : ls_op1_ready;
    r2 = (in_reset || resetting) ? 1'b0 : ls_op2_ready;
    ir = (in_reset || resetting) ? 1'b0 : iss_ready;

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

    if (iss_valid === 1'b1 || ls_op1_valid === 1'b1 || ls_op2_valid === 1'b1 || res_valid === 1'b1 ||
        ls_st_valid === 1'b1 || ls_op_stop === 1'b1) begin
      last_busy = cycle;
    end

    // Edges at which the unit sampled a reset release or a BIST start
    if (core_rst_n === 1'b1 && reset_prev === 1'b0) begin
      release_edge = cycle;
    end
    if (bist_start === 1'b1 && bist_start_prev !== 1'b1) begin
      bist_start_edge = cycle;
    end
    bist_start_prev = bist_start;

    pin_bist_done = bist_done;
    pin_bist_fail = bist_fail;
    if (!in_reset && bist_done === 1'b1 && bist_done_prev !== 1'b1) begin
      bist_done_edge = cycle;
    end
    bist_done_prev = bist_done;

    if (resetting && !core_compare) begin
      core_compare = 1'b1;
      compare_from = cycle + 1;
      l2r_compare_from = cycle + 3;
    end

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

  // Inputs change at the falling edge, away from every rising edge of the clock tree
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

  logic   ahb_reset_prev = 1'b1;
  bit     ahb_checks_on = 1'b0;
  longint core_low_hclk = -1000;
  longint ahb_low_hclk = -1000;

  always @(posedge ahb_hclk) begin
    if (bench_up) begin
      if (ahb_compare) begin
        compare_ahb("ahb_hclk", hclk_count + 1);
        hclk_edges_compared++;
      end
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
      if (core_rst_n !== 1'b1) begin
        core_low_hclk = hclk_count;
      end
      if (ahb_hresetn !== 1'b1) begin
        ahb_low_hclk = hclk_count;
        ahb_compare = 1'b1;
      end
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
  // Helpers

  task automatic finish_bench();
    env.wait_done();
    env.tick(40);
    if (open_ops() > 0) begin
      fail("operations left open at the end");
    end
    if (core_edges_compared == 0 || hclk_edges_compared == 0) begin
      fail($sformatf("lockstep compared %0d core_clk and %0d ahb_hclk edges", core_edges_compared,
                     hclk_edges_compared));
    end
    $display("lockstep: dut and open_ref equal at %0d core_clk edges from cycle %0d and %0d ahb_hclk edges",
             core_edges_compared, compare_from, hclk_edges_compared);
    if (worst_latency >= 0) begin
      $display("FIGURE result_latency_cycles %0d", worst_latency);
    end
    finish_run();
  endtask

  // Each operation of the list has returned exactly its own results
  task automatic check_once(seu_tb_op ops[$], string what);
    foreach (ops[i]) begin
      seu_tb_op o;
      int want;
      o = ops[i];
      want = o.store_mchk_due ? 2 : 1;
      if (!o.issued || o.abandoned) begin
        fail($sformatf("%s: %s was not issued", what, o.name()));
      end else if (!o.result_seen || o.results != want) begin
        fail($sformatf("%s: %s returned %0d results, want %0d", what, o.name(), o.results, want));
      end else if (o.is_tr() && !o.store_done) begin
        fail($sformatf("%s: %s never sent its ls_st_last beat", what, o.name()));
      end
    end
  endtask

  task automatic check_one(seu_tb_op o, string what);
    seu_tb_op ops[$];
    ops.push_back(o);
    check_once(ops, what);
  endtask

  // Tables loaded by TRT, so that the first TR of a test follows other operations
  task automatic load_tables_by_trt();
    logic [63:0] t;
    for (int c = 0; c < 3; c++) begin
      env.make_table(c, t, range(0, LANES - 1));
      submit(env.table_load_op(OP_TRT, 2'(c), t, range(0, LANES - 1), range(1, 40)));
    end
    env.wait_done();
  endtask

  // Contexts left unknown by a reset during their load are loaded again
  task automatic reload_tables();
    for (int c = 0; c < 3; c++) begin
      if (!model.context_loaded(2'(c))) begin
        env.load_table(2'(c), c, range(0, LANES - 1));
      end
    end
    env.wait_done();
  endtask

  // Nothing on any port for the given cycles, once every stream of the last operations has ended
  task automatic quiet(int cycles, string what);
    env.wait_done();
    for (int n = 0; n < 200 && plan.size() > 0; n++) begin
      env.tick(1);
    end
    env.tick(cycles);
    if (cycle - last_busy < cycles) begin
      fail($sformatf("%s: the ports were busy %0d cycles before the end of a %0d-cycle idle gap", what,
                     cycle - last_busy, cycles));
    end
  endtask

  task automatic core_reset(int cycles);
    env.reset_core(cycles);
    env.wait_core_reset_sync();
  endtask

  // A short operation of kind k
  function automatic seu_tb_op short_op(int k, longint len);
    case (k % 4)
      0: return env.srst_op(range(0, LANES - 1), len, chance(50) ? longint'(range(0, int'(len))) : -1);
      1: return env.tr_op(2'(range(0, 2)), range(0, LANES - 1), len);
      2: return env.trt_op(2'(range(1, 2)), range(0, LANES - 1), len, chance(50) ? longint'(range(0, int'(len))) : -1);
      default: return env.cuse_op(range(0, LANES - 1), len, range(0, LANES - 1), len, range(1, 6), 30, -1, 0);
    endcase
  endfunction

  // ---------------------------------------------------------------------------------------------
  // A core reset while idle. The registers and BIST groups are closed then, and only the registered reset opens
  // them, so the error logs and the BIST status must read as after any reset, and the unit must work on.

  task automatic test_reset_idle();
    int edges;
    env.load_all_tables();
    for (int round = 0; round < 3; round++) begin
      // A BIST run first, in its own mode; mode changes reset the core with every gate open
      if (round == 1) begin
        env.set_mode(1'b1);
        env.run_bist(-1, 1'b0, edges);
        env.set_mode(1'b0);
        // The run leaves every table word at 0 with bad parity, so the tables are loaded again.
        model.bist_clear();
        for (int c = 0; c < 3; c++) begin
          env.load_table(2'(c), c, range(0, LANES - 1));
        end
        env.wait_done();
      end
      // One logged failure, then idle, so that the registers group is closed when the reset comes
      env.inject_once(CHK_OP2_PAR, 2, env.srst_op(range(0, LANES - 1), range(100, 300), -1));
      quiet(range(40, 200), "idle before the reset");
      core_reset(4 + round);
      env.reg_expect(REG_ERR_LOG, 32'h0, 32'hFFFF_FFFF, "ERR_LOG after a core reset while idle");
      env.reg_expect(REG_MCHK_LOG, 32'h0, 32'hFFFF_FFFF, "MCHK_LOG after a core reset while idle");
      env.reg_expect(REG_BIST_STATUS, 32'h0, 32'hFFFF_FFFF, "BIST_STATUS after a core reset while idle");
      env.reg_expect(REG_ERR_INJ, 32'h0, 32'hFFFF_FFFF, "ERR_INJ after a core reset while idle");
      for (int i = 0; i < 6; i++) begin
        submit(short_op(i, range(1, 200)));
      end
      env.wait_done();
    end
    finish_bench();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Operand 2 that ends exactly one byte into its second beat, with a parity failure on beat 0, so that the
  // replay restarts the intake from the open values, before its first commit

  task automatic test_intake_edge();
    env.load_all_tables();
    for (int off = 1; off < LANES; off += 2) begin
      env.inject_once(CHK_OP2_PAR, 0, env.cuse_op(range(0, LANES - 1), 200, off, LANES + 1 - off, range(1, 6), 0, -1, 0));
      env.inject_once(CHK_OP2_PAR, 0, env.srst_op(off, LANES + 1 - off, -1));
    end
    finish_bench();
  endtask

  // ---------------------------------------------------------------------------------------------
  // DR-21: a TR right behind an operation that uses the comparators

  task automatic translate_after(int kind);
    int gaps[4] = '{0, 0, 20, 40};
    int ready[4] = '{100, 100, 50, 30};
    load_tables_by_trt();
    for (int round = 0; round < 4; round++) begin
      gap1_percent = gaps[round];
      gap2_percent = gaps[round];
      store_ready_percent = ready[round];
      store_stall_max = (round == 3) ? 30 : 0;
      prefetch = (round != 1);
      for (int i = 0; i < 16; i++) begin
        longint len;
        len = (i % 4 == 0) ? range(1, 40) : range(41, 400);
        if (kind == OP_SRST) begin
          submit(env.srst_op(range(0, LANES - 1), range(1, 300), chance(60) ? longint'(range(0, 200)) : -1));
        end else begin
          submit(env.trt_op(2'(range(1, 3)), range(0, LANES - 1), range(1, 300), chance(60) ? longint'(range(0, 200)) : -1));
        end
        submit(env.tr_op(2'(i % 3), range(0, LANES - 1), len));
        if (i % 3 == 2) begin
          submit(env.tr_op(2'((i + 1) % 3), range(0, LANES - 1), range(1, 200)));
        end
      end
      env.wait_done(40000);
    end

    // Whole aligned lines
    dirty_pad = 1'b0;
    submit(env.trt_op(2'd1, 0, 2 * LANES, -1));
    for (int i = 0; i < 6; i++) begin
      if (kind == OP_SRST) begin
        submit(env.srst_op(0, LANES * range(1, 4), chance(50) ? longint'(range(0, LANES - 1)) : -1));
      end else begin
        submit(env.trt_op(2'(range(1, 3)), 0, LANES * range(1, 4), chance(50) ? longint'(range(0, LANES - 1)) : -1));
      end
      submit(env.tr_op(2'(i % 3), 0, LANES * range(1, 6)));
    end
    env.wait_done();
  endtask

  task automatic test_srst_tr();
    translate_after(OP_SRST);
    finish_bench();
  endtask

  task automatic test_trt_tr();
    translate_after(OP_TRT);
    finish_bench();
  endtask

  // ---------------------------------------------------------------------------------------------
  // DR-21: a parity error on the aligned operand 1 byte of a TR beat

  // Forced value of each copy's register, held in static variables for the force statements
  localparam int PARITY_LANE = 20 * LANES / 32;
  logic [8:0] site_dut;
  logic [8:0] site_open;
  int         err_reports = 0;

  always @(negedge core_clk) begin
    if (bench_up && `SEU_IN(dut).u_ctrl.err_valid === 1'b1) begin
      err_reports++;
    end
  end

  function automatic logic [8:0] site_value(int site, bit open);
    case (site)
      0: return open ? `SEU_IN(open_ref).g_lane[PARITY_LANE].u_lane.op1_byte : `SEU_IN(dut).g_lane[PARITY_LANE].u_lane.op1_byte;
      1: return open ? `SEU_IN(open_ref).g_lane[7].u_lane.op1_byte : `SEU_IN(dut).g_lane[7].u_lane.op1_byte;
      default: return open ? `SEU_IN(open_ref).g_lane[3].u_lane.op1_byte : `SEU_IN(dut).g_lane[3].u_lane.op1_byte;
    endcase
  endfunction

  task automatic site_force(int site);
    case (site)
      0: begin
        force `SEU_IN(dut).g_lane[PARITY_LANE].u_lane.op1_byte = site_dut;
        force `SEU_IN(open_ref).g_lane[PARITY_LANE].u_lane.op1_byte = site_open;
      end
      1: begin
        force `SEU_IN(dut).g_lane[7].u_lane.op1_byte = site_dut;
        force `SEU_IN(open_ref).g_lane[7].u_lane.op1_byte = site_open;
      end
      default: begin
        force `SEU_IN(dut).g_lane[3].u_lane.op1_byte = site_dut;
        force `SEU_IN(open_ref).g_lane[3].u_lane.op1_byte = site_open;
      end
    endcase
  endtask

  task automatic site_release(int site);
    case (site)
      0: begin
        release `SEU_IN(dut).g_lane[PARITY_LANE].u_lane.op1_byte;
        release `SEU_IN(open_ref).g_lane[PARITY_LANE].u_lane.op1_byte;
      end
      1: begin
        release `SEU_IN(dut).g_lane[7].u_lane.op1_byte;
        release `SEU_IN(open_ref).g_lane[7].u_lane.op1_byte;
      end
      default: begin
        release `SEU_IN(dut).g_lane[3].u_lane.op1_byte;
        release `SEU_IN(open_ref).g_lane[3].u_lane.op1_byte;
      end
    endcase
  endtask

  // Lane 20's parity bit on beat 2 (lane 10 at 16 lanes), lane 7's bit 5 on beat 0 (a wrong table address as
  // well) and lane 3's bit 0 on the last beat of the 200-byte operand
  task automatic parity_case(int site);
    int          lanes[3] = '{PARITY_LANE, 7, 3};
    int          bits[3] = '{8, 5, 0};
    int          beats[3] = '{2, 0, 199 / LANES};
    int          lane;
    int          beat;
    seu_tb_op    o;
    logic [7:0]  b;
    logic [8:0]  want;
    logic [8:0]  seen;
    longint      t;
    int          reports;
    int          errors_before;
    logic [31:0] err_log;
    logic [31:0] mchk_log;

    lane = lanes[site];
    beat = beats[site];
    errors_before = errors;
    env.reg_write(REG_ERR_LOG, 32'h0);
    env.reg_write(REG_MCHK_LOG, 32'h0);
    env.tick(4);
    reports = err_reports;

    // the TR follows a function byte search, and its lane byte differs from beat to beat
    submit(env.trt_op(2'd1, 0, LANES * range(2, 5), range(0, 60)));
    o = env.tr_op(2'(site), 0, 200);
    for (int j = 0; j <= 199 / LANES; j++) begin
      model.write_byte(o.iss.op1_addr + 64'(LANES * j + lane), 8'(8'h21 + 8'(29 * j)));
    end
    o.replays = 1;
    submit(o);

    // the aligned-byte register holds the beat from edge 1 to edge 2 after its transfer
    t = -1;
    for (int n = 0; n < 3000 && t < 0; n++) begin
      env.tick(1);
      if (o.beat_cycle[0].size() > beat) begin
        t = o.beat_cycle[0][beat];
      end
    end
    if (t < 0) begin
      fail($sformatf("parity case %0d: beat %0d of %s never arrived", site, beat, o.name()));
      return;
    end
    wait (core_count >= t + 1);
    @(negedge core_clk);
    b = model.read_byte(o.iss.op1_addr + 64'(LANES * beat + lane));
    want = {byte_parity(b), b};
    seen = site_value(site, 1'b0);
    if (seen !== want || site_value(site, 1'b1) !== want) begin
      fail($sformatf("parity case %0d: lane %0d aligned operand 1 byte is %h (open_ref %h), want beat %0d's %h",
                     site, lane, seen, site_value(site, 1'b1), beat, want));
    end
    site_dut = seen ^ (9'h1 << bits[site]);
    site_open = site_value(site, 1'b1) ^ (9'h1 << bits[site]);
    site_force(site);
    // a register keeps a released value until its next load, so it is released at the edge that samples it
    @(posedge core_clk);
    site_release(site);

    env.wait_done();
    reports = err_reports - reports;
    env.reg_read(REG_ERR_LOG, err_log);
    env.reg_read(REG_MCHK_LOG, mchk_log);
    if (err_log !== env.err_log_value(CHK_OP1_PAR, beat, 1) || reports != 1) begin
      fail($sformatf("parity case %0d: ERR_LOG %08h with %0d failure reports, want %08h and 1 (one failure, %s)",
                     site, err_log, reports, env.err_log_value(CHK_OP1_PAR, beat, 1), "one replay"));
    end
    if (mchk_log[31] !== 1'b0) begin
      fail($sformatf("parity case %0d: MCHK_LOG %08h after a single failure", site, mchk_log));
    end
    check_one(o, $sformatf("parity case %0d", site));
    $display("parity case %0d: lane %0d bit %0d of beat %0d at edge %0d: ERR_LOG %08h, %0d failure report, %s",
             site, lane, bits[site], beat, t + 2, err_log, reports,
             (errors == errors_before) ? $sformatf("replayed once, result and %0d store lines as the model's",
                                                    o.store_beats) : "FAILED");
  endtask

  task automatic test_tr_parity();
    load_tables_by_trt();
    prefetch = 1'b0;
    dirty_pad = 1'b0;
    store_ready_percent = 100;
    for (int site = 0; site < 3; site++) begin
      parity_case(site);
    end
    finish_bench();
  endtask

  // ---------------------------------------------------------------------------------------------
  // DR-22: the first TR after reset or idle

  task automatic first_translate(seu_tb_op o, string what);
    submit(o);
    env.wait_done(4000);
    check_one(o, what);
  endtask

  task automatic test_tr_first();
    logic [63:0] t;
    int offsets[8] = '{0, 13, LANES - 1, 0, LANES - 1, 7, 0, 17 % LANES};
    int lengths[8] = '{200, 333, 1, 0, LANES + 1, 1000, LANES, 15};

    // At power-up the tables are unknown, so the first operation is a TR that loads context 0
    env.make_table(0, t, 0);
    first_translate(env.table_load_op(OP_TR, 2'd0, t, 5, 300), "TR with a load, first after power-up");
    for (int c = 1; c < 3; c++) begin
      core_reset(4 + c);
      env.make_table(c, t, 7 * c);
      first_translate(env.table_load_op(OP_TR, 2'(c), t, range(0, LANES - 1), range(1, 300)),
                      $sformatf("TR loading context %0d, first after reset", c));
    end

    foreach (lengths[i]) begin
      core_reset(4 + i % 4);
      prefetch = (i % 2 == 0);
      store_ready_percent = (i == 5) ? 60 : 100;
      first_translate(env.tr_op(2'(i % 3), offsets[i], lengths[i]),
                      $sformatf("TR of %0d bytes at offset %0d, first after reset", lengths[i], offsets[i]));
    end
    finish_bench();
  endtask

  task automatic test_tr_idle();
    int gaps[8] = '{100, 100, 100, 100, 100, 200, 1, 37};
    // the first TR of the test is the one after the first idle gap
    load_tables_by_trt();
    foreach (gaps[i]) begin
      seu_tb_op o;
      case (i % 4)
        1: submit(env.tr_op(2'd0, range(0, LANES - 1), range(1, 300)));
        2: submit(env.srst_op(range(0, LANES - 1), range(1, 300), range(0, 300)));
        3: submit(env.trt_op(2'd1, range(0, LANES - 1), range(1, 300), range(0, 300)));
        default: ;
      endcase
      quiet(gaps[i], "TR after idle");
      prefetch = (i % 2 == 1);
      o = env.tr_op(2'(i % 3), range(0, LANES - 1), (i == 2) ? 0 : range(1, 500));
      first_translate(o, $sformatf("TR after %0d idle cycles", gaps[i]));
      $display("TR of %0d bytes after %0d idle cycles: issued at edge %0d, %0d store lines", o.iss.op1_len, gaps[i],
               o.issue_cycle, o.store_beats);
    end
    finish_bench();
  endtask

  // ---------------------------------------------------------------------------------------------
  // DR-23: the issue port in reset and back to back

  // The request is first offered at the first reset edge (lead 0) or one or two edges later, and waits
  // through the reset
  task automatic test_issue_reset();
    seu_tb_op o;
    longint   held;
    int       lead;
    int       hold;
    env.load_all_tables();
    prefetch = 1'b0;
    keep_pending = 1'b1;
    for (int v = 0; v < 12; v++) begin
      lead = v % 3;
      hold = 4 + v % 4;
      quiet(range(3, 30), "issue across reset");
      o = short_op(v, range(1, 120));
      held = valid_in_reset;
      case (lead)
        0: begin
          submit(o);
          env.tick(1);
          req_core_rst_n = 1'b0;
        end
        1: begin
          submit(o);
          req_core_rst_n = 1'b0;
        end
        default: begin
          req_core_rst_n = 1'b0;
          env.tick(1);
          submit(o);
        end
      endcase
      env.tick(hold);
      req_core_rst_n = 1'b1;
      env.wait_done(4000);
      held = valid_in_reset - held;
      check_one(o, $sformatf("request held through reset, case %0d", v));
      if (held < hold - lead) begin
        fail($sformatf("case %0d: iss_valid was high at %0d reset edges, want %0d", v, held, hold - lead));
      end
      if (o.issue_cycle <= release_edge || o.issue_cycle > release_edge + 2) begin
        fail($sformatf("case %0d: %s issued at edge %0d, release at %0d", v, o.name(), o.issue_cycle, release_edge));
      end
      $display("case %0d: iss_valid high at %0d reset edges, %s taken at edge %0d, %0d after the release", v, held,
               o.name(), o.issue_cycle, o.issue_cycle - release_edge);
    end
    keep_pending = 1'b0;
    finish_bench();
  endtask

  // Batches with iss_valid kept high from one request to the next, after a reset and after idle gaps
  task automatic test_issue_b2b();
    int idle[6] = '{0, 100, 0, 200, 1, 100};
    env.load_all_tables();
    issue_gap_max = 0;
    prefetch = 1'b1;
    keep_pending = 1'b1;
    foreach (idle[round]) begin
      seu_tb_op batch[$];
      longint first_issue;
      env.wait_done();
      if (idle[round] == 0) begin
        req_core_rst_n = 1'b0;
        env.tick(2);
      end else begin
        quiet(idle[round], "back-to-back issue after idle");
      end
      for (int i = 0; i < 12; i++) begin
        seu_tb_op o;
        case (i % 6)
          0: o = env.srst_op(range(0, LANES - 1), 0, -1);
          1: o = env.cuse_op(range(0, LANES - 1), range(1, 100), range(0, LANES - 1), range(1, 100), 0, 50, -1, 0);
          2: o = env.trt_op(2'd1, range(0, LANES - 1), 0, -1);
          3: o = env.tr_op(2'(range(0, 2)), range(0, LANES - 1), 0);
          default: o = short_op(i + round, range(1, 64));
        endcase
        batch.push_back(o);
        submit(o);
      end
      if (idle[round] == 0) begin
        env.tick(4);
        req_core_rst_n = 1'b1;
      end
      env.wait_done(8000);
      check_once(batch, $sformatf("round %0d", round));
      first_issue = batch[0].issue_cycle;
      if (idle[round] == 0 && (first_issue <= release_edge || first_issue > release_edge + 2)) begin
        fail($sformatf("round %0d: first request taken at edge %0d, release at %0d", round, first_issue,
                       release_edge));
      end
      $display("round %0d: %0d requests back to back after %0d idle cycles (0 for a reset), taken at edges %0d to %0d",
               round, batch.size(), idle[round], first_issue, batch[batch.size() - 1].issue_cycle);
    end
    keep_pending = 1'b0;
    finish_bench();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Random traffic in lockstep

  bit            traffic_stop = 1'b0;
  bit            traffic_pause = 1'b0;
  bit            traffic_busy = 1'b0;
  int            traffic_transfers = 0;
  int            traffic_errors = 0;
  seu_tb_random  traffic_rng;

  // Register reads and harmless writes on the AHB port while the core runs. ERROR is allowed only near a reset.
  task automatic ahb_traffic();
    logic [11:0] readable[10] = '{REG_ID, REG_BIST_CTRL, REG_BIST_STATUS, REG_FAIL_LANE, REG_FAIL_STAGE,
                                   REG_ERR_INJ, REG_ERR_LOG, REG_MCHK_LOG, REG_FAIL_REC, 12'h020};
    while (!traffic_stop) begin
      seu_tb_ahb_request r;
      longint start;
      logic [11:0] addr;
      logic write;
      if (traffic_pause) begin
        env.hclk_tick(1);
        continue;
      end
      traffic_busy = 1'b1;
      write = traffic_rng.chance(20);
      if (write) begin
        case (traffic_rng.range(0, 2))
          0: addr = REG_ID;
          1: addr = REG_BIST_STATUS;
          default: addr = 12'h800 + 12'(4 * traffic_rng.range(0, 255));
        endcase
      end else begin
        addr = readable[traffic_rng.range(0, 9)];
        if (addr == REG_FAIL_REC) begin
          addr = REG_FAIL_REC + 12'(4 * traffic_rng.range(0, MACROS - 1));
        end
      end
      start = hclk_count;
      r = ahb.request(write, addr, traffic_rng.next32(), 3'd2, 1'b1, 2'b10);
      while (!r.done) begin
        env.hclk_tick(1);
      end
      traffic_transfers++;
      if (!r.dropped && r.error) begin
        if (start - core_low_hclk <= 8 || start - ahb_low_hclk <= 16 || core_low_hclk >= start) begin
          traffic_errors++;
        end else begin
          fail($sformatf("AHB transfer (write %b) to 0x%03h got ERROR away from any reset", write, addr));
        end
      end else if (!r.dropped && !write && addr == REG_ID && r.rdata !== ID_VALUE) begin
        fail($sformatf("AHB read of ID gave %08h", r.rdata));
      end
      traffic_busy = 1'b0;
      env.hclk_tick(traffic_rng.range(0, 30));
    end
  endtask

  task automatic traffic_hold();
    traffic_pause = 1'b1;
    while (traffic_busy) begin
      env.hclk_tick(1);
    end
  endtask

  task automatic test_lockstep_random();
    int batches;
    int resets_busy;
    int resets_idle;
    int ahb_resets;
    int bist_runs;
    int injections;
    int edges;
    batches = 40;
    void'($value$plusargs("batches=%d", batches));
    resets_busy = 0;
    resets_idle = 0;
    ahb_resets = 0;
    bist_runs = 0;
    injections = 0;
    env.load_all_tables();
    fork
      ahb_traffic();
    join_none

    for (int batch = 0; batch < batches; batch++) begin
      int event_kind;
      int count;
      gap1_percent = range(0, 50);
      gap2_percent = range(0, 50);
      store_ready_percent = range(30, 100);
      store_stall_max = chance(30) ? range(10, 100) : 0;
      prefetch = chance(80);
      dirty_pad = chance(80);
      issue_gap_max = chance(20) ? range(5, 60) : range(0, 4);
      count = range(4, 12);
      for (int i = 0; i < count; i++) begin
        submit(env.random_op(chance(20) ? 900 : 250));
      end
      if (chance(25)) begin
        int c;
        c = range(1, 2);
        env.load_table(2'(c), c, range(0, LANES - 1));
      end

      // A reset in mid-operation, a reset while idle, an AHB reset and a BIST run come early in the run, the
      // rest at random
      case (batch)
        1: event_kind = 0;
        2: event_kind = 1;
        3: event_kind = 2;
        4: event_kind = 3;
        5: event_kind = 4;
        default: event_kind = chance(15) ? 0 : (chance(10) ? 1 : (chance(5) ? 2 : 5));
      endcase
      case (event_kind)
        0: begin
          if (batch == 1) begin
            submit(env.tr_op(2'd0, range(0, LANES - 1), 3000));
          end
          env.tick(range(5, 300));
          if (open_ops() > 0) begin
            resets_busy++;
          end else begin
            resets_idle++;
          end
          core_reset(range(4, 10));
          reload_tables();
        end
        1: begin
          quiet(range(1, 200), "reset while idle");
          core_reset(range(4, 10));
          resets_idle++;
        end
        2: begin
          env.tick(range(10, 100));
          env.reset_ahb(range(4, 8));
          env.hclk_tick(16);
          ahb_resets++;
          env.wait_done(60000);
        end
        3: begin
          // a reset in the middle of a table load leaves the context to be loaded again
          logic [63:0] t;
          env.wait_done(60000);
          env.make_table(2, t, range(0, LANES - 1));
          submit(env.table_load_op(OP_TRT, 2'd2, t, range(0, LANES - 1), range(1, 100)));
          env.tick(range(100, 400));
          if (open_ops() > 0) begin
            resets_busy++;
          end else begin
            resets_idle++;
          end
          core_reset(range(4, 10));
          reload_tables();
        end
        4: begin
          env.wait_done(60000);
          traffic_hold();
          env.reg_write(REG_BIST_CTRL, 32'h0);
          env.set_mode(1'b1);
          env.run_bist(-1, 1'b0, edges);
          env.set_mode(1'b0);
          model.bist_clear();
          traffic_pause = 1'b0;
          bist_runs++;
          for (int c = 0; c < 3; c++) begin
            env.load_table(2'(c), c, range(0, LANES - 1));
          end
        end
        default: env.wait_done(60000);
      endcase
      env.wait_done(60000);

      // a one-shot injection on a beat that the operation reaches
      if (chance(30)) begin
        int check;
        seu_tb_op o;
        check = range(0, 6);
        case (check)
          CHK_OP1_PAR, CHK_TABLE_PAR, CHK_FUNC: o = env.trt_op(2'd1, range(0, LANES - 1), range(100, 300), -1);
          CHK_EQUAL: o = env.cuse_op(range(0, LANES - 1), 200, range(0, LANES - 1), 200, 40, 20, -1, 0);
          default: o = env.srst_op(range(0, LANES - 1), range(100, 300), -1);
        endcase
        env.inject_once(check, range(0, 2), o);
        injections++;
      end

      env.tick(range(1, 200));
    end

    traffic_stop = 1'b1;
    env.hclk_tick(80);
    $display("lockstep_random: %0d batches, %0d resets in operation, %0d while idle, %0d AHB resets, %0d BIST runs",
             batches, resets_busy, resets_idle, ahb_resets, bist_runs);
    $display("lockstep_random: %0d injections, %0d AHB transfers beside the operations (%0d ERROR near a reset)",
             injections, traffic_transfers, traffic_errors);
    if (resets_busy == 0 || resets_idle == 0 || ahb_resets == 0 || bist_runs == 0 || traffic_transfers == 0) begin
      fail("lockstep_random missed one of its events");
    end
    finish_bench();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Run

  initial begin
    int unsigned seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "lockstep_random";
    end
    seed_random(seed);
    traffic_rng = new(seed, 4);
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
    bench_up = 1'b1;
    $display("test %s, seed %0d, %0d lanes, core_clk %0.3f ns", test_name, seed, LANES, period_ns);
    env.start_up();
    case (test_name)
      "srst_tr":         test_srst_tr();
      "trt_tr":          test_trt_tr();
      "tr_parity":       test_tr_parity();
      "tr_first":        test_tr_first();
      "tr_idle":         test_tr_idle();
      "issue_reset":     test_issue_reset();
      "issue_b2b":       test_issue_b2b();
      "lockstep_random": test_lockstep_random();
      "reset_idle":      test_reset_idle();
      "intake_edge":     test_intake_edge();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  end

endmodule
