// Fault-injection run of the checked datapath (*Design review*, DR-11)
//
// Counting retries. A replay reads the beat again from the staging ring, so it does not show on the operand streams.
// The bench counts failures two ways and requires both to agree: ERR_LOG.COUNT read over AHB after the operation
// (failures since the log was cleared before it), and the pulses of the unit's failure report register that feeds
// ERR_LOG (u_ctrl.err_valid, kept by name in the netlist), sampled at every falling edge. Every failure but the
// eighth is followed by one replay, so a one-cycle fault shows 1 failure and 1 replay, and a held fault 8 failures,
// 7 retries and the machine check.
//
// Hierarchical names. With +define+FAULT_GATES the routed netlist's names are used, where every flop is a scan flop
// with only an inverted output (QN), so a register is forced at its QN pin with the inverted value. The adder and the
// second carry network are combinational and their nets have generated names there, so cases a and b run on the RTL
// only, and the netlist run says so. Case e takes lane 20 at 32 lanes and lane 10 at 16, and case b the carry into
// the bit above the lane offset (bit 6 at 32 lanes, bit 5 at 16).
`timescale 1ns/1ps

`ifndef SEU_TOP
`define SEU_TOP seu
`endif

`ifdef FAULT_GATES
`ifdef SEU_CORE
  `define FAULT_NETLIST_PREFIX "u_seu."
  `define FAULT_SITE_C        dut.\u_seu.g_lane[3].u_lane.u_cmp_a/equal$_DFF_P_ .QN
  `define FAULT_SITE_D        dut.\u_seu.g_lane[9].u_lane.u_cmp_b/terminator_hit$_DFF_P_ .QN
  `define FAULT_SITE_E        dut.\u_seu.g_lane[10].u_lane.op2_delayed[3]$_DFF_P_ .QN
  `define FAULT_ERR_REPORT    (~dut.\u_seu.u_ctrl.err_valid$_SDFF_PP0_ .QN)
`else
  `define FAULT_NETLIST_PREFIX ""
  `define FAULT_SITE_C        dut.\g_lane[3].u_lane.u_cmp_a/equal$_DFF_P_ .QN
  `define FAULT_SITE_D        dut.\g_lane[9].u_lane.u_cmp_b/terminator_hit$_DFF_P_ .QN
  `define FAULT_SITE_E        dut.\g_lane[20].u_lane.op2_delayed[3]$_DFF_P_ .QN
  `define FAULT_ERR_REPORT    (~dut.\u_ctrl.err_valid$_SDFF_PP0_ .QN)
`endif
  `define FAULT_LEVEL(v)      (~(v))
`else
`ifdef SEU_CORE
  `define FAULT_CORE          dut.`SEU_CORE
`else
  `define FAULT_CORE          dut
`endif
  `define FAULT_SITE_A        `FAULT_CORE.u_progress.g_field[3].g_decided.u_decided.low_sum[10]
  `define FAULT_SITE_B        `FAULT_CORE.u_progress.g_field[3].u_step.u_carry.carry[CARRY_BIT]
  `define FAULT_SITE_C        `FAULT_CORE.g_lane[3].u_lane.u_cmp_a.equal
  `define FAULT_SITE_D        `FAULT_CORE.g_lane[9].u_lane.u_cmp_b.terminator_hit
  `define FAULT_SITE_E        `FAULT_CORE.g_lane[E_LANE].u_lane.op2_delayed[3]
  `define FAULT_ERR_REPORT    (`FAULT_CORE.u_ctrl.err_valid)
  `define FAULT_LEVEL(v)      (v)
`endif

// A forced pin holds the constant for a stuck-at value v of the RTL signal (inverted on a netlist QN pin)
`define FAULT_FORCE(net, v) \
  if (`FAULT_LEVEL(v) === 1'b1) force net = 1'b1; else force net = 1'b0;

module seu_fault_tb;

  import seu_model_pkg::*;
  import seu_tb_pkg::*;
  import seu_tb_lsu_pkg::*;
  import seu_tb_issue_pkg::*;
  import seu_tb_ahb_pkg::*;
  import seu_tb_env_pkg::*;

  // ---------------------------------------------------------------------------------------------
  // Clocks, ports and the unit, as in tb/seu_tb.sv

  real  period_ns = 0.851;
  logic core_clk = 1'b0;
  logic ahb_hclk = 1'b0;

  initial begin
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

  seu_tb_env env;
  bit        bench_up = 1'b0;
  longint    watchdog_cycles = 200000 * 32 / LANES;

  logic   reset_prev = 1'b1;
  bit     in_reset = 1'b0;
  longint reset_edges = 0;

  // Results as seen on the pins, by tag, for the comparison with the fault-free run
  seu_result_t seen_result[int];
  longint      seen_cycle[int];

  // Scan and test mode stay off: functional runs only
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
  endfunction

  // One core_clk edge: the sign-off bench's step, less the pass-through and BIST checks, plus the result capture
  function automatic void core_step();
    logic        r1;
    logic        r2;
    logic        ir;
    seu_result_t got;

    in_reset = (reset_prev === 1'b0);
    if (in_reset) begin
      reset_edges++;
      checks_on = 1'b1;
    end else if (reset_edges > 0) begin
      reset_edges = 0;
    end

    if (checks_on && !in_reset) begin
      if ($isunknown({iss_ready, ls_op1_ready, ls_op2_ready, res_valid, ls_st_valid, ls_op_stop})) begin
        fail("a ready or valid output is unknown");
      end
      check_zero_when_idle();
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
        seen_result[int'(res_tag)] = got;
        seen_cycle[int'(res_tag)] = cycle;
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

    if (core_rst_n === 1'b1 && reset_prev === 1'b0) begin
      release_edge = cycle;
    end

    if (cycle > watchdog_cycles) begin
      $display("FAIL fault_inject: watchdog, still running after %0d cycles", watchdog_cycles);
      $fatal(1, "watchdog");
    end
  endfunction

  always @(posedge core_clk) begin
    if (bench_up) begin
      cycle = cycle + 1;
      core_step();
      reset_prev <= core_rst_n;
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
    end
  end

  logic ahb_reset_prev = 1'b1;

  always @(posedge ahb_hclk) begin
    if (bench_up) begin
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
  // Fault sites

  localparam int E_LANE = 20 * LANES / 32;
  localparam int CARRY_BIT = $clog2(LANES) + 1;

  localparam int SITE_A = 0;
  localparam int SITE_B = 1;
  localparam int SITE_C = 2;
  localparam int SITE_D = 3;
  localparam int SITE_E = 4;
  localparam int SITES = 5;

  // Failure reports of the unit, one a failed check, counted at every falling edge
  int err_reports = 0;

  always @(negedge core_clk) begin
    if (bench_up && `FAULT_ERR_REPORT === 1'b1) begin
      err_reports++;
    end
  end

  // Whether the site's name is kept in the design simulated
  function automatic bit site_named(int site);
`ifdef FAULT_GATES
    return site >= SITE_C;
`else
    return 1'b1;
`endif
  endfunction

  function automatic string site_path(int site);
`ifdef FAULT_GATES
    case (site)
      SITE_A: return "u_progress.g_field[3].g_decided.u_decided.low_sum[10]: seu_offset_update is flattened and its nets renamed";
      SITE_B: return $sformatf("u_progress.g_field[3].u_step.u_carry.carry[%0d]: the kept seu_carry_net's nets are named u_carry/_NNN_",
                               CARRY_BIT);
      SITE_C: return {"\\", `FAULT_NETLIST_PREFIX, "g_lane[3].u_lane.u_cmp_a/equal$_DFF_P_ .QN (inverted)"};
      SITE_D: return {"\\", `FAULT_NETLIST_PREFIX, "g_lane[9].u_lane.u_cmp_b/terminator_hit$_DFF_P_ .QN (inverted)"};
      default: return $sformatf("\\%sg_lane[%0d].u_lane.op2_delayed[3]$_DFF_P_ .QN (inverted)", `FAULT_NETLIST_PREFIX, E_LANE);
    endcase
`else
    case (site)
      SITE_A: return "u_progress.g_field[3].g_decided.u_decided.low_sum[10]";
      SITE_B: return $sformatf("u_progress.g_field[3].u_step.u_carry.carry[%0d]", CARRY_BIT);
      SITE_C: return "g_lane[3].u_lane.u_cmp_a.equal";
      SITE_D: return "g_lane[9].u_lane.u_cmp_b.terminator_hit";
      default: return $sformatf("g_lane[%0d].u_lane.op2_delayed[3]", E_LANE);
    endcase
`endif
  endfunction

  // Value of the RTL signal at the site now
  function automatic logic site_value(int site);
    case (site)
`ifndef FAULT_GATES
      SITE_A: return `FAULT_SITE_A;
      SITE_B: return `FAULT_SITE_B;
`endif
      SITE_C: return `FAULT_LEVEL(`FAULT_SITE_C);
      SITE_D: return `FAULT_LEVEL(`FAULT_SITE_D);
      SITE_E: return `FAULT_LEVEL(`FAULT_SITE_E);
      default: return 1'bx;
    endcase
  endfunction

  task automatic site_force(int site, bit value);
    case (site)
`ifndef FAULT_GATES
      SITE_A: begin `FAULT_FORCE(`FAULT_SITE_A, value) end
      SITE_B: begin `FAULT_FORCE(`FAULT_SITE_B, value) end
`endif
      SITE_C: begin `FAULT_FORCE(`FAULT_SITE_C, value) end
      SITE_D: begin `FAULT_FORCE(`FAULT_SITE_D, value) end
      SITE_E: begin `FAULT_FORCE(`FAULT_SITE_E, value) end
      default: ;
    endcase
  endtask

  task automatic site_release(int site);
    case (site)
`ifndef FAULT_GATES
      SITE_A: release `FAULT_SITE_A;
      SITE_B: release `FAULT_SITE_B;
`endif
      SITE_C: release `FAULT_SITE_C;
      SITE_D: release `FAULT_SITE_D;
      SITE_E: release `FAULT_SITE_E;
      default: ;
    endcase
  endtask

  // A released RTL register keeps the forced value until its next assignment, so it is released at the edge that
  // samples it, before that edge's update. A net returns to its driver at once, so it is released after that edge.
  function automatic bit site_is_register(int site);
`ifdef FAULT_GATES
    return 1'b0;
`else
    return site >= SITE_C;
`endif
  endfunction

  task automatic release_after_edge(int site);
    @(posedge core_clk);
    if (site_is_register(site)) begin
      site_release(site);
    end else begin
      #(period_ns / 4.0);
      site_release(site);
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Cases

  typedef struct {
    string name;
    int    site;
    bit    stuck;      // stuck-at value of the RTL signal
    logic [1:0] op;
    int    beat;       // aligned beat on which the faulty value first differs from the good one
    int    stage;      // edge, counted from the beat's transfer at the pins, that samples the site for that beat
    int    check;      // check number that must fail
    int    log_beat;   // BEAT of ERR_LOG for that failure (0 for the result field check)
    int    model_check;// check given to the model's sticky failure of the beat
  } fault_case_t;

  fault_case_t cases[SITES];

  function automatic void define_cases();
    // Deciding update of the operand 2 length: the low ten bits have no borrow (carry 1), and a carry stuck at 0
    // picks the upper bits less one. Under 1 KB that flips bits 10 to 63, an even count in every byte, so byte
    // parity cannot see it and only the carry compare fails the result check (check 7, counted as a failure of the
    // deciding beat). The model takes the deciding beat's failure as its sticky beat. +a_length=N sets the length
    // (1224, with bit 10 set, flips one bit and is caught by parity as well).
    cases[SITE_A] = '{"a_adder_carry", SITE_A, 1'b0, OP_SRST, 2, 5, CHK_RESULT, 0, CHK_UPDATE};
    // Operand 2 length step (add -LANES): the carry into bit CARRY_BIT is the length's bit below it, 1 on beat 0
    // and 0 on beat 1
    cases[SITE_B] = '{"b_carry_net", SITE_B, 1'b1, OP_SRST, 1, 5, CHK_UPDATE, 1, CHK_UPDATE};
    // Lane 3 holds equal bytes in every beat but beat 2, so copy a's equal stuck at 1 first differs there
    cases[SITE_C] = '{"c_equal_copy", SITE_C, 1'b1, OP_CUSE, 2, 4, CHK_EQUAL, 2, CHK_EQUAL};
    // The terminator lies in lane 9 of beat 3 only, so copy b's terminator hit stuck at 0 first differs there
    cases[SITE_D] = '{"d_term_copy", SITE_D, 1'b0, OP_SRST, 3, 4, CHK_TERM, 3, CHK_TERM};
    // Bit 3 of lane E_LANE's operand 2 byte is 1 in every beat but beat 2
    cases[SITE_E] = '{"e_operand_bit", SITE_E, 1'b1, OP_SRST, 2, 3, CHK_OP2_PAR, 2, CHK_OP2_PAR};
  endfunction

  // Operands of a case, written into the model's memory
  logic [63:0] case_a1[SITES];
  logic [63:0] case_l1[SITES];
  logic [63:0] case_a2[SITES];
  logic [63:0] case_l2[SITES];
  logic [7:0]  case_char[SITES];

  // A byte that is not c
  function automatic logic [7:0] other_than(logic [7:0] c);
    logic [7:0] b;
    b = 8'(rand32());
    return (b == c) ? ~c : b;
  endfunction

  task automatic build_operands(int site);
    logic [63:0] a1;
    logic [63:0] a2;
    longint      l2;
    logic [7:0]  c;
    logic [7:0]  b;
    longint      where;
    c = 8'h3C;
    case (site)
      SITE_A, SITE_B, SITE_D, SITE_E: begin
        // SRST over an aligned operand 2, the terminator at most once
        case (site)
          SITE_A: begin
            // L2 less two beats (136 at 32 lanes, 168 at 16): no borrow out of bits 9:0 from lane 5, upper bits
            // zero
            l2 = 200;
            void'($value$plusargs("a_length=%d", l2));
            where = 2 * LANES + 5;
          end
          // 300 = 1_0010_1100b at 32 lanes (bit 5 set, then clear), 284 = 1_0001_1100b at 16 (bit 4)
          SITE_B: begin l2 = 268 + LANES; where = -1; end
          SITE_D: begin l2 = 400;  where = 3 * LANES + 9; end
          default: begin l2 = 250; where = 4 * LANES + 11; end
        endcase
        a2 = alloc(l2, 0);
        for (longint i = 0; i < l2; i++) begin
          b = other_than(c);
          if (site == SITE_E && i % LANES == E_LANE) begin
            // bit 3 set in every beat but beat 2
            b[3] = (i / LANES != 2);
            if (b == c) begin
              b[7] = ~b[7];
            end
          end
          model.write_byte(a2 + 64'(i), b);
        end
        if (where >= 0) begin
          model.write_byte(a2 + 64'(where), c);
        end
        case_a1[site] = 64'h0000_2000_0000_0040;
        case_l1[site] = 64'd77;
        case_a2[site] = a2;
        case_l2[site] = 64'(l2);
        case_char[site] = c;
      end
      default: begin
        // CUSE of two aligned 200-byte operands that differ everywhere but in lane 3 of beats other than beat 2;
        // no run of 20 equal positions, and position 199 differs: cc 2
        a1 = alloc(200, 0);
        a2 = alloc(200, 0);
        for (longint i = 0; i < 200; i++) begin
          b = 8'(rand32());
          model.write_byte(a1 + 64'(i), b);
          if (i % LANES == 3 && i / LANES != 2) begin
            model.write_byte(a2 + 64'(i), b);
          end else begin
            model.write_byte(a2 + 64'(i), b ^ 8'(range(1, 255)));
          end
        end
        case_a1[site] = a1;
        case_l1[site] = 64'd200;
        case_a2[site] = a2;
        case_l2[site] = 64'd200;
        case_char[site] = 8'd20;
      end
    endcase
  endtask

  function automatic seu_tb_op case_op(int site);
    return new_op(cases[site].op, case_a1[site], case_l1[site], case_a2[site], case_l2[site], case_char[site],
                  2'd0, 1'b0);
  endfunction

  // Edge at which the aligned beat was transferred on every stream that the operation reads, or -1
  function automatic longint beat_edge(seu_tb_op o, int beat);
    longint t;
    t = -1;
    for (int p = 0; p < 2; p++) begin
      if (o.beats(p) == 0) begin
        continue;
      end
      if (o.beat_cycle[p].size() <= beat) begin
        return -1;
      end
      if (o.beat_cycle[p][beat] > t) begin
        t = o.beat_cycle[p][beat];
      end
    end
    return t;
  endfunction

  function automatic logic [31:0] err_log_word(int check, int beat, int count);
    return {1'b1, 3'b000, 4'(check), 16'(beat), 8'(count)};
  endfunction

  // Outcome of a run
  typedef struct {
    bit    detected;
    bit    placed;     // the pulse met the target beat with a value that differs from the good one
    bit    right;
    string line;
    string why;
  } run_outcome_t;

  function automatic string outcome_line(run_outcome_t r, string good_line);
    if (r.right) begin
      return good_line;
    end
    if (!r.placed) begin
      return $sformatf("not activated, so not a test of the check: %s", r.why);
    end
    return r.detected ? $sformatf("detected with the wrong outcome: %s", r.why) : $sformatf("NOT detected: %s", r.why);
  endfunction

  task automatic clear_logs();
    env.reg_write(REG_ERR_LOG, 32'h0);
    env.reg_write(REG_MCHK_LOG, 32'h0);
  endtask

  task automatic run_clean(int site, output seu_tb_op o);
    int errors_before;
    errors_before = errors;
    o = case_op(site);
    submit(o);
    env.wait_done();
    if (!o.result_seen || errors != errors_before) begin
      fail($sformatf("%s: the fault-free run is wrong", cases[site].name));
    end
  endtask

  // The fault forced for exactly one cycle: from the falling edge before the edge that samples the site for the
  // target beat, to that edge
  task automatic run_pulse(int site, seu_tb_op clean, output run_outcome_t r);
    fault_case_t fc;
    seu_tb_op    o;
    longint      t;
    longint      waited;
    logic        good;
    logic        after;
    logic [31:0] err_log;
    logic [31:0] mchk_log;
    int          errors_before;
    int          reports;
    seu_result_t want;
    seu_result_t got;
    int          later;

    fc = cases[site];
    r.detected = 1'b0;
    r.placed = 1'b1;
    r.right = 1'b1;
    r.why = "";
    errors_before = errors;
    clear_logs();
    env.tick(4);
    reports = err_reports;

    o = case_op(site);
    o.replays = 1;
    submit(o);

    t = -1;
    waited = 0;
    while (t < 0 && waited < 5000) begin
      env.tick(1);
      waited++;
      t = beat_edge(o, fc.beat);
    end
    if (t < 0) begin
      r.placed = 1'b0;
      r.right = 1'b0;
      r.why = $sformatf("beat %0d never reached the pins", fc.beat);
    end else begin
      wait (core_count >= t + fc.stage - 1);
      @(negedge core_clk);
      good = site_value(site);
      site_force(site, fc.stuck);
      release_after_edge(site);
      @(negedge core_clk);
      after = site_value(site);
      if (good !== ~fc.stuck) begin
        r.placed = 1'b0;
        r.right = 1'b0;
        r.why = $sformatf("not activated: %s was %b on beat %0d, the stuck value is %b", site_path(site), good,
                          fc.beat, fc.stuck);
      end else if ($isunknown(after)) begin
        r.placed = 1'b0;
        r.right = 1'b0;
        r.why = $sformatf("%s unknown after the release", site_path(site));
      end
    end
    env.wait_done();
    reports = err_reports - reports;

    env.reg_read(REG_ERR_LOG, err_log);
    env.reg_read(REG_MCHK_LOG, mchk_log);
    r.detected = (err_log[7:0] != 8'd0) || (reports != 0);

    got = seen_result[int'(o.iss.tag)];
    want = seen_result[int'(clean.iss.tag)];
    want.tag = got.tag;
    later = int'((seen_cycle[int'(o.iss.tag)] - o.issue_cycle) - (seen_cycle[int'(clean.iss.tag)] - clean.issue_cycle));

    if (r.why != "") begin
      // placement failed; reported as is
    end else if (!r.detected) begin
      r.right = 1'b0;
      r.why = $sformatf("ERR_LOG %08h, no failure report, result mchk %b", err_log, got.mchk);
    end else if (err_log !== err_log_word(fc.check, fc.log_beat, 1) || reports != 1) begin
      r.right = 1'b0;
      r.why = $sformatf("ERR_LOG %08h with %0d failure reports, want %08h (check %0d beat %0d, 1 failure)", err_log,
                        reports, err_log_word(fc.check, fc.log_beat, 1), fc.check, fc.log_beat);
    end else if (mchk_log[31] !== 1'b0 || got.mchk !== 1'b0) begin
      r.right = 1'b0;
      r.why = $sformatf("a one-cycle fault ended in a machine check (MCHK_LOG %08h)", mchk_log);
    end else if (!o.result_seen || got !== want) begin
      r.right = 1'b0;
      r.why = "the result differs from the fault-free run's";
    end else if (errors != errors_before) begin
      r.right = 1'b0;
      r.why = $sformatf("%0d bench errors (model comparison, latency or pins)", errors - errors_before);
    end
    r.line = outcome_line(r, $sformatf("detected, replayed 1x, result equal (check %0d beat %0d in ERR_LOG, 1 failure report; result equal to the model and to the fault-free run, %0d cycles later)",
                                       fc.check, fc.log_beat, later));
  endtask

  // The fault held through the operation, from before its issue to after its result
  task automatic run_held(int site, output run_outcome_t r);
    fault_case_t fc;
    seu_tb_op    o;
    seu_sticky_t st;
    logic [31:0] err_log;
    logic [31:0] mchk_log;
    int          errors_before;
    int          reports;
    seu_result_t got;
    logic [63:0] done;
    logic [63:0] want_a1;
    logic [63:0] want_l1;
    logic [63:0] want_a2;
    logic [63:0] want_l2;

    fc = cases[site];
    r.detected = 1'b0;
    r.placed = 1'b1;
    r.right = 1'b1;
    r.why = "";
    errors_before = errors;
    clear_logs();
    env.tick(4);

    o = case_op(site);
    st.valid = 1'b1;
    st.check = 4'(fc.model_check);
    st.beat = 16'(fc.beat);
    o.sticky = st;

    @(negedge core_clk);
    site_force(site, fc.stuck);
    reports = err_reports;
    submit(o);
    env.wait_done();
    reports = err_reports - reports;
    @(negedge core_clk);
    site_release(site);
    env.tick(4);

    env.reg_read(REG_ERR_LOG, err_log);
    env.reg_read(REG_MCHK_LOG, mchk_log);
    got = seen_result[int'(o.iss.tag)];
    r.detected = (err_log[7:0] != 8'd0) || (reports != 0);

    // Fields as after the last committed beat, the one before the failing beat
    done = 64'(fc.beat) * 64'(LANES);
    want_a1 = o.iss.op1_addr;
    want_l1 = o.iss.op1_len;
    want_a2 = o.iss.op2_addr + done;
    want_l2 = o.iss.op2_len - done;
    if (o.iss.op == OP_CUSE) begin
      want_a1 = o.iss.op1_addr + done;
      want_l1 = o.iss.op1_len - done;
    end

    if (!r.detected) begin
      r.right = 1'b0;
      r.why = $sformatf("ERR_LOG %08h, no failure report, result mchk %b", err_log, got.mchk);
    end else if (!o.result_seen || got.mchk !== 1'b1) begin
      r.right = 1'b0;
      r.why = $sformatf("no machine check (ERR_LOG %08h, %0d failure reports)", err_log, reports);
    end else if (err_log !== err_log_word(fc.check, fc.log_beat, 8) || reports != 8) begin
      r.right = 1'b0;
      r.why = $sformatf("ERR_LOG %08h with %0d failure reports, want %08h (check %0d beat %0d, 8 failures)", err_log,
                        reports, err_log_word(fc.check, fc.log_beat, 8), fc.check, fc.log_beat);
    end else if ((mchk_log & 32'h8F00_00FF) !== {1'b1, 3'b000, 4'(fc.check), 16'h0000, o.iss.tag}) begin
      r.right = 1'b0;
      r.why = $sformatf("MCHK_LOG %08h, want valid, check %0d, tag %02h", mchk_log, fc.check, o.iss.tag);
    end else if (got.cc !== 2'd0 || got.fbyte !== 8'd0 || got.op1_addr !== want_a1 || got.op1_len !== want_l1 ||
                 got.op2_addr !== want_a2 || got.op2_len !== want_l2 ||
                 got.par !== field_parity(want_a1, want_l1, want_a2, want_l2, 8'h00)) begin
      r.right = 1'b0;
      r.why = $sformatf("machine check fields cc %0d fbyte %02h op1 %h/%0d op2 %h/%0d, want cc 0 fbyte 00 op1 %h/%0d op2 %h/%0d",
                        got.cc, got.fbyte, got.op1_addr, got.op1_len, got.op2_addr, got.op2_len, want_a1, want_l1,
                        want_a2, want_l2);
    end else if (errors != errors_before) begin
      r.right = 1'b0;
      r.why = $sformatf("%0d bench errors (model comparison or pins)", errors - errors_before);
    end
    r.line = outcome_line(r, $sformatf("machine check after 7 retries (8 failures of beat %0d, check %0d, in ERR_LOG and in the failure reports; fields as after beat %0d, MCHK_LOG check %0d)",
                                       fc.beat, fc.check, fc.beat - 1, fc.check));
  endtask

  // ---------------------------------------------------------------------------------------------
  // Run

  initial begin
    int          ran;
    int          passed;
    int          rtl_only;
    string       failed;
    string       lost;
    seu_tb_op    clean;
    run_outcome_t pulse;
    run_outcome_t held;
    string       design_name;

    seed_random(1);
    test_name = "fault_inject";
    error_limit = 1000000;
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
`ifdef FAULT_GATES
    design_name = "the routed netlist";
`else
    design_name = "the RTL";
`endif
    bench_up = 1'b1;
    $display("fault_inject on %s, %0d lanes, core_clk %0.3f ns", design_name, LANES, period_ns);

    env.start_up();
    // Beats only after the issue and no gaps, so that a beat's stages follow its transfer at fixed edges
    prefetch = 1'b0;
    gap1_percent = 0;
    gap2_percent = 0;
    store_ready_percent = 100;
    env.load_all_tables();

    define_cases();
    ran = 0;
    passed = 0;
    rtl_only = 0;
    failed = "";
    lost = "";
    for (int site = 0; site < SITES; site++) begin
      if (!site_named(site)) begin
        $display("FAULT %s: RTL only: name lost in the netlist (%s)", cases[site].name, site_path(site));
        rtl_only++;
        lost = {lost, " ", cases[site].name};
        continue;
      end
      ran++;
      $display("FAULT %s: %s stuck at %b, %s, first differs on beat %0d", cases[site].name, site_path(site),
               cases[site].stuck, (cases[site].op == OP_CUSE) ? "CUSE" : "SRST", cases[site].beat);
      build_operands(site);
      run_clean(site, clean);
      run_pulse(site, clean, pulse);
      $display("FAULT %s pulse: %s", cases[site].name, pulse.line);
      run_held(site, held);
      $display("FAULT %s held: %s", cases[site].name, held.line);
      if (pulse.right && held.right) begin
        passed++;
      end else begin
        $display("FAIL %s: %s%s%s", cases[site].name, pulse.right ? "" : {"pulse ", pulse.line},
                 (!pulse.right && !held.right) ? "; " : "", held.right ? "" : {"held ", held.line});
        $error("fault case %s failed", cases[site].name);
        failed = {failed, " ", cases[site].name};
      end
      // the unit runs clean again
      submit(case_op(site));
      env.wait_done();
    end

    env.tick(20);
    if (errors > 0 && passed == ran) begin
      failed = {failed, " bench"};
    end
    if (passed == ran && failed == "") begin
      if (rtl_only > 0) begin
        $display("PASS fault_inject: %0d of %0d cases detected on %s; %0d RTL only (name lost in the netlist):%s",
                 passed, ran, design_name, rtl_only, lost);
      end else begin
        $display("PASS fault_inject: %0d of %0d cases detected on %s", passed, ran, design_name);
      end
      $finish;
    end
    $display("FAIL fault_inject: %0d of %0d cases detected on %s; failed:%s (%0d bench errors)", passed, ran, design_name,
             failed, errors);
    $fatal(1, "fault injection failed");
  end

endmodule
