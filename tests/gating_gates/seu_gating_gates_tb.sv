// Clock gating testbench on the routed netlist: netlist and RTL in lockstep, with the edges of every flop
`timescale 1ns/1ps

`ifndef SEU_TOP
`define SEU_TOP seu
`endif

module seu_gating_gates_tb;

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

  // Outputs of the RTL
  logic         rtl_iss_ready;
  logic         rtl_ls_op1_ready;
  logic         rtl_ls_op2_ready;
  logic         rtl_ls_op_stop;
  logic [7:0]   rtl_ls_op_stop_tag;
  logic         rtl_res_valid;
  logic [7:0]   rtl_res_tag;
  logic [1:0]   rtl_res_cc;
  logic         rtl_res_mchk;
  logic [63:0]  rtl_res_op1_addr;
  logic [63:0]  rtl_res_op1_len;
  logic [63:0]  rtl_res_op2_addr;
  logic [63:0]  rtl_res_op2_len;
  logic [7:0]   rtl_res_fbyte;
  logic [32:0]  rtl_res_par;
  logic         rtl_ls_st_valid;
  logic         rtl_ls_st_last;
  line_t        rtl_ls_st_data;
  lanes_t       rtl_ls_st_par;
  lanes_t       rtl_ls_st_be;
  logic         rtl_bist_done;
  logic         rtl_bist_fail;
  logic [31:0]  rtl_scan_out;
  logic [299:0] rtl_l2r_out;
  logic         rtl_ahb_hreadyout;
  logic [31:0]  rtl_ahb_hrdata;
  logic         rtl_ahb_hresp;

  assign ahb_hready = ahb_hreadyout;

  seu_routed dut (.*);

  // The RTL as it is, with scan_en low like the netlist, so its gates close and open on their own enables
  `SEU_TOP rtl (
    .*,
    .iss_ready(rtl_iss_ready),
    .ls_op1_ready(rtl_ls_op1_ready),
    .ls_op2_ready(rtl_ls_op2_ready),
    .ls_op_stop(rtl_ls_op_stop),
    .ls_op_stop_tag(rtl_ls_op_stop_tag),
    .res_valid(rtl_res_valid),
    .res_tag(rtl_res_tag),
    .res_cc(rtl_res_cc),
    .res_mchk(rtl_res_mchk),
    .res_op1_addr(rtl_res_op1_addr),
    .res_op1_len(rtl_res_op1_len),
    .res_op2_addr(rtl_res_op2_addr),
    .res_op2_len(rtl_res_op2_len),
    .res_fbyte(rtl_res_fbyte),
    .res_par(rtl_res_par),
    .ls_st_valid(rtl_ls_st_valid),
    .ls_st_last(rtl_ls_st_last),
    .ls_st_data(rtl_ls_st_data),
    .ls_st_par(rtl_ls_st_par),
    .ls_st_be(rtl_ls_st_be),
    .bist_done(rtl_bist_done),
    .bist_fail(rtl_bist_fail),
    .scan_out(rtl_scan_out),
    .l2r_out(rtl_l2r_out),
    .ahb_hreadyout(rtl_ahb_hreadyout),
    .ahb_hrdata(rtl_ahb_hrdata),
    .ahb_hresp(rtl_ahb_hresp)
  );

  // Groups of the netlist's flops, traced from its clock tree
  `include "gating_gates_groups.svh"

  seu_tb_env env;
  bit        bench_up = 1'b0;
  longint    watchdog_cycles = 40000 * 32 / LANES;

  logic   reset_prev = 1'b1;
  bit     in_reset = 1'b0;
  longint reset_edges = 0;
  bit     keep_pending = 1'b0;
  longint last_busy = 0;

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
  // Lockstep of the ports

  // Each domain is compared from the edge after its first reset edge, the pass-through once two edges have
  // filled it. scan_out is left out, because the netlist's carries the scan chains and the RTL's is 0.
  bit     core_compare = 1'b0;
  bit     ahb_compare = 1'b0;
  longint compare_from = -1;
  longint l2r_compare_from = -1;
  longint core_edges_compared = 0;
  longint hclk_edges_compared = 0;

  function automatic void lockstep_port(string port, logic [299:0] routed, logic [299:0] rtl, string clock,
                                        longint edge_index);
    if (routed !== rtl) begin
      fail($sformatf("lockstep: %s differs at %s edge %0d: netlist %0h, RTL %0h", port, clock, edge_index,
                     routed, rtl));
      stop_run();
    end
  endfunction

  function automatic void compare_ahb(string clock, longint edge_index);
    lockstep_port("ahb_hreadyout", ahb_hreadyout, rtl_ahb_hreadyout, clock, edge_index);
    lockstep_port("ahb_hrdata", ahb_hrdata, rtl_ahb_hrdata, clock, edge_index);
    lockstep_port("ahb_hresp", ahb_hresp, rtl_ahb_hresp, clock, edge_index);
  endfunction

  function automatic void compare_core();
    lockstep_port("iss_ready", iss_ready, rtl_iss_ready, "core_clk", cycle);
    lockstep_port("ls_op1_ready", ls_op1_ready, rtl_ls_op1_ready, "core_clk", cycle);
    lockstep_port("ls_op2_ready", ls_op2_ready, rtl_ls_op2_ready, "core_clk", cycle);
    lockstep_port("ls_op_stop", ls_op_stop, rtl_ls_op_stop, "core_clk", cycle);
    lockstep_port("ls_op_stop_tag", ls_op_stop_tag, rtl_ls_op_stop_tag, "core_clk", cycle);
    lockstep_port("res_valid", res_valid, rtl_res_valid, "core_clk", cycle);
    lockstep_port("res_tag", res_tag, rtl_res_tag, "core_clk", cycle);
    lockstep_port("res_cc", res_cc, rtl_res_cc, "core_clk", cycle);
    lockstep_port("res_mchk", res_mchk, rtl_res_mchk, "core_clk", cycle);
    lockstep_port("res_op1_addr", res_op1_addr, rtl_res_op1_addr, "core_clk", cycle);
    lockstep_port("res_op1_len", res_op1_len, rtl_res_op1_len, "core_clk", cycle);
    lockstep_port("res_op2_addr", res_op2_addr, rtl_res_op2_addr, "core_clk", cycle);
    lockstep_port("res_op2_len", res_op2_len, rtl_res_op2_len, "core_clk", cycle);
    lockstep_port("res_fbyte", res_fbyte, rtl_res_fbyte, "core_clk", cycle);
    lockstep_port("res_par", res_par, rtl_res_par, "core_clk", cycle);
    lockstep_port("ls_st_valid", ls_st_valid, rtl_ls_st_valid, "core_clk", cycle);
    lockstep_port("ls_st_last", ls_st_last, rtl_ls_st_last, "core_clk", cycle);
    lockstep_port("ls_st_data", ls_st_data, rtl_ls_st_data, "core_clk", cycle);
    lockstep_port("ls_st_par", ls_st_par, rtl_ls_st_par, "core_clk", cycle);
    lockstep_port("ls_st_be", ls_st_be, rtl_ls_st_be, "core_clk", cycle);
    lockstep_port("bist_done", bist_done, rtl_bist_done, "core_clk", cycle);
    lockstep_port("bist_fail", bist_fail, rtl_bist_fail, "core_clk", cycle);
    if (cycle >= l2r_compare_from) begin
      lockstep_port("l2r_out", l2r_out, rtl_l2r_out, "core_clk", cycle);
    end
    if (ahb_compare) begin
      compare_ahb("core_clk", cycle);
    end
    core_edges_compared++;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Flop clock edges against the RTL's gate enables

  // A window runs from a quarter period after one rising core_clk edge to a quarter period after the next,
  // so it holds exactly one rising edge of the core clock tree. The enables are sampled a quarter period
  // before that edge, while every gate's latch is open, and the flops of an open group must all rise once in
  // the window and those of a closed group never.
  logic [FLOPS-1:0]  flop_rose = '0;
  logic [FLOPS-1:0]  flop_twice = '0;
  logic [FLOPS-1:0]  group_mask [GROUPS];
  logic [FLOPS-1:0]  rtl_group_mask [GROUPS];
  logic [FLOPS-1:0]  core_mask;
  int                group_flops [GROUPS];
  longint            cycles_on [GROUPS];
  longint            cycles_off [GROUPS];
  longint            edges_seen [GROUPS];
  longint            edges_expected [GROUPS];
  longint            enable_mismatches = 0;
  int                moved [$];
  longint            moved_off_edges [int];
  longint            moved_missing [int];
  bit                edge_checks = 1'b0;
  longint            windows_checked = 0;
  longint            hclk_windows_checked = 0;
  int                edge_errors = 0;
  logic [GATES-1:0]  enable_sample;
  logic [GATES-1:0]  routed_sample;

  function automatic void flop_edge(int f);
    if (flop_rose[f]) begin
      flop_twice[f] = 1'b1;
    end
    flop_rose[f] = 1'b1;
  endfunction

  function automatic void edge_error(string message);
    edge_errors++;
    if (edge_errors <= 10) begin
      fail(message);
    end
  endfunction

  function automatic int first_flop(logic [FLOPS-1:0] bits);
    for (int f = 0; f < FLOPS; f++) begin
      if (bits[f]) begin
        return f;
      end
    end
    return -1;
  endfunction

  initial begin
    core_mask = '0;
    foreach (group_mask[g]) begin
      group_mask[g] = '0;
      rtl_group_mask[g] = '0;
      group_flops[g] = 0;
      cycles_on[g] = 0;
      cycles_off[g] = 0;
      edges_seen[g] = 0;
      edges_expected[g] = 0;
    end
    for (int f = 0; f < FLOPS; f++) begin
      group_mask[FLOP_GROUP[f]][f] = 1'b1;
      rtl_group_mask[FLOP_RTL_GROUP[f]][f] = 1'b1;
      group_flops[FLOP_GROUP[f]]++;
      if (FLOP_GROUP[f] != AHB_FREE) begin
        core_mask[f] = 1'b1;
      end
      if (FLOP_GROUP[f] != FLOP_RTL_GROUP[f]) begin
        moved.push_back(f);
        moved_off_edges[f] = 0;
        moved_missing[f] = 0;
      end
    end
  end

  // The netlist's tree against the RTL's registers, before any edge
  initial begin
    #0;
    foreach (moved[i]) begin
      fail($sformatf("group mismatch: flop %s is clocked from %s in the netlist, the RTL clocks it from %s",
                     FLOP_NAME[moved[i]], GROUP_NAME[FLOP_GROUP[moved[i]]], GROUP_NAME[FLOP_RTL_GROUP[moved[i]]]));
    end
  end

  function automatic void check_window();
    logic [FLOPS-1:0] seen;
    logic [FLOPS-1:0] expected;
    logic [FLOPS-1:0] rtl_expected;
    seen = flop_rose & core_mask;
    flop_rose &= ~core_mask;
    if (!edge_checks) begin
      flop_twice &= ~core_mask;
      return;
    end

    if ($isunknown(enable_sample)) begin
      edge_error($sformatf("an RTL gate enable is unknown before edge %0d: %b", cycle, enable_sample));
    end
    if (routed_sample !== enable_sample) begin
      enable_mismatches++;
      for (int g = 0; g < GATES; g++) begin
        if (routed_sample[g] !== enable_sample[g]) begin
          edge_error($sformatf("gate enable of %s before edge %0d: netlist %b, RTL %b", GROUP_NAME[g], cycle,
                               routed_sample[g], enable_sample[g]));
        end
      end
    end

    expected = group_mask[CORE_FREE];
    rtl_expected = rtl_group_mask[CORE_FREE];
    for (int g = 0; g < GATES; g++) begin
      if (enable_sample[g] === 1'b1) begin
        expected |= group_mask[g];
        rtl_expected |= rtl_group_mask[g];
      end
    end

    for (int g = 0; g < GROUPS; g++) begin
      logic [FLOPS-1:0] got;
      bit on;
      if (g == AHB_FREE) begin
        continue;
      end
      on = (g == CORE_FREE) || enable_sample[g] === 1'b1;
      got = seen & group_mask[g];
      edges_seen[g] += $countones(got);
      if (on) begin
        cycles_on[g]++;
        edges_expected[g] += group_flops[g];
      end else begin
        cycles_off[g]++;
      end
      if (got !== (on ? group_mask[g] : '0)) begin
        int f;
        f = on ? first_flop(group_mask[g] & ~got) : first_flop(got);
        edge_error($sformatf("%s: %0d of %0d flops rose at edge %0d with the RTL enable %s, first wrong one %s",
                             GROUP_NAME[g], $countones(got), group_flops[g], cycle, on ? "on" : "off",
                             FLOP_NAME[f]));
      end
    end

    if ((flop_twice & core_mask) != '0) begin
      edge_error($sformatf("flop %s rose twice in the window of edge %0d", FLOP_NAME[first_flop(flop_twice &
                           core_mask)], cycle));
      flop_twice &= ~core_mask;
    end

    foreach (moved[i]) begin
      int f;
      f = moved[i];
      if (seen[f] && !rtl_expected[f]) begin
        moved_off_edges[f]++;
      end else if (!seen[f] && rtl_expected[f]) begin
        moved_missing[f]++;
      end
    end
    windows_checked++;
  endfunction

  initial begin
    wait (bench_up);
    forever begin
      @(negedge core_clk);
      #(period_ns / 4.0);
      enable_sample = rtl_enable;
      routed_sample = routed_enable;
      @(posedge core_clk);
      #(period_ns / 4.0);
      check_window();
    end
  end

  // The fabric clock's flops are free running: one edge each between falling edges of ahb_hclk
  always @(negedge ahb_hclk) begin
    if (bench_up) begin
      logic [FLOPS-1:0] seen;
      seen = flop_rose & group_mask[AHB_FREE];
      flop_rose &= ~group_mask[AHB_FREE];
      if (edge_checks) begin
        edges_seen[AHB_FREE] += $countones(seen);
        edges_expected[AHB_FREE] += group_flops[AHB_FREE];
        cycles_on[AHB_FREE]++;
        hclk_windows_checked++;
        if (seen !== group_mask[AHB_FREE] || (flop_twice & group_mask[AHB_FREE]) != '0) begin
          edge_error($sformatf("%s: %0d of %0d flops rose once in an ahb_hclk cycle", GROUP_NAME[AHB_FREE],
                               $countones(seen & ~flop_twice), group_flops[AHB_FREE]));
        end
      end
      flop_twice &= ~group_mask[AHB_FREE];
    end
  end

  function automatic string padded(string text, int width);
    while (text.len() < width) begin
      text = {text, " "};
    end
    return text;
  endfunction

  function automatic void report_edges();
    $display("%s %6s %9s %9s %11s %11s %11s", padded("group", 26), "flops", "on", "off", "edges", "expected",
             "suppressed");
    for (int g = 0; g < GROUPS; g++) begin
      $display("%s %6d %9d %9d %11d %11d %11d", padded(GROUP_NAME[g], 26), group_flops[g], cycles_on[g],
               cycles_off[g], edges_seen[g], edges_expected[g], longint'(group_flops[g]) * cycles_off[g]);
      if (edges_seen[g] != edges_expected[g]) begin
        fail($sformatf("%s: %0d flop edges, the RTL enables give %0d", GROUP_NAME[g], edges_seen[g],
                       edges_expected[g]));
      end
      if (g < GATES && (cycles_on[g] == 0 || edges_seen[g] == 0)) begin
        fail($sformatf("%s: never opened while checked", GROUP_NAME[g]));
      end
      if (g < GATES && cycles_off[g] == 0) begin
        fail($sformatf("%s: never closed while checked, so no edge was seen suppressed", GROUP_NAME[g]));
      end
    end
    foreach (moved[i]) begin
      int f;
      f = moved[i];
      fail($sformatf("group mismatch: flop %s rose in %0d cycles with %s's RTL enable off and missed %0d with it on",
                     FLOP_NAME[f], moved_off_edges[f], GROUP_NAME[FLOP_RTL_GROUP[f]], moved_missing[f]));
    end
    if (edge_errors > 10) begin
      $display("%0d further edge errors not shown", edge_errors - 10);
    end
    $display("edges: %0d flops in %0d gate groups checked at %0d core_clk and %0d ahb_hclk cycles, %0d enable mismatches",
             FLOPS, GATES, windows_checked, hclk_windows_checked, enable_mismatches);
    if (windows_checked == 0 || hclk_windows_checked == 0) begin
      fail("no clock edge was checked");
    end
  endfunction

  // A run that stops early still shows its edge table
  function automatic void stop_run();
    report_edges();
    finish_run();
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

  function automatic void core_step();
    logic        ready1;
    logic        ready2;
    logic        issue_ready;
    bit          resetting;
    seu_result_t got;

    if (core_compare && cycle >= compare_from) begin
      compare_core();
    end

    if (l2r_edges >= 2 && l2r_out !== l2r_seen[1]) begin
      fail("l2r_out is not l2r_in of two edges before");
    end
    l2r_seen[1] = l2r_seen[0];
    l2r_seen[0] = l2r_in;
    l2r_edges++;

    resetting = (core_rst_n === 1'b0);
    in_reset = (reset_prev === 1'b0);
    if (in_reset) begin
      if (reset_edges == 0) begin
        flush_core();
      end
      reset_edges++;
      checks_on = 1'b1;
      if ({iss_ready, ls_op1_ready, ls_op2_ready, res_valid, ls_st_valid, ls_op_stop, bist_done} !== '0) begin
        fail("a ready or valid output is not 0 during core reset");
      end
    end else begin
      reset_edges = 0;
    end

    if (checks_on && !in_reset &&
        $isunknown({iss_ready, ls_op1_ready, ls_op2_ready, res_valid, ls_st_valid, ls_op_stop, bist_done})) begin
      fail("a ready or valid output is unknown");
    end

    ready1 = (in_reset || resetting) ? 1'b0 : ls_op1_ready;
    ready2 = (in_reset || resetting) ? 1'b0 : ls_op2_ready;
    issue_ready = (in_reset || resetting) ? 1'b0 : iss_ready;

    if (checks_on) begin
      streams.step(ready1, ready2, in_reset ? 1'b0 : ls_op_stop, ls_op_stop_tag);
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
      issuer.check_ready(issue_ready);
      store.step(in_reset ? 1'b0 : ls_st_valid, ls_st_last, ls_st_data, ls_st_par, ls_st_be);
      issuer.step(issue_ready);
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

    // The first reset edge clocks the gated flops from unknown enables, which the RTL takes as an edge and
    // the netlist's flops as an unknown one, so the compare starts after the second reset edge, when the
    // registered reset has opened every gate. The edge checks start one edge later.
    if (resetting && !core_compare) begin
      core_compare = 1'b1;
      compare_from = cycle + 2;
      l2r_compare_from = cycle + 3;
    end else if (core_compare && !edge_checks && cycle > compare_from) begin
      edge_checks = 1'b1;
    end

    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: still running after %0d cycles", watchdog_cycles));
      stop_run();
    end
    if (errors >= error_limit) begin
      stop_run();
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
  longint core_low_hclk = -1000;
  longint ahb_low_hclk = -1000;

  always @(posedge ahb_hclk) begin
    if (bench_up) begin
      if (ahb_compare) begin
        compare_ahb("ahb_hclk", hclk_count + 1);
        hclk_edges_compared++;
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
  // Sequence helpers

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

  task automatic load_tables_by_trt();
    logic [63:0] t;
    for (int c = 0; c < 3; c++) begin
      env.make_table(c, t, range(0, LANES - 1));
      submit(env.table_load_op(OP_TRT, 2'(c), t, range(0, LANES - 1), range(1, 40)));
    end
    env.wait_done();
  endtask

  task automatic reload_tables();
    for (int c = 0; c < 3; c++) begin
      if (!model.context_loaded(2'(c))) begin
        env.load_table(2'(c), c, range(0, LANES - 1));
      end
    end
    env.wait_done();
  endtask

  // No valid on any port for the given cycles, once the last operations' streams have ended
  task automatic quiet(int cycles, string what);
    env.wait_done();
    for (int n = 0; n < 200 && plan.size() > 0; n++) begin
      env.tick(1);
    end
    env.tick(cycles);
    if (cycle - last_busy < cycles) begin
      fail($sformatf("%s: the ports were busy %0d cycles before the end of a %0d-cycle idle stretch", what,
                     cycle - last_busy, cycles));
    end
  endtask

  task automatic core_reset(int cycles);
    env.reset_core(cycles);
    env.wait_core_reset_sync();
  endtask

  function automatic seu_tb_op short_op(int k, longint len);
    case (k % 4)
      0: return env.srst_op(range(0, LANES - 1), len, chance(50) ? longint'(range(0, int'(len))) : -1);
      1: return env.tr_op(2'(range(0, 2)), range(0, LANES - 1), len);
      2: return env.trt_op(2'(range(1, 2)), range(0, LANES - 1), len, chance(50) ? longint'(range(0, int'(len))) : -1);
      default: return env.cuse_op(range(0, LANES - 1), len, range(0, LANES - 1), len, range(1, 6), 30, -1, 0);
    endcase
  endfunction

  function automatic void phase(string name);
    $display("phase %s from edge %0d", name, cycle);
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Traffic of the RTL gating testbench, shortened

  // A TR right behind SRST or TRT, with stalls on the operand and store ports in the second round
  task automatic translate_after();
    int gaps[2] = '{0, 20};
    int ready[2] = '{100, 50};
    for (int round = 0; round < 2; round++) begin
      gap1_percent = gaps[round];
      gap2_percent = gaps[round];
      store_ready_percent = ready[round];
      store_stall_max = (round == 1) ? 30 : 0;
      prefetch = (round == 0);
      for (int i = 0; i < 6; i++) begin
        if (i % 2 == 0) begin
          submit(env.srst_op(range(0, LANES - 1), range(1, 300), chance(60) ? longint'(range(0, 200)) : -1));
        end else begin
          submit(env.trt_op(2'(range(1, 2)), range(0, LANES - 1), range(1, 300), chance(60) ? longint'(range(0, 200)) : -1));
        end
        submit(env.tr_op(2'(i % 3), range(0, LANES - 1), (i % 3 == 0) ? range(1, 40) : range(41, 400)));
      end
      env.wait_done(40000);
    end
    gap1_percent = 0;
    gap2_percent = 0;
    store_ready_percent = 100;
    store_stall_max = 0;
  endtask

  // The first TR after idle stretches of 100, 200, 1 and 37 cycles
  task automatic translate_after_idle();
    int gaps[4] = '{100, 200, 1, 37};
    foreach (gaps[i]) begin
      seu_tb_op o;
      case (i % 3)
        1: submit(env.srst_op(range(0, LANES - 1), range(1, 300), range(0, 300)));
        2: submit(env.trt_op(2'd1, range(0, LANES - 1), range(1, 300), range(0, 300)));
        default: ;
      endcase
      quiet(gaps[i], "TR after idle");
      prefetch = (i % 2 == 1);
      o = env.tr_op(2'(i % 3), range(0, LANES - 1), range(1, 500));
      submit(o);
      env.wait_done(4000);
      check_one(o, $sformatf("TR after %0d idle cycles", gaps[i]));
    end
  endtask

  // Twelve requests back to back, first queued through a core reset and then after 100 idle cycles
  task automatic issue_back_to_back();
    int idle[2] = '{0, 100};
    issue_gap_max = 0;
    prefetch = 1'b1;
    keep_pending = 1'b1;
    foreach (idle[round]) begin
      seu_tb_op batch[$];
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
      check_once(batch, $sformatf("back-to-back round %0d", round));
    end
    keep_pending = 1'b0;
  endtask

  // A logged failure, idle with the registers group closed, a core reset, then register reads while the core
  // stays idle
  task automatic reset_while_idle();
    env.inject_once(CHK_OP2_PAR, 2, env.srst_op(range(0, LANES - 1), range(100, 300), -1));
    quiet(range(40, 200), "idle before the reset");
    core_reset(4);
    env.reg_expect(REG_ERR_LOG, 32'h0, 32'hFFFF_FFFF, "ERR_LOG after a core reset while idle");
    env.reg_expect(REG_MCHK_LOG, 32'h0, 32'hFFFF_FFFF, "MCHK_LOG after a core reset while idle");
    env.reg_expect(REG_BIST_STATUS, 32'h0, 32'hFFFF_FFFF, "BIST_STATUS after a core reset while idle");
    env.reg_expect(REG_ERR_INJ, 32'h0, 32'hFFFF_FFFF, "ERR_INJ after a core reset while idle");
    quiet(range(20, 60), "idle after the register reads");
    for (int i = 0; i < 4; i++) begin
      submit(short_op(i, range(1, 200)));
    end
    env.wait_done();
  endtask

  // A memory BIST run in its own mode, then the tables again, which the run leaves at 0 with bad parity
  task automatic bist_run();
    int edges;
    env.set_mode(1'b1);
    env.run_bist(-1, 1'b0, edges);
    env.set_mode(1'b0);
    model.bist_clear();
    for (int c = 0; c < 3; c++) begin
      env.load_table(2'(c), c, range(0, LANES - 1));
    end
    env.wait_done();
    $display("BIST run of %0d edges", edges);
  endtask

  // Random operations beside AHB traffic, with a core reset in operation, one while idle and an AHB reset
  bit           traffic_stop = 1'b0;
  bit           traffic_busy = 1'b0;
  int           traffic_transfers = 0;
  seu_tb_random traffic_rng;

  task automatic ahb_traffic();
    logic [11:0] readable[9] = '{REG_ID, REG_BIST_CTRL, REG_BIST_STATUS, REG_FAIL_LANE, REG_FAIL_STAGE,
                                  REG_ERR_INJ, REG_ERR_LOG, REG_MCHK_LOG, REG_FAIL_REC};
    while (!traffic_stop) begin
      seu_tb_ahb_request r;
      longint start;
      logic [11:0] addr;
      logic write;
      traffic_busy = 1'b1;
      write = traffic_rng.chance(20);
      if (write) begin
        addr = traffic_rng.chance(50) ? REG_ID : 12'h800 + 12'(4 * traffic_rng.range(0, 255));
      end else begin
        addr = readable[traffic_rng.range(0, 8)];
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
      if (!r.dropped && r.error && start - core_low_hclk > 8 && start - ahb_low_hclk > 16 &&
          core_low_hclk < start) begin
        fail($sformatf("AHB transfer (write %b) to 0x%03h got ERROR away from any reset", write, addr));
      end else if (!r.dropped && !r.error && !write && addr == REG_ID && r.rdata !== ID_VALUE) begin
        fail($sformatf("AHB read of ID gave %08h", r.rdata));
      end
      traffic_busy = 1'b0;
      env.hclk_tick(traffic_rng.range(0, 30));
    end
  endtask

  task automatic random_traffic();
    fork
      ahb_traffic();
    join_none
    for (int batch = 0; batch < 4; batch++) begin
      gap1_percent = range(0, 50);
      gap2_percent = range(0, 50);
      store_ready_percent = range(30, 100);
      store_stall_max = chance(30) ? range(10, 100) : 0;
      prefetch = chance(80);
      dirty_pad = chance(80);
      issue_gap_max = chance(20) ? range(5, 60) : range(0, 4);
      for (int i = 0; i < 6; i++) begin
        submit(env.random_op(250));
      end
      case (batch)
        0: begin
          env.tick(range(30, 120));
          core_reset(range(4, 10));
          reload_tables();
        end
        1: begin
          quiet(range(1, 200), "reset while idle");
          core_reset(range(4, 10));
        end
        2: begin
          env.tick(range(10, 100));
          env.reset_ahb(range(4, 8));
          env.hclk_tick(16);
        end
        default: ;
      endcase
      env.wait_done(20000);
      env.tick(range(1, 200));
    end
    traffic_stop = 1'b1;
    while (traffic_busy) begin
      env.hclk_tick(1);
    end
    env.hclk_tick(40);
    env.defaults();
  endtask

  // Operand 2 ending one byte into its second beat, with a parity failure on beat 0
  task automatic intake_edges();
    for (int off = 1; off < LANES; off += 10) begin
      env.inject_once(CHK_OP2_PAR, 0, env.cuse_op(range(0, LANES - 1), 200, off, LANES + 1 - off, range(1, 6), 0, -1, 0));
      env.inject_once(CHK_OP2_PAR, 0, env.srst_op(off, LANES + 1 - off, -1));
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Run

  initial begin
    int unsigned seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    test_name = "gating_gates";
    seed_random(seed);
    traffic_rng = new(seed, 4);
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
    $display("test %s, seed %0d, %0d lanes, core_clk %0.3f ns, %0d flops in %0d gate groups", test_name, seed, LANES,
             period_ns, FLOPS, GATES);
    env.start_up();

    phase("tables");
    load_tables_by_trt();
    phase("translate_after");
    translate_after();
    phase("translate_after_idle");
    translate_after_idle();
    phase("issue_back_to_back");
    issue_back_to_back();
    phase("reset_while_idle");
    reset_while_idle();
    phase("random_traffic");
    random_traffic();
    phase("intake_edges");
    intake_edges();
    phase("bist_run");
    bist_run();

    env.wait_done();
    env.tick(40);
    if (open_ops() > 0) begin
      fail("operations left open at the end");
    end
    if (core_edges_compared == 0 || hclk_edges_compared == 0) begin
      fail($sformatf("lockstep compared %0d core_clk and %0d ahb_hclk edges", core_edges_compared,
                     hclk_edges_compared));
    end
    $display("lockstep: netlist and RTL equal at %0d core_clk edges from edge %0d and %0d ahb_hclk edges",
             core_edges_compared, compare_from, hclk_edges_compared);
    report_edges();
    finish_run();
  end

endmodule
