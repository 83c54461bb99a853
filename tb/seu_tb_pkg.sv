// Shared state of the SEU testbench: operations, settings, random numbers and error count
`timescale 1ns/1ps
package seu_tb_pkg;

  import seu_model_pkg::*;

  // Index of the current core_clk edge, advanced at the start of each step
  longint cycle = 0;
  int     errors = 0;
  int     error_limit = 20;
  string  test_name;

  // Work seen, for the closing summary
  int  results_checked = 0;
  int  mchk_results = 0;
  int  store_beats = 0;
  int  stops_seen = 0;
  int  beats_taken = 0;
  int  ahb_transfers = 0;
  int  ahb_errors = 0;

  // Edges fully stepped, which the tests wait on. They advance after all of
  // an edge's work, so that a waiting test never sees half a step.
  longint core_count = 0;
  longint hclk_count = 0;

  // Pins that the tests drive; the top module copies them at the next edge
  logic   req_core_rst_n = 1'b0;
  logic   req_ahb_hresetn = 1'b0;
  logic   req_bist_mode = 1'b0;
  logic   req_bist_start = 1'b0;

  // Pins that the tests read, as sampled at the last edge
  logic   pin_bist_done = 1'b0;
  logic   pin_bist_fail = 1'b0;
  longint bist_done_edge = -1;
  longint bist_start_edge = -1;     // first edge that sampled bist_start high
  longint release_edge = -1;        // first edge that sampled core_rst_n high after a reset

  // Random numbers from the run's seed. The tests, the core clock step and the
  // fabric clock step draw from separate generators, so that the order in which
  // a simulator runs their processes changes no sequence.
  class seu_tb_random;
    logic [63:0] state;

    function new(int unsigned seed, int unsigned stream);
      logic [31:0] low;
      low = seed * 32'h85EBCA6B + stream * 32'hC2B2AE35;
      state = 64'h9E3779B97F4A7C15 ^ {seed ^ stream, low};
      if (state == 0) begin
        state = 64'h1;
      end
    endfunction

    function logic [63:0] next64();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int unsigned next32();
      logic [63:0] r;
      r = next64();
      return r[63:32];
    endfunction

    // Uniform in lo..hi, both included
    function int range(int lo, int hi);
      int unsigned span;
      if (hi <= lo) begin
        return lo;
      end
      span = hi - lo + 1;
      return lo + int'(next32() % span);
    endfunction

    // True with probability percent / 100
    function bit chance(int percent);
      return int'(next32() % 100) < percent;
    endfunction
  endclass

  seu_tb_random test_rng;
  seu_tb_random step_rng;
  seu_tb_random hclk_rng;

  function automatic void seed_random(int unsigned seed);
    test_rng = new(seed, 1);
    step_rng = new(seed, 2);
    hclk_rng = new(seed, 3);
  endfunction

  function automatic logic [63:0] rand64();
    return test_rng.next64();
  endfunction

  function automatic int unsigned rand32();
    return test_rng.next32();
  endfunction

  function automatic int range(int lo, int hi);
    return test_rng.range(lo, hi);
  endfunction

  function automatic bit chance(int percent);
    return test_rng.chance(percent);
  endfunction

  function automatic line_t rand_line();
    line_t d;
    for (int i = 0; i < LANES / 8; i++) begin
      d[64*i +: 64] = rand64();
    end
    return d;
  endfunction

  function automatic void fail(string msg);
    errors++;
    $display("BENCH ERROR at %0t, cycle %0d: %s", $realtime, cycle, msg);
  endfunction

  function automatic void finish_run();
    if (errors > 0) begin
      $display("BENCH FAIL: %s, %0d errors", test_name, errors);
      $fatal(1, "%0d errors", errors);
    end
    $display("checked %0d results (%0d machine checks), %0d operand beats, %0d store beats, %0d stops, %0d AHB transfers (%0d ERROR)",
             results_checked, mchk_results, beats_taken, store_beats, stops_seen, ahb_transfers, ahb_errors);
    $display("BENCH PASS");
    $finish;
  endfunction

  // Bench settings, changed by the tests
  int  gap1_percent = 0;            // chance of an idle cycle before an operand 1 beat
  int  gap2_percent = 0;
  int  store_ready_percent = 0;     // chance that ls_st_ready is high in a cycle
  int  store_stall_max = 0;         // longest ls_st_ready low stretch, 0 for none
  bit  prefetch = 1'b0;             // beats may start before the issue transfer
  bit  dirty_pad = 1'b0;            // bytes outside an operand carry random data and parity
  int  issue_gap_max = 0;           // idle cycles before an issue
  int  max_latency = 10;            // error-free latency bound
  bit  checks_on = 1'b0;            // output checks run only after a reset has acted
  bit  trace = 1'b0;                // print every result

  // Figures
  int  worst_latency = -1;
  int  worst_retry_latency = -1;
  int  stop_with_last = 0;          // stops that met the stream's own last beat
  int  stop_after_last = 0;         // stops that came after every stream had ended

  // One planned operation and what has been seen of it
  class seu_tb_op;
    int          seq;
    seu_issue_t  iss;
    seu_sticky_t sticky;
    int          replays;          // injected one-shot failures on it
    int          store_fail_line;  // line that fails at the queue head, or -1
    int          gap[2][int];      // extra idle cycles before a beat, by port and beat
    lanes_t      bad_par[2][int];  // lanes whose parity bit is inverted, by port and beat
    logic [32:0] bad_iss_par;      // iss_par bits inverted at the issue
    int          stop_hold[2];     // idle cycles before the beat that a stop makes last, by port

    bit          issued;
    longint      issue_cycle;
    seu_expect   x;
    longint      beat_cycle[2][$];
    bit          ended[2];
    bit          stop_seen;
    longint      stop_cycle;
    bit          result_seen;
    longint      result_cycle;
    seu_result_t got;
    int          results;
    bit          store_done;
    longint      store_done_cycle;
    int          store_beats;
    bit          store_mchk_due;
    bit          store_mchk_seen;
    bit          abandoned;

    function new();
      bad_iss_par = '0;
      store_fail_line = -1;
      issue_cycle = -1;
      result_cycle = -1;
      store_done_cycle = -1;
      stop_cycle = -1;
    endfunction

    function longint beats(int port);
      if (port == 0) begin
        return op_reads_op1(iss.op) ? beat_count(iss.op1_addr, iss.op1_len) : 0;
      end
      return op_reads_op2(iss.op, iss.tload) ? beat_count(iss.op2_addr, iss.op2_len) : 0;
    endfunction

    function logic [63:0] stream_addr(int port);
      return (port == 0) ? iss.op1_addr : iss.op2_addr;
    endfunction

    function logic [63:0] stream_len(int port);
      return (port == 0) ? iss.op1_len : iss.op2_len;
    endfunction

    function bit is_tr();
      return iss.op == OP_TR;
    endfunction

    function bit loads_table();
      return iss.tload && (iss.op == OP_TR || iss.op == OP_TRT);
    endfunction

    // The operation is over and the next may be issued
    function bit finished();
      if (abandoned) begin
        return 1'b1;
      end
      if (!issued || !result_seen) begin
        return 1'b0;
      end
      if (is_tr() && !store_done) begin
        return 1'b0;
      end
      if (store_mchk_due && !store_mchk_seen) begin
        return 1'b0;
      end
      return 1'b1;
    endfunction

    function string name();
      string s;
      string ops[4] = '{"CUSE", "TR", "TRT", "SRST"};
      s = $sformatf("%s tag %0d (#%0d)", ops[iss.op], iss.tag, seq);
      return s;
    endfunction
  endclass

  seu_model model;

  // Every operation planned since the last reset, in issue order
  seu_tb_op plan[$];
  int       next_seq = 0;
  logic [7:0] next_tag = 8'h00;

  // Allocation of fresh memory regions
  logic [63:0] alloc_next = 64'h0000_1000_0000_0000;

  function automatic logic [63:0] alloc(longint bytes, int offset);
    logic [63:0] a;
    a = alloc_next + 64'(offset);
    alloc_next = line_base(alloc_next + 64'(offset) + 64'(bytes) + 64'd95);
    return a;
  endfunction

  function automatic void fill_random(logic [63:0] addr, longint bytes);
    for (longint i = 0; i < bytes; i++) begin
      model.write_byte(addr + 64'(i), 8'(rand32()));
    end
  endfunction

  function automatic seu_tb_op new_op(logic [1:0] op, logic [63:0] a1, logic [63:0] l1, logic [63:0] a2,
                                      logic [63:0] l2, logic [7:0] char_byte, logic [1:0] ctx, logic tload);
    seu_tb_op o;
    o = new();
    o.iss.op = op;
    o.iss.op1_addr = a1;
    o.iss.op1_len = l1;
    o.iss.op2_addr = a2;
    o.iss.op2_len = l2;
    o.iss.char_byte = char_byte;
    o.iss.ctx = ctx;
    o.iss.tload = tload;
    return o;
  endfunction

  function automatic void submit(seu_tb_op o);
    o.seq = next_seq++;
    o.iss.tag = next_tag++;
    plan.push_back(o);
  endfunction

  // Operations waiting for issue or not yet finished
  function automatic int open_ops();
    int n;
    n = 0;
    foreach (plan[i]) begin
      if (!plan[i].finished()) begin
        n++;
      end
    end
    return n;
  endfunction

endpackage
