// Testbench of the first-failure registers of release 1.2 (ERR_FIRST and MCHK_FIRST), on the locked bench's drivers
`timescale 1ns/1ps

`ifndef SEU_TOP
`define SEU_TOP seu
`endif

module seu_eco1_tb;

  import seu_model_pkg::*;
  import seu_tb_pkg::*;
  import seu_tb_lsu_pkg::*;
  import seu_tb_issue_pkg::*;
  import seu_tb_ahb_pkg::*;
  import seu_tb_env_pkg::*;

  localparam logic [11:0] REG_ERR_FIRST  = 12'h028;
  localparam logic [11:0] REG_MCHK_FIRST = 12'h02C;
  localparam logic [31:0] ID_RELEASE     = {16'h5E55, 8'(32 - LANES), 8'h02};
  localparam logic [31:0] ERR_FIRST_MASK = 32'h8FFF_FF00;
  localparam logic [31:0] MCHK_FIRST_MASK = 32'h8F00_00FF;

  // Clocks
  real  period_ns = 0.851;
  real  hclk_period_ns = 2.5;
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
      #(hclk_period_ns / 2.0) ahb_hclk = ~ahb_hclk;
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

  assign ahb_hready = ahb_hreadyout;

  `SEU_TOP dut (.*);

  seu_eco1_probe u_probe (.core_clk(core_clk));

  seu_tb_env env;
  bit        bench_up = 1'b0;
  longint    watchdog_cycles = 200000 * 32 / LANES;

  logic   reset_prev = 1'b1;
  bit     in_reset = 1'b0;
  longint reset_edges = 0;
  longint last_busy = 0;

  logic [299:0] l2r_drive;
  logic [299:0] l2r_seen [0:1];
  int           l2r_edges = 0;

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

  function automatic void core_step();
    logic        r1;
    logic        r2;
    logic        ir;
    seu_result_t got;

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

    if (checks_on && !in_reset &&
        $isunknown({iss_ready, ls_op1_ready, ls_op2_ready, res_valid, ls_st_valid, ls_op_stop, bist_done})) begin
      fail("a ready or valid output is unknown");
    end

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

    if (iss_valid === 1'b1 || ls_op1_valid === 1'b1 || ls_op2_valid === 1'b1 || res_valid === 1'b1 ||
        ls_st_valid === 1'b1 || ls_op_stop === 1'b1) begin
      last_busy = cycle;
    end

    if (core_rst_n === 1'b1 && reset_prev === 1'b0) begin
      release_edge = cycle;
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

  // Edges are numbered as hclk_count after them. core_rise_edge is the first ahb_hclk edge after core_rst_n
  // rose, ahb_rise_edge the first edge that sampled ahb_hresetn high, first_address_edge the first edge after
  // either that sampled an address phase.
  longint core_rise_edge = -1;
  longint ahb_rise_edge = -1;
  longint first_address_edge = -1;
  bit     watch_address = 1'b0;

  always @(posedge core_rst_n) begin
    if (bench_up) begin
      core_rise_edge = hclk_count + 1;
      first_address_edge = -1;
      watch_address = 1'b1;
    end
  end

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
      if (ahb_reset_prev === 1'b0 && ahb_hresetn === 1'b1) begin
        ahb_rise_edge = hclk_count + 1;
        first_address_edge = -1;
        watch_address = 1'b1;
      end else if (watch_address && ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1 && ahb_hready === 1'b1) begin
        first_address_edge = hclk_count + 1;
        watch_address = 1'b0;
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
  // Helpers

  function automatic logic [31:0] err_first_value(int check, int beat);
    return {1'b1, 3'b000, 4'(check), 16'(beat), 8'h00};
  endfunction

  function automatic logic [31:0] mchk_value(int check, logic [7:0] tag);
    return {1'b1, 3'b000, 4'(check), 16'h0000, tag};
  endfunction

  function automatic seu_sticky_t sticky(int check, int beat);
    seu_sticky_t st;
    st.valid = 1'b1;
    st.check = 4'(check);
    st.beat = 16'(beat);
    return st;
  endfunction

  task automatic expect_first(logic [31:0] err_want, logic [31:0] mchk_want, string what);
    env.reg_expect(REG_ERR_FIRST, err_want, ERR_FIRST_MASK, {"ERR_FIRST ", what});
    env.reg_expect(REG_MCHK_FIRST, mchk_want, MCHK_FIRST_MASK, {"MCHK_FIRST ", what});
  endtask

  task automatic expect_logs(logic [31:0] err_want, logic [31:0] mchk_want, string what);
    env.reg_expect(REG_ERR_LOG, err_want, 32'h8FFF_FFFF, {"ERR_LOG ", what});
    env.reg_expect(REG_MCHK_LOG, mchk_want, 32'h8F00_00FF, {"MCHK_LOG ", what});
  endtask

  task automatic clear_all();
    env.reg_write(REG_ERR_INJ, 32'h0);
    env.reg_write(REG_ERR_LOG, 32'h0);
    env.reg_write(REG_MCHK_LOG, 32'h0);
    env.reg_write(REG_ERR_FIRST, 32'h0);
    env.reg_write(REG_MCHK_FIRST, 32'h0);
    expect_first(32'h0, 32'h0, "after a clear");
  endtask

  // Inverted parity on the pins at byte pos of an operand fails every replay, so the operation ends on a
  // machine check of that check and aligned beat. Returns the beat.
  function automatic int plant_parity(seu_tb_op o, int port, longint pos, int check);
    logic [63:0] a;
    longint raw;
    int lane;
    int beat;
    a = (port == 0) ? o.iss.op1_addr : o.iss.op2_addr;
    raw = beat_of(a, pos);
    lane = int'((line_offset(a) + pos) % LANES);
    o.bad_par[port][int'(raw)] = lanes_t'(1) << lane;
    beat = (check == CHK_ENTRY) ? int'(pos) : int'(beat_at(pos));
    o.sticky = sticky(check, beat);
    return beat;
  endfunction

  task automatic run_op(seu_tb_op o, bit want_mchk, string what);
    submit(o);
    env.wait_done();
    if (o.x.mchk() != want_mchk || !o.result_seen) begin
      fail($sformatf("%s: %s ended with machine check %0b, want %0b", what, o.name(), o.x.mchk(), want_mchk));
    end
  endtask

  // An operation that ends on a sticky injected failure
  task automatic mchk_by_injection(seu_tb_op o, int check, int beat, string what);
    env.reg_write(REG_ERR_INJ, env.err_inj(1'b1, 1'b1, check, beat));
    o.sticky = sticky(check, beat);
    run_op(o, 1'b1, what);
    env.reg_write(REG_ERR_INJ, 32'h0);
  endtask

  // Nothing on any port for the given cycles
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

  // In the RTL every gated clock must stay still over a stretch of idle cycles
  task automatic expect_gates_closed(string what);
    longint edges_before;
    if (!u_probe.available) begin
      return;
    end
    edges_before = u_probe.gated_edges;
    env.tick(40);
    if (u_probe.gated_edges != edges_before) begin
      fail($sformatf("%s: %0d gated clock edges in 40 idle cycles, so not every gate was closed", what,
                     u_probe.gated_edges - edges_before));
    end
  endtask

  // Reads of both registers, the queued ones first, then retried until each has had an OKAY. An ERROR is
  // allowed only for a transfer whose address phase came within error_edges ahb_hclk edges of the reset's end.
  seu_tb_ahb_request pending_reads[$];

  task automatic queue_reads();
    pending_reads.delete();
    for (int n = 0; n < 2; n++) begin
      pending_reads.push_back(ahb.request(1'b0, REG_ERR_FIRST, 32'h0, 3'd2, 1'b1, 2'b10));
      pending_reads.push_back(ahb.request(1'b0, REG_MCHK_FIRST, 32'h0, 3'd2, 1'b1, 2'b10));
    end
  endtask

  task automatic read_after_reset(logic [31:0] err_want, logic [31:0] mchk_want, longint rise, int error_edges,
                                  string what);
    bit okay_err;
    bit okay_mchk;
    okay_err = 1'b0;
    okay_mchk = 1'b0;
    for (int tries = 0; tries < 20 && !(okay_err && okay_mchk && pending_reads.size() == 0); tries++) begin
      seu_tb_ahb_request r;
      logic [31:0] want;
      logic [31:0] mask;
      longint started;
      bit is_err;
      if (pending_reads.size() > 0) begin
        r = pending_reads.pop_front();
      end else begin
        r = ahb.request(1'b0, okay_err ? REG_MCHK_FIRST : REG_ERR_FIRST, 32'h0, 3'd2, 1'b1, 2'b10);
      end
      is_err = (r.addr == REG_ERR_FIRST);
      want = is_err ? err_want : mchk_want;
      mask = is_err ? ERR_FIRST_MASK : MCHK_FIRST_MASK;
      started = -1;
      while (!r.done) begin
        if (started < 0 && ahb.data_phase == r) begin
          started = hclk_count;
        end
        env.hclk_tick(1);
      end
      if (started < 0) begin
        started = hclk_count;
      end
      if (r.dropped) begin
        fail($sformatf("%s: read of 0x%03h dropped", what, r.addr));
      end else if (r.error) begin
        $display("%s: 0x%03h got ERROR, address phase %0d ahb_hclk edges after the reset", what, r.addr,
                 started - rise);
        if (started - rise > error_edges) begin
          fail($sformatf("%s: read of 0x%03h got ERROR %0d ahb_hclk edges after the reset", what, r.addr,
                         started - rise));
        end
      end else begin
        $display("%s: 0x%03h reads %08h, address phase %0d ahb_hclk edges after the reset", what, r.addr,
                 r.rdata, started - rise);
        if ((r.rdata & mask) !== (want & mask)) begin
          fail($sformatf("%s: register 0x%03h reads %08h %0d ahb_hclk edges after the reset, want %08h", what,
                         r.addr, r.rdata, started - rise, want));
        end
        okay_err |= is_err;
        okay_mchk |= !is_err;
      end
    end
    if (!(okay_err && okay_mchk)) begin
      fail($sformatf("%s: no OKAY read of both registers after 20 transfers", what));
    end
  endtask

  task automatic finish_bench();
    env.wait_done();
    env.tick(40);
    if (open_ops() > 0) begin
      fail("operations left open at the end");
    end
    finish_run();
  endtask

  // ---------------------------------------------------------------------------------------------
  // ID and the unmapped words beside the new registers

  task automatic test_id();
    env.reg_expect(REG_ID, ID_RELEASE, 32'hFFFF_FFFF, "ID");
    expect_first(32'h0, 32'h0, "after reset");
    env.reg_expect(12'h020, 32'h0, 32'hFFFF_FFFF, "0x020");
    env.reg_expect(12'h024, 32'h0, 32'hFFFF_FFFF, "0x024");
    env.reg_write(REG_ID, 32'h1234_5678);
    env.reg_write(12'h020, 32'hFFFF_FFFF);
    env.reg_write(12'h024, 32'hFFFF_FFFF);
    env.reg_expect(REG_ID, ID_RELEASE, 32'hFFFF_FFFF, "ID after a write");
    env.reg_expect(12'h020, 32'h0, 32'hFFFF_FFFF, "0x020 after a write");
    env.reg_expect(12'h024, 32'h0, 32'hFFFF_FFFF, "0x024 after a write");
    expect_first(32'h0, 32'h0, "after writes to the words beside them");
    finish_bench();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Two failures of different checks in one operation: ERR_FIRST keeps the first, ERR_LOG the second

  task automatic test_two_checks();
    seu_tb_op o;
    logic [63:0] t;
    int beat;

    env.load_all_tables();
    prefetch = 1'b0;

    // SRST: a one-shot terminator check on beat 1, then bad operand 2 parity on the pins at beat 9
    clear_all();
    o = env.srst_op(0, 1500, -1);
    beat = plant_parity(o, 1, 300, CHK_OP2_PAR);
    o.replays = 1;
    env.reg_write(REG_ERR_INJ, env.err_inj(1'b1, 1'b0, CHK_TERM, 1));
    run_op(o, 1'b1, "terminator check, then operand 2 parity");
    expect_first(err_first_value(CHK_TERM, 1), mchk_value(CHK_OP2_PAR, o.iss.tag), "after two checks in a SRST");
    expect_logs(env.err_log_value(CHK_OP2_PAR, beat, 9), mchk_value(CHK_OP2_PAR, o.iss.tag),
                "after two checks in a SRST");

    // TRT with a table load: a one-shot failure of entry 100, then bad operand 1 parity on the pins at beat 2
    clear_all();
    env.make_table(1, t, 0);
    o = env.tload_op(OP_TRT, 2'd1, t, 6, 120, -1);
    beat = plant_parity(o, 0, 70, CHK_OP1_PAR);
    o.replays = 1;
    env.reg_write(REG_ERR_INJ, env.err_inj(1'b1, 1'b0, CHK_ENTRY, 100));
    run_op(o, 1'b1, "table entry check, then operand 1 parity");
    expect_first(err_first_value(CHK_ENTRY, 100), mchk_value(CHK_OP1_PAR, o.iss.tag),
                 "after two checks in a TRT with a load");
    expect_logs(env.err_log_value(CHK_OP1_PAR, beat, 9), mchk_value(CHK_OP1_PAR, o.iss.tag),
                "after two checks in a TRT with a load");
    finish_bench();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Operations that each end on a machine check: MCHK_FIRST keeps the first, MCHK_LOG the latest

  task automatic test_two_mchk();
    seu_tb_op first;
    seu_tb_op second;
    seu_tb_op third;
    int beat;

    env.load_all_tables();
    clear_all();

    first = env.srst_op(7, 1500, -1);
    mchk_by_injection(first, CHK_TERM, 2, "sticky terminator check");
    expect_first(err_first_value(CHK_TERM, 2), mchk_value(CHK_TERM, first.iss.tag), "after one machine check");
    expect_logs(env.err_log_value(CHK_TERM, 2, 8), mchk_value(CHK_TERM, first.iss.tag), "after one machine check");

    second = env.trt_op(2'd1, 13, 600, -1);
    beat = plant_parity(second, 0, 200, CHK_OP1_PAR);
    run_op(second, 1'b1, "operand 1 parity on the pins");
    expect_first(err_first_value(CHK_TERM, 2), mchk_value(CHK_TERM, first.iss.tag), "after two machine checks");
    expect_logs(env.err_log_value(CHK_OP1_PAR, beat, 16), mchk_value(CHK_OP1_PAR, second.iss.tag),
                "after two machine checks");

    // A store line machine check comes after the TR's own result
    third = env.tr_op(2'd0, 21, 100);
    third.store_fail_line = 1;
    env.reg_write(REG_ERR_INJ, env.err_inj(1'b1, 1'b0, CHK_STORE, 1));
    store_ready_percent = 0;
    submit(third);
    for (int n = 0; n < 200 && !third.result_seen; n++) begin
      env.tick(1);
    end
    env.tick(10);
    store_ready_percent = 100;
    env.wait_done();
    if (!third.store_mchk_seen) begin
      fail("no machine check after a failed store line");
    end
    expect_first(err_first_value(CHK_TERM, 2), mchk_value(CHK_TERM, first.iss.tag), "after three machine checks");
    expect_logs(env.err_log_value(CHK_STORE, 1, 17), mchk_value(CHK_STORE, third.iss.tag),
                "after three machine checks");
    finish_bench();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Clears while the unit is idle and every gate is closed, then new failures

  task automatic test_idle_clear();
    seu_tb_op o;
    logic [31:0] err_held;
    logic [31:0] mchk_held;
    logic [31:0] err_log;

    env.load_all_tables();
    clear_all();
    o = env.srst_op(5, 1500, -1);
    mchk_by_injection(o, CHK_UPDATE, 1, "sticky update check");
    err_held = err_first_value(CHK_UPDATE, 1);
    mchk_held = mchk_value(CHK_UPDATE, o.iss.tag);
    expect_first(err_held, mchk_held, "before the idle clears");
    env.reg_read(REG_ERR_LOG, err_log);

    // ERR_FIRST first, with any value written
    quiet(200, "idle before the clear of ERR_FIRST");
    expect_gates_closed("before the clear of ERR_FIRST");
    env.reg_write(REG_ERR_FIRST, 32'hFFFF_FFFF);
    quiet(100, "idle after the clear of ERR_FIRST");
    expect_gates_closed("after the clear of ERR_FIRST");
    expect_first(32'h0, mchk_held, "after an idle clear of ERR_FIRST");
    env.reg_expect(REG_ERR_LOG, err_log, 32'h8FFF_FFFF, "ERR_LOG after an idle clear of ERR_FIRST");

    quiet(200, "idle before the clear of MCHK_FIRST");
    expect_gates_closed("before the clear of MCHK_FIRST");
    env.reg_write(REG_MCHK_FIRST, 32'h0);
    quiet(100, "idle after the clear of MCHK_FIRST");
    expect_gates_closed("after the clear of MCHK_FIRST");
    expect_first(32'h0, 32'h0, "after idle clears of both");
    env.reg_expect(REG_MCHK_LOG, mchk_held, 32'h8F00_00FF, "MCHK_LOG after an idle clear of MCHK_FIRST");

    // A one-shot failure from idle, then a machine check from idle
    quiet(200, "idle before the next failure");
    env.reg_write(REG_ERR_INJ, env.err_inj(1'b1, 1'b0, CHK_OP1_PAR, 2));
    o = env.trt_op(2'd1, 9, 300, -1);
    o.replays = 1;
    run_op(o, 1'b0, "one-shot operand 1 parity");
    expect_first(err_first_value(CHK_OP1_PAR, 2), 32'h0, "after a failure that followed the idle clears");

    quiet(200, "idle before the next machine check");
    o = env.trt_op(2'd2, 3, 400, -1);
    mchk_by_injection(o, CHK_FUNC, 1, "sticky function-byte check");
    expect_first(err_first_value(CHK_OP1_PAR, 2), mchk_value(CHK_FUNC, o.iss.tag),
                 "after a machine check that followed the idle clears");
    finish_bench();
  endtask

  // ---------------------------------------------------------------------------------------------
  // A clear that meets a failure (or machine check) in one cycle. The register first holds an older value;
  // a clear at or before the new failure's edge must leave the new failure, a later clear 0. The operand beat
  // that fails is held back by 0 to SWEEP - 1 cycles while the write leaves at a fixed time after the issue,
  // so the write's edge sweeps across the failure's. RTL runs read both edges through the probes and require
  // at least one step where they are the same edge.

  localparam int SWEEP = 14;

  // Write delays in ahb_hclk cycles after the issue, chosen so that the sweep crosses the failure near its middle
  int err_write_delay = 1;
  int mchk_write_delay = 18;

  task automatic same_cycle_step(bit machine_check, int delay, output int relation, output bit kept);
    seu_tb_op old_op;
    seu_tb_op o;
    logic [11:0] addr;
    logic [31:0] mask;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    longint failures[$];
    longint writes[$];

    addr = machine_check ? REG_MCHK_FIRST : REG_ERR_FIRST;
    mask = machine_check ? MCHK_FIRST_MASK : ERR_FIRST_MASK;

    // An older value in the register
    env.reg_write(addr, 32'h0);
    old_op = env.srst_op(3, 100, -1);
    if (machine_check) begin
      mchk_by_injection(old_op, CHK_UPDATE, 0, "older machine check");
      old_value = mchk_value(CHK_UPDATE, old_op.iss.tag);
    end else begin
      env.reg_write(REG_ERR_INJ, env.err_inj(1'b1, 1'b0, CHK_UPDATE, 0));
      old_op.replays = 1;
      run_op(old_op, 1'b0, "older failure");
      old_value = err_first_value(CHK_UPDATE, 0);
    end
    env.reg_expect(addr, old_value, mask, "before the step");

    // The new failure on beat 1, held back by delay cycles, and the clear
    o = env.srst_op(0, 400, -1);
    o.gap[1][1] = delay;
    if (machine_check) begin
      env.reg_write(REG_ERR_INJ, env.err_inj(1'b1, 1'b1, CHK_TERM, 1));
      o.sticky = sticky(CHK_TERM, 1);
    end else begin
      env.reg_write(REG_ERR_INJ, env.err_inj(1'b1, 1'b0, CHK_TERM, 1));
      o.replays = 1;
    end
    u_probe.clear_lists();
    submit(o);
    while (!o.issued) begin
      env.tick(1);
    end
    env.hclk_tick(machine_check ? mchk_write_delay : err_write_delay);
    env.reg_write(addr, 32'h0);
    env.wait_done();
    env.reg_write(REG_ERR_INJ, 32'h0);
    new_value = machine_check ? mchk_value(CHK_TERM, o.iss.tag) : err_first_value(CHK_TERM, 1);

    env.reg_read(addr, data);
    kept = ((data & mask) === (new_value & mask));
    if (!kept && (data & mask) !== 32'h0) begin
      fail($sformatf("same-cycle step %0d: register 0x%03h reads %08h, want %08h or 0", delay, addr, data,
                     new_value));
    end

    relation = 9999;
    if (u_probe.available) begin
      failures = machine_check ? u_probe.mchk_edges : u_probe.err_edges;
      writes = machine_check ? u_probe.mchk_first_writes : u_probe.err_first_writes;
      if (failures.size() != 1 || writes.size() != 1) begin
        fail($sformatf("same-cycle step %0d: %0d failure reports and %0d writes seen, want 1 and 1", delay,
                       failures.size(), writes.size()));
      end else begin
        relation = int'(writes[0] - failures[0]);
        if (kept != (relation <= 0)) begin
          fail($sformatf("same-cycle step %0d: clear at edge %0d, %s at edge %0d, register reads %08h", delay,
                         writes[0], machine_check ? "machine check" : "failure", failures[0], data));
        end
      end
    end
    $display("%s step %0d: clear %s the %s, register reads %08h", machine_check ? "MCHK_FIRST" : "ERR_FIRST",
             delay, (relation == 9999) ? "unprobed against" :
             (relation == 0) ? "in the same cycle as" :
             (relation > 0) ? $sformatf("%0d cycles after", relation) : $sformatf("%0d cycles before", -relation),
             machine_check ? "machine check" : "failure", data);
  endtask

  task automatic same_cycle_sweep(bit machine_check);
    int relation;
    bit kept;
    int same;
    int kept_steps;
    string name;
    name = machine_check ? "MCHK_FIRST" : "ERR_FIRST";
    same = 0;
    kept_steps = 0;
    for (int delay = 0; delay < SWEEP; delay++) begin
      same_cycle_step(machine_check, delay, relation, kept);
      same += int'(relation == 0);
      kept_steps += int'(kept);
    end
    if (kept_steps == 0 || kept_steps == SWEEP) begin
      fail($sformatf("%s: the sweep kept the new value in %0d of %0d steps, so it missed the failure", name,
                     kept_steps, SWEEP));
    end
    if (u_probe.available) begin
      if (same == 0) begin
        fail($sformatf("%s: no step of the sweep met the failure in one cycle", name));
      end
      $display("%s: the clear met the %s in the same cycle in %0d of %0d steps", name,
               machine_check ? "machine check" : "failure", same, SWEEP);
    end else begin
      $display("%s: no probes in this run, so the same-cycle meeting is shown by the RTL run only", name);
    end
  endtask

  task automatic test_same_cycle();
    void'($value$plusargs("err_write_delay=%d", err_write_delay));
    void'($value$plusargs("mchk_write_delay=%d", mchk_write_delay));
    env.load_all_tables();
    prefetch = 1'b0;
    dirty_pad = 1'b0;
    clear_all();
    same_cycle_sweep(1'b0);
    same_cycle_sweep(1'b1);
    finish_bench();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Resets in mid-traffic with both registers valid, read in the first cycle after the reset

  task automatic both_valid(output logic [31:0] err_value, output logic [31:0] mchk_value_out);
    seu_tb_op o;
    clear_all();
    o = env.srst_op(11, 1500, -1);
    mchk_by_injection(o, CHK_UPDATE, 3, "sticky update check");
    err_value = err_first_value(CHK_UPDATE, 3);
    mchk_value_out = mchk_value(CHK_UPDATE, o.iss.tag);
    expect_first(err_value, mchk_value_out, "before the reset");
  endtask

  // replays widens the latency bound of each operation for an injected one-shot failure
  task automatic traffic(int count, int replays = 0);
    seu_tb_op o;
    for (int i = 0; i < count; i++) begin
      case (i % 3)
        0: o = env.srst_op(range(0, LANES - 1), range(100, 600), -1);
        1: o = env.tr_op(2'(range(0, 2)), range(0, LANES - 1), range(100, 600));
        default: o = env.trt_op(2'd1, range(0, LANES - 1), range(100, 600), -1);
      endcase
      o.replays = replays;
      submit(o);
    end
  endtask

  // The core reset ends at the first falling core_clk edge after an ahb_hclk edge, with the reads already
  // queued, so that the next ahb_hclk edge samples the first read's address phase. The reads are queued at the
  // falling edge itself, because that edge can fall less than the settling step before the ahb_hclk edge, and a
  // read queued after it would start one ahb_hclk cycle late.
  task automatic release_core_with_reads();
    realtime next_hclk;
    @(posedge ahb_hclk);
    next_hclk = $realtime + hclk_period_ns;
    forever begin
      @(negedge core_clk);
      if ($realtime + period_ns > next_hclk) begin
        break;
      end
    end
    queue_reads();
    #0.05;
    req_core_rst_n = 1'b1;
    wait (core_rst_n === 1'b1);
    #0.01;
  endtask

  task automatic test_reset_core();
    logic [31:0] err_value;
    logic [31:0] mchk_held;
    seu_tb_ahb_request open_read;

    env.load_all_tables();
    both_valid(err_value, mchk_held);

    // Traffic and an open register read when the reset comes
    submit(env.tr_op(2'd0, 5, 3000));
    traffic(4);
    env.tick(range(40, 90));
    open_read = ahb.request(1'b0, REG_ERR_LOG, 32'h0, 3'd2, 1'b1, 2'b10);
    env.hclk_tick(2);
    req_core_rst_n = 1'b0;
    env.tick(6);
    while (!open_read.done) begin
      env.hclk_tick(1);
    end
    release_core_with_reads();
    traffic(6);
    read_after_reset(32'h0, 32'h0, core_rise_edge, 8, "after a core reset");
    if (first_address_edge != core_rise_edge) begin
      fail($sformatf("the first read's address phase came %0d ahb_hclk edges after the core reset ended, want 0",
                     first_address_edge - core_rise_edge));
    end
    env.wait_done();
    expect_first(32'h0, 32'h0, "after a core reset and more traffic");
    expect_logs(32'h0, 32'h0, "after a core reset and more traffic");
    finish_bench();
  endtask

  task automatic test_reset_ahb();
    logic [31:0] err_value;
    logic [31:0] mchk_held;
    seu_tb_ahb_request open_read;
    longint rise;

    env.load_all_tables();
    both_valid(err_value, mchk_held);

    // Traffic, a failure while it runs, and an open register read when the AHB reset comes
    env.reg_write(REG_ERR_INJ, env.err_inj(1'b1, 1'b0, CHK_OP1_PAR, 1));
    traffic(9, 1);
    env.tick(range(40, 90));
    open_read = ahb.request(1'b0, REG_ID, 32'h0, 3'd2, 1'b1, 2'b10);
    env.hclk_tick(2);
    req_ahb_hresetn = 1'b0;
    env.hclk_tick(5);
    rise = ahb_rise_edge;
    req_ahb_hresetn = 1'b1;
    queue_reads();
    wait (ahb_rise_edge != rise);
    read_after_reset(err_value, mchk_held, ahb_rise_edge, 16, "after an AHB reset");
    if (first_address_edge != ahb_rise_edge + 1) begin
      fail($sformatf("the first read's address phase came %0d ahb_hclk edges after the AHB reset ended, want 1",
                     first_address_edge - ahb_rise_edge));
    end
    env.wait_done();
    env.reg_write(REG_ERR_INJ, 32'h0);
    expect_first(err_value, mchk_held, "after an AHB reset and more traffic");
    finish_bench();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Run

  initial begin
    int unsigned seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "id";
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
    bench_up = 1'b1;
    $display("test %s, seed %0d, %0d lanes, core_clk %0.3f ns, probes %s", test_name, seed, LANES, period_ns,
             u_probe.available ? "on" : "off");
    env.start_up();
    case (test_name)
      "id":          test_id();
      "two_checks":  test_two_checks();
      "two_mchk":    test_two_mchk();
      "idle_clear":  test_idle_clear();
      "same_cycle":  test_same_cycle();
      "reset_core":  test_reset_core();
      "reset_ahb":   test_reset_ahb();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  end

endmodule
