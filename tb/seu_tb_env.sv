// Test sequences of the SEU testbench, run from the top module
`timescale 1ns/1ps
package seu_tb_env_pkg;

  import seu_model_pkg::*;
  import seu_tb_pkg::*;
  import seu_tb_lsu_pkg::*;
  import seu_tb_issue_pkg::*;
  import seu_tb_ahb_pkg::*;

  // Register map
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_BIST_CTRL   = 12'h004;
  localparam logic [11:0] REG_BIST_STATUS = 12'h008;
  localparam logic [11:0] REG_FAIL_LANE   = 12'h00C;
  localparam logic [11:0] REG_FAIL_STAGE  = 12'h010;
  localparam logic [11:0] REG_ERR_INJ     = 12'h014;
  localparam logic [11:0] REG_ERR_LOG     = 12'h018;
  localparam logic [11:0] REG_MCHK_LOG    = 12'h01C;
  localparam logic [11:0] REG_ERR_FIRST   = 12'h028;
  localparam logic [11:0] REG_MCHK_FIRST  = 12'h02C;
  localparam logic [11:0] REG_FAIL_REC    = 12'h100;
  localparam logic [31:0] ID_VALUE        = {16'h5E55, 8'(32 - LANES), 8'h02};

  // Lane macros first, then the staging macros of both operands
  localparam int MACROS = LANES + LANES / 2;
  localparam int EXAMPLE_MACRO = LANES + 5;

  // Bench parts, stepped by the top module
  seu_tb_streams    streams;
  seu_tb_store      store;
  seu_tb_issuer     issuer;
  seu_tb_scoreboard board;
  seu_tb_ahb        ahb;

  class seu_tb_env;

    int first_bist_edges = -1;

    // ---------------------------------------------------------------------------------------------
    // Helpers

    task tick(int n = 1);
      longint target;
      target = core_count + n;
      wait (core_count >= target);
    endtask

    task hclk_tick(int n = 1);
      longint target;
      target = hclk_count + n;
      wait (hclk_count >= target);
    endtask

    task reset_core(int cycles);
      tick(1);
      req_core_rst_n = 1'b0;
      tick(cycles);
      req_core_rst_n = 1'b1;
      tick(1);
    endtask

    // bist_mode may change only while the core is held in reset
    task set_mode(bit bist);
      req_core_rst_n = 1'b0;
      tick(4);
      if (pin_bist_done !== 1'b0) begin
        fail("bist_done not cleared by core reset");
      end
      req_bist_mode = bist;
      tick(6);
      req_core_rst_n = 1'b1;
      wait_core_reset_sync();
    endtask

    task reset_ahb(int cycles);
      hclk_tick(1);
      req_ahb_hresetn = 1'b0;
      hclk_tick(cycles);
      req_ahb_hresetn = 1'b1;
    endtask

    // Limits are set for 32 lanes and grow with the beats of a narrower unit
    task wait_done(int limit = 20000);
      longint start;
      start = cycle;
      while (open_ops() > 0) begin
        tick(1);
        if (cycle - start > longint'(limit) * 32 / LANES) begin
          fail($sformatf("%0d operations still open after %0d cycles", open_ops(), limit));
          foreach (plan[i]) begin
            if (!plan[i].finished()) begin
              $display("  open: %s issued %0b result %0b store %0b/%0b beats %0d/%0d taken %0d/%0d",
                       plan[i].name(), plan[i].issued, plan[i].result_seen, plan[i].store_done,
                       plan[i].store_mchk_due, plan[i].beats(0), plan[i].beats(1), plan[i].beat_cycle[0].size(),
                       plan[i].beat_cycle[1].size());
              break;
            end
          end
          finish_run();
        end
      end
      tick(2);
    endtask

    // One AHB transfer; returns its read data and whether it got ERROR
    task ahb_xfer(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                  input logic [2:0] size, output logic [31:0] rdata, output bit error,
                  input logic sel = 1'b1, input logic [1:0] trans = 2'b10);
      seu_tb_ahb_request r;
      r = ahb.request(write, addr, wdata, size, sel, trans);
      while (!r.done) begin
        hclk_tick(1);
      end
      rdata = r.rdata;
      error = r.error;
    endtask

    task reg_read(input logic [11:0] addr, output logic [31:0] data);
      bit error;
      ahb_xfer(1'b0, addr, 32'h0, 3'd2, data, error);
      if (error) begin
        fail($sformatf("read of 0x%03h got ERROR", addr));
      end
    endtask

    task reg_write(input logic [11:0] addr, input logic [31:0] data);
      bit error;
      logic [31:0] unused;
      ahb_xfer(1'b1, addr, data, 3'd2, unused, error);
      if (error) begin
        fail($sformatf("write of 0x%03h got ERROR", addr));
      end
    endtask

    task reg_expect(input logic [11:0] addr, input logic [31:0] want, input logic [31:0] mask,
                    input string what);
      logic [31:0] data;
      reg_read(addr, data);
      if ((data & mask) !== (want & mask)) begin
        fail($sformatf("%s: register 0x%03h reads %08h, want %08h under mask %08h", what, addr, data, want, mask));
      end
    endtask

    task expect_error(input logic write, input logic [11:0] addr, input logic [2:0] size, input string what);
      logic [31:0] data;
      bit error;
      ahb_xfer(write, addr, 32'hFFFF_FFFF, size, data, error);
      if (!error) begin
        fail($sformatf("%s: access to 0x%03h size %0d got OKAY, want ERROR", what, addr, size));
      end
    endtask

    function logic [31:0] err_inj(bit arm, bit sticky, int check, int beat);
      return {8'h00, 16'(beat), 4'(check), 2'b00, sticky, arm};
    endfunction

    function logic [31:0] err_log_value(int check, int beat, int count);
      return {1'b1, 3'b000, 4'(check), 16'(beat), 8'(count)};
    endfunction

    // ---------------------------------------------------------------------------------------------
    // Operation builders

    // Table contexts: 0 translates, 1 and 2 hold sparse function bytes
    task make_table(int kind, output logic [63:0] addr, input int offset = 0);
      logic [7:0] t;
      addr = alloc(256, offset);
      for (int e = 0; e < 256; e++) begin
        case (kind)
          0: t = 8'(e * 37 + 11) ^ 8'h5A;
          1: t = (e % 11 == 3) ? 8'(range(1, 255)) : 8'h00;
          2: t = chance(20) ? 8'(range(1, 255)) : 8'h00;
          default: t = 8'(rand32());
        endcase
        model.write_byte(addr + 64'(e), t);
      end
    endtask

    function seu_tb_op table_load_op(logic [1:0] op, logic [1:0] ctx, logic [63:0] table_addr,
                                     int off1, longint len1);
      logic [63:0] a1;
      seu_tb_op o;
      a1 = alloc(len1, off1);
      fill_random(a1, len1);
      o = new_op(op, a1, 64'(len1), table_addr, 64'd256, 8'(rand32()), ctx, 1'b1);
      return o;
    endfunction

    // Table load whose operand 1 holds a nonzero function byte of the new table at position where
    function seu_tb_op tload_op(logic [1:0] op, logic [1:0] ctx, logic [63:0] table_addr, int off1,
                                longint len1, longint where);
      logic [63:0] a1;
      logic [7:0] b;
      bit nonzero;
      a1 = alloc(len1, off1);
      for (longint i = 0; i < len1; i++) begin
        for (int tries = 0; tries < 4000; tries++) begin
          b = 8'(rand32());
          nonzero = model.read_byte(table_addr + 64'(b)) != 8'h00;
          if (nonzero == (i == where)) begin
            break;
          end
        end
        model.write_byte(a1 + 64'(i), b);
      end
      return new_op(op, a1, 64'(len1), table_addr, 64'd256, 8'(rand32()), ctx, 1'b1);
    endfunction

    task load_table(logic [1:0] ctx, int kind, int table_offset = 0);
      logic [63:0] t;
      seu_tb_op o;
      make_table(kind, t, table_offset);
      o = table_load_op(OP_TR, ctx, t, range(0, LANES - 1), range(1, 40));
      submit(o);
    endtask

    // Bytes whose table entry is zero or nonzero in a context
    function logic [7:0] pick_byte(logic [1:0] ctx, bit nonzero);
      logic [1:0] c;
      logic [7:0] b;
      c = context_index(ctx);
      for (int tries = 0; tries < 2000; tries++) begin
        b = 8'(rand32());
        if (model.tab_known[c][b] && model.tab_good[c][b] && ((model.tab[c][b] != 0) == nonzero)) begin
          return b;
        end
      end
      fail($sformatf("context %0d has no %s entry", c, nonzero ? "nonzero" : "zero"));
      return 8'h00;
    endfunction

    function seu_tb_op srst_op(int off, longint len, longint where);
      logic [63:0] a;
      logic [7:0] c;
      logic [7:0] b;
      seu_tb_op o;
      a = alloc(len, off);
      c = 8'(rand32());
      for (longint i = 0; i < len; i++) begin
        b = 8'(rand32());
        if (b == c) begin
          b = ~c;
        end
        model.write_byte(a + 64'(i), b);
      end
      if (where >= 0 && where < len) begin
        model.write_byte(a + 64'(where), c);
      end
      o = new_op(OP_SRST, rand64(), rand64(), a, 64'(len), c, 2'(rand32()), 1'(rand32()));
      return o;
    endfunction

    function seu_tb_op trt_op(logic [1:0] ctx, int off, longint len, longint where);
      logic [63:0] a;
      seu_tb_op o;
      a = alloc(len, off);
      for (longint i = 0; i < len; i++) begin
        model.write_byte(a + 64'(i), pick_byte(ctx, 1'b0));
      end
      if (where >= 0 && where < len) begin
        model.write_byte(a + 64'(where), pick_byte(ctx, 1'b1));
      end
      o = new_op(OP_TRT, a, 64'(len), rand64(), rand64(), 8'(rand32()), ctx, 1'b0);
      return o;
    endfunction

    function seu_tb_op tr_op(logic [1:0] ctx, int off, longint len);
      logic [63:0] a;
      seu_tb_op o;
      a = alloc(len, off);
      fill_random(a, len);
      o = new_op(OP_TR, a, 64'(len), rand64(), rand64(), 8'(rand32()), ctx, 1'b0);
      return o;
    endfunction

    // Operand 2 differs from operand 1 except at scattered positions and one planted run
    function seu_tb_op cuse_op(int off1, longint len1, int off2, longint len2, int s, int equal_percent,
                               longint run_at, longint run_len);
      logic [63:0] a1;
      logic [63:0] a2;
      logic [7:0] b;
      longint n;
      seu_tb_op o;
      a1 = alloc(len1, off1);
      a2 = alloc(len2, off2);
      fill_random(a1, len1);
      fill_random(a2, len2);
      n = (len1 < len2) ? len1 : len2;
      for (longint i = 0; i < n; i++) begin
        b = model.read_byte(a1 + 64'(i));
        if (chance(equal_percent) || (i >= run_at && i < run_at + run_len)) begin
          model.write_byte(a2 + 64'(i), b);
        end else begin
          model.write_byte(a2 + 64'(i), b ^ 8'(range(1, 255)));
        end
      end
      if (run_at >= 0 && run_at + run_len < n) begin
        b = model.read_byte(a1 + 64'(run_at + run_len));
        model.write_byte(a2 + 64'(run_at + run_len), b ^ 8'h81);
      end
      if (run_at > 0) begin
        b = model.read_byte(a1 + 64'(run_at - 1));
        model.write_byte(a2 + 64'(run_at - 1), b ^ 8'h18);
      end
      o = new_op(OP_CUSE, a1, 64'(len1), a2, 64'(len2), 8'(s), 2'(rand32()), 1'(rand32()));
      return o;
    endfunction

    // A random operation of any kind on the loaded contexts
    function seu_tb_op random_op(longint max_len);
      int kind;
      longint len;
      longint len2;
      int s;
      logic [1:0] ctx;
      kind = range(0, 3);
      len = chance(5) ? 0 : range(1, int'(max_len));
      ctx = chance(50) ? 2'd1 : (chance(50) ? 2'd2 : 2'd3);
      case (kind)
        0: begin
          len2 = chance(50) ? len : (chance(5) ? 0 : range(1, int'(max_len)));
          s = chance(10) ? 0 : (chance(50) ? range(1, 8) : range(9, 64));
          return cuse_op(range(0, LANES - 1), len, range(0, LANES - 1), len2, s, (s < 3) ? 3 : 40,
                         chance(60) ? longint'(range(0, int'(len))) : -1, s);
        end
        1: return tr_op(2'(range(0, 3)), range(0, LANES - 1), len);
        2: return trt_op(ctx, range(0, LANES - 1), len, chance(70) ? longint'(range(0, int'(len))) : -1);
        default: return srst_op(range(0, LANES - 1), len, chance(70) ? longint'(range(0, int'(len))) : -1);
      endcase
    endfunction

    // Sizes and offsets that are set for 32 lanes
    function int scaled(int n);
      return n * LANES / 32;
    endfunction

    // Full aligned beats per cycle over an operand 1 stream, as LANES bytes a beat
    function real stream_rate(seu_tb_op o);
      longint full;
      longint first;
      longint last;
      full = longint'(o.iss.op1_len) / BEAT_BYTES;
      if (line_offset(o.iss.op1_addr) == 0) begin
        first = o.beat_cycle[0][0];
        last = o.beat_cycle[0][full - 1];
      end else begin
        // aligned beat j is complete once raw beat j + 1 is in
        first = o.beat_cycle[0][1];
        last = o.beat_cycle[0][full];
      end
      return real'(BEAT_BYTES) * real'(full) / real'(last - first + 1);
    endfunction

    // ---------------------------------------------------------------------------------------------
    // Common start

    task defaults();
      gap1_percent = 0;
      gap2_percent = 0;
      store_ready_percent = 100;
      store_stall_max = 0;
      prefetch = 1'b1;
      dirty_pad = 1'b1;
      issue_gap_max = 0;
    endtask

    task start_up();
      defaults();
      req_core_rst_n = 1'b0;
      req_ahb_hresetn = 1'b0;
      tick(8);
      req_core_rst_n = 1'b1;
      req_ahb_hresetn = 1'b1;
      wait_core_reset_sync();
    endtask

    // The register port sees the end of a core reset through a synchronizer
    task wait_core_reset_sync();
      tick(2);
      hclk_tick(12);
    endtask

    task load_all_tables();
      load_table(2'd0, 0);
      load_table(2'd1, 1);
      load_table(2'd2, 2);
      wait_done();
    endtask

    task finish_test();
      wait_done();
      tick(40);
      if (open_ops() > 0) begin
        fail("operations left open at the end");
      end
    endtask

    // ---------------------------------------------------------------------------------------------
    // Tests

    task test_workload();
      seu_tb_op longest;
      seu_tb_op unaligned;
      real rate;
      load_all_tables();

      // Mixed traffic, with the two long translates in the middle
      for (int i = 0; i < 60; i++) begin
        submit(random_op(600));
      end
      longest = tr_op(2'd0, 0, 5000);
      submit(longest);
      for (int i = 0; i < 20; i++) begin
        submit(random_op(400));
      end
      unaligned = tr_op(2'd1, 13, 4200);
      submit(unaligned);
      for (int i = 0; i < 40; i++) begin
        submit(random_op(600));
      end
      finish_test_figures(longest, unaligned);
    endtask

    task finish_test_figures(seu_tb_op longest, seu_tb_op unaligned);
      real rate;
      wait_done(60000);
      rate = stream_rate(longest);
      $display("FIGURE bytes_per_cycle %0.3f", rate);
      rate = stream_rate(unaligned);
      $display("unaligned translate: %0.3f bytes per cycle", rate);
      if (rate < real'(LANES)) begin
        fail($sformatf("unaligned translate of %0d bytes ran at %0.3f bytes per cycle", unaligned.iss.op1_len, rate));
      end
      finish_test();
    endtask

    task test_ops();
      int e;
      longint len;
      longint len2;
      int s;
      int sizes[7] = '{0, 1, 2, LANES - 1, LANES, LANES + 1, 255};
      int edge_lengths[3] = '{LANES - 1, LANES, LANES + 1};
      logic [63:0] wrap_addr;
      load_all_tables();
      gap1_percent = 10;
      gap2_percent = 10;

      // Every start offset, and every end offset through four permutations
      for (int kind = 0; kind < 4; kind++) begin
        for (int v = 0; v < 4; v++) begin
          for (int start = 0; start < LANES; start++) begin
            e = (start * (2 * v + 5) + 7 * v + 3) % LANES;
            len = longint'((e - start + LANES) % LANES + 1 + LANES * range(0, 2));
            case (kind)
              0: submit(srst_op(start, len, chance(30) ? -1 : (chance(30) ? len - 1 : longint'(range(0, int'(len) - 1)))));
              1: submit(trt_op(2'(range(1, 3)), start, len,
                               chance(30) ? -1 : (chance(30) ? len - 1 : longint'(range(0, int'(len) - 1)))));
              2: submit(tr_op(2'(range(0, 3)), start, len));
              default: begin
                len2 = len + longint'(range(-20, 20));
                if (len2 < 1) begin
                  len2 = 1;
                end
                s = chance(50) ? range(1, 3) : range(4, 40);
                submit(cuse_op(start, len, (start * 7 + 9) % LANES, len2, s, (s < 3) ? 4 : 50,
                               chance(50) ? longint'(range(0, int'(len))) : -1, s));
              end
            endcase
          end
        end
        wait_done();
      end

      // Length 0 on each stream
      submit(srst_op(5, 0, -1));
      submit(trt_op(2'd1, 9, 0, -1));
      submit(tr_op(2'd0, 17, 0));
      submit(cuse_op(3, 0, 4, 70, 3, 50, -1, 0));
      submit(cuse_op(3, 70, 4, 0, 3, 50, -1, 0));
      submit(cuse_op(3, 0, 4, 0, 3, 50, -1, 0));
      submit(cuse_op(3, 0, 4, 0, 0, 50, -1, 0));
      submit(cuse_op(3, 0, 4, 40, 0, 50, -1, 0));
      submit(cuse_op(3, 100, 4, 90, 0, 50, -1, 0));
      submit(srst_op(LANES - 1, 1, 0));
      submit(trt_op(2'd2, LANES - 1, 1, 0));
      wait_done();

      // Substring lengths with runs that cross beats of both operands
      foreach (sizes[i]) begin
        s = sizes[i];
        for (int k = 0; k < 4; k++) begin
          int off1;
          int off2;
          longint at;
          off1 = range(0, LANES - 1);
          off2 = range(0, LANES - 1);
          len = longint'(s + 80 + range(0, 100));
          at = longint'(LANES - off1 + range(-4, 2));
          if (at < 0) begin
            at = 0;
          end
          case (k)
            0: submit(cuse_op(off1, len, off2, len + 7, s, 20, at, s));
            1: submit(cuse_op(off1, len, off2, len, s, 20, at, (s > 0) ? s - 1 : 0));
            2: submit(cuse_op(off1, len, off2, len - 3, s, 20, len - 3 - ((s > 1) ? s / 2 : 1), s));
            default: submit(cuse_op(off1, len, off2, len, s, 0, -1, 0));
          endcase
        end
        wait_done();
      end

      // Equal runs far longer than the substring
      submit(cuse_op(5, 700, 19, 700, 255, 100, -1, 0));
      submit(cuse_op(0, 600, 0, 650, 200, 100, -1, 0));
      submit(cuse_op(27, 900, 3, 900, 255, 0, 300, 400));
      wait_done();

      // Addresses that wrap past 2^64, one at a time
      wrap_addr = 64'hFFFF_FFFF_FFFF_FFCE;
      for (int kind = 0; kind < 4; kind++) begin
        seu_tb_op o;
        for (int i = 0; i < 120; i++) begin
          model.write_byte(wrap_addr + 64'(i), pick_byte(2'd1, 1'b0));
        end
        model.write_byte(wrap_addr + 64'd90, 8'h00);
        case (kind)
          0: o = new_op(OP_SRST, rand64(), rand64(), wrap_addr, 64'd120, 8'h00, 2'd0, 1'b0);
          1: o = new_op(OP_TRT, wrap_addr, 64'd120, rand64(), rand64(), 8'h00, 2'd1, 1'b0);
          2: o = new_op(OP_TR, wrap_addr, 64'd120, rand64(), rand64(), 8'h00, 2'd0, 1'b0);
          default: o = new_op(OP_CUSE, wrap_addr, 64'd120, wrap_addr - 64'd64, 64'd140, 8'd2, 2'd0, 1'b0);
        endcase
        submit(o);
        wait_done();
      end

      // One byte short of a line, a line and one byte over, from every start offset
      foreach (edge_lengths[i]) begin
        len = longint'(edge_lengths[i]);
        for (int start = 0; start < LANES; start++) begin
          longint where;
          where = (start % 3 == 0) ? -1 : (start % 3 == 1) ? len - 1 : longint'(range(0, int'(len) - 1));
          submit(srst_op(start, len, where));
          submit(trt_op(2'(range(1, 3)), start, len, where));
          submit(tr_op(2'(range(0, 3)), start, len));
          submit(cuse_op(start, len, (start * 5 + 3) % LANES, len + longint'(range(-1, 1)), range(1, 4), 60,
                         (start % 2 == 0) ? len - 2 : -1, 2));
        end
        wait_done();
      end
      finish_test();
    endtask

    task test_tload();
      int bist_edges;
      logic [63:0] t;
      seu_tb_op o;
      logic [63:0] a;
      logic [31:0] data;

      // Context 0 first, with contexts 1 and 2 as power-up left them
      make_table(1, t, 0);
      submit(tload_op(OP_TRT, 2'd0, t, 0, 40, 0));
      wait_done();

      // Function byte in the first beat, every context, aligned and unaligned tables
      for (int ctx = 0; ctx < 4; ctx++) begin
        make_table(ctx == 0 ? 1 : 2, t, (ctx % 2) ? 19 : 0);
        submit(tload_op(OP_TRT, 2'(ctx), t, range(0, LANES - 6), range(40, 200), range(0, 5)));
        wait_done();
        for (int k = 0; k < 3; k++) begin
          submit(trt_op(2'(ctx), range(0, LANES - 1), range(20, 200), range(0, 8)));
        end
        wait_done();
      end

      // Translate with a load, then lookups on the other contexts
      for (int ctx = 0; ctx < 3; ctx++) begin
        make_table(ctx == 0 ? 0 : 2, t, 7 * ctx);
        submit(tload_op(OP_TR, 2'(ctx), t, range(0, LANES - 1), range(1, 100), -1));
        submit(trt_op(2'((ctx + 1) % 3), range(0, LANES - 1), 100, 50));
        submit(trt_op(2'((ctx + 2) % 3), range(0, LANES - 1), 100, 70));
        wait_done();
      end

      // Table stream with gaps, then translate on the new context
      gap2_percent = 40;
      make_table(0, t, 11);
      o = table_load_op(OP_TR, 2'd2, t, 5, 300);
      submit(o);
      gap2_percent = 0;
      wait_done();
      for (int k = 0; k < 4; k++) begin
        submit(tr_op(2'd2, range(0, LANES - 1), range(1, 300)));
        submit(trt_op(2'd1, range(0, LANES - 1), range(1, 300), range(0, 300)));
      end
      wait_done();

      // After a BIST run every context has bad parity; loading context 0 must still finish
      set_mode(1'b1);
      run_bist(-1, 1'b0, bist_edges);
      set_mode(1'b0);
      model.bist_clear();
      make_table(0, t, 0);
      o = table_load_op(OP_TR, 2'd0, t, 4, 200);
      submit(o);
      wait_done();
      submit(tr_op(2'd0, 9, 150));
      // An unloaded context fails its lookup eight times
      reg_write(REG_ERR_LOG, 32'h0);
      reg_write(REG_MCHK_LOG, 32'h0);
      o = new_op(OP_TRT, alloc(90, 2), 64'd90, rand64(), rand64(), 8'h00, 2'd1, 1'b0);
      fill_random(o.iss.op1_addr, 90);
      submit(o);
      wait_done();
      if (!o.x.mchk()) begin
        fail("lookup of a context cleared by BIST did not end on a machine check");
      end
      reg_expect(REG_MCHK_LOG, {1'b1, 3'b000, 4'd2, 16'h0000, o.iss.tag}, 32'h8F00_00FF, "MCHK_LOG after bad table");
      finish_test();
    endtask

    task test_stop();
      seu_tb_op o;
      longint len;

      load_all_tables();

      // Decided after the stream's natural last, next operations already streaming
      for (int i = 0; i < 12; i++) begin
        submit(srst_op(range(0, LANES - 1), range(2, 60), 0));
        submit(trt_op(2'd1, range(0, LANES - 1), range(2, 60), 0));
        submit(cuse_op(range(0, LANES - 1), 50, range(0, LANES - 1), 50, 1, 100, 0, 1));
      end
      wait_done();

      // A stop that meets the stream's own last beat: hold the last beat back by 0 to 15 cycles
      for (int d = 0; d < 16; d++) begin
        o = srst_op(0, 3 * LANES, 1);
        o.gap[1][2] = d;
        submit(o);
        wait_done();
      end
      for (int d = 0; d < 16; d++) begin
        o = cuse_op(scaled(7), scaled(80), scaled(20), scaled(90), 1, 100, 0, 1);
        o.gap[0][2] = d;
        o.gap[1][3] = d + 1;
        submit(o);
        wait_done();
      end
      // The same on operand 1: a function byte search, and comparisons whose other operand ended first
      for (int d = 0; d < 16; d++) begin
        o = trt_op(2'd1, 0, 3 * LANES, 1);
        o.gap[0][2] = d;
        submit(o);
        wait_done();
        o = cuse_op(scaled(5), scaled(80), scaled(9), scaled(40), 1, 100, 0, 1);
        o.gap[0][2] = d;
        submit(o);
        wait_done();
        o = cuse_op(scaled(9), scaled(40), scaled(5), scaled(80), 1, 100, 0, 1);
        o.gap[1][2] = d;
        submit(o);
        wait_done();
      end
      $display("stops that met a last beat: %0d, stops after every last: %0d", stop_with_last, stop_after_last);
      if (stop_with_last == 0) begin
        fail("no stop met the transfer of its stream's last beat");
      end

      // One operand held back at each of its first beats while the other streams on
      for (int p = 0; p < 2; p++) begin
        for (int b = 0; b < 6; b++) begin
          o = cuse_op(range(0, LANES - 1), 400, range(0, LANES - 1), 400, 40, 90, -1, 0);
          o.gap[p][b] = 30;
          submit(o);
        end
      end
      wait_done();

      // Empty streams, decided at issue, back to back
      for (int i = 0; i < 6; i++) begin
        submit(cuse_op(range(0, LANES - 1), 0, range(0, LANES - 1), range(1, 200), range(1, 5), 50, -1, 0));
        submit(cuse_op(range(0, LANES - 1), range(1, 200), range(0, LANES - 1), 0, range(1, 5), 50, -1, 0));
        submit(cuse_op(range(0, LANES - 1), range(1, 200), range(0, LANES - 1), range(1, 200), 0, 50, -1, 0));
        submit(srst_op(range(0, LANES - 1), 0, -1));
        submit(trt_op(2'd1, range(0, LANES - 1), 0, -1));
        submit(tr_op(2'd0, range(0, LANES - 1), 0));
      end
      wait_done();

      // Forty early-ending searches back to back
      for (int i = 0; i < 40; i++) begin
        submit(srst_op(range(0, LANES - 1), 2048, range(0, 40)));
      end
      wait_done();
      gap2_percent = 30;
      for (int i = 0; i < 40; i++) begin
        submit(srst_op(range(0, LANES - 1), range(300, 1500), range(0, 100)));
      end
      wait_done();

      // Random gaps with unaligned operands
      gap1_percent = 40;
      gap2_percent = 40;
      issue_gap_max = 3;
      for (int i = 0; i < 80; i++) begin
        submit(random_op(300));
      end
      finish_test();
    endtask

    task test_store();
      logic [63:0] a;
      seu_tb_op o;
      seu_tb_op search;
      logic [7:0] target;

      load_all_tables();
      store_ready_percent = 40;
      store_stall_max = 150;

      // Odd offsets under backpressure
      for (int i = 0; i < 30; i++) begin
        submit(tr_op(2'(range(0, 2)), 2 * range(0, LANES / 2 - 1) + 1, range(1, 700)));
      end
      wait_done(40000);

      // A search on bytes that a translate has just rewritten
      for (int i = 0; i < 8; i++) begin
        o = tr_op(2'd0, range(0, LANES - 1), range(40, 500));
        submit(o);
        target = 8'((int'(model.read_byte(o.iss.op1_addr + 64'd30)) * 37 + 11)) ^ 8'h5A;
        search = new_op(OP_SRST, rand64(), rand64(), o.iss.op1_addr, o.iss.op1_len, target, 2'd0, 1'b0);
        submit(search);
        submit(new_op(OP_TRT, o.iss.op1_addr, o.iss.op1_len, rand64(), rand64(), 8'h00, 2'd0, 1'b0));
        submit(new_op(OP_CUSE, o.iss.op1_addr, o.iss.op1_len, o.iss.op1_addr, o.iss.op1_len, 8'd40, 2'd0, 1'b0));
      end
      wait_done(40000);

      // Long stalls with gaps on the operand stream
      store_ready_percent = 10;
      store_stall_max = 400;
      gap1_percent = 20;
      for (int i = 0; i < 10; i++) begin
        submit(tr_op(2'(range(0, 2)), range(0, LANES - 1), range(100, 900)));
        submit(random_op(200));
      end
      wait_done(60000);
      store_ready_percent = 100;
      store_stall_max = 0;
      finish_test();
    endtask

    // One-shot failure of check c on an operation that passes through it
    task inject_once(int check, int beat, seu_tb_op o);
      reg_write(REG_ERR_LOG, 32'h0);
      reg_write(REG_ERR_INJ, err_inj(1'b1, 1'b0, check, beat));
      o.replays = (check == CHK_STORE) ? 0 : 1;
      submit(o);
      wait_done();
      if (check != CHK_STORE) begin
        reg_expect(REG_ERR_LOG, err_log_value(check, beat, 1), 32'hFFFF_FFFF,
                   $sformatf("ERR_LOG after one failure of check %0d", check));
      end
      reg_expect(REG_ERR_INJ, 32'h0, 32'h0000_0001, "ERR_INJ.ARM after a one-shot failure");
    endtask

    // An inverted parity bit on the pins fails every replay from the ring, so
    // the operation ends on a machine check at that beat or table entry
    task pin_parity_case(seu_tb_op o, int port, longint pos, int check);
      logic [63:0] a;
      longint raw;
      int lane;
      int beat;
      seu_sticky_t st;
      a = (port == 0) ? o.iss.op1_addr : o.iss.op2_addr;
      raw = beat_of(a, pos);
      lane = int'((line_offset(a) + pos) % LANES);
      o.bad_par[port][int'(raw)] = lanes_t'(1) << lane;
      beat = (check == CHK_ENTRY) ? int'(pos) : int'(beat_at(pos));
      st.valid = 1'b1;
      st.check = 4'(check);
      st.beat = 16'(beat);
      o.sticky = st;
      reg_write(REG_ERR_LOG, 32'h0);
      reg_write(REG_MCHK_LOG, 32'h0);
      submit(o);
      wait_done();
      if (!o.x.mchk()) begin
        fail("a parity error on the pins did not end on a machine check");
      end
      reg_expect(REG_ERR_LOG, err_log_value(check, beat, 8), 32'hFFFF_FFFF, "ERR_LOG after a parity error on the pins");
      reg_expect(REG_MCHK_LOG, {1'b1, 3'b000, 4'(check), 16'h0000, o.iss.tag}, 32'h8F00_00FF,
                 "MCHK_LOG after a parity error on the pins");
    endtask

    task test_inject();
      seu_tb_op o;
      logic [63:0] t;
      logic [63:0] a1;
      logic [63:0] a2;
      logic [31:0] data;

      load_all_tables();

      // Each check once; the result must still be right
      inject_once(CHK_OP1_PAR, 1, trt_op(2'd1, 5, 200, -1));
      inject_once(CHK_OP2_PAR, 2, srst_op(9, 200, 150));
      inject_once(CHK_TABLE_PAR, 1, tr_op(2'd0, 3, 180));
      inject_once(CHK_EQUAL, 1, cuse_op(0, 200, 17, 200, 12, 30, 100, 12));
      inject_once(CHK_TERM, 2, srst_op(0, 200, 80));
      inject_once(CHK_FUNC, 1, trt_op(2'd2, 30, 150, 70));
      inject_once(CHK_UPDATE, 1, srst_op(4, 200, -1));
      inject_once(CHK_RESULT, 0, srst_op(4, 200, 100));
      make_table(1, t, 0);
      inject_once(CHK_ENTRY, 100, table_load_op(OP_TRT, 2'd1, t, 6, 120));

      // Retry latency: the failure on the deciding beat
      for (int k = 0; k < 4; k++) begin
        inject_once(CHK_TERM, 1, srst_op(k * LANES / 4, 200, LANES + 5 * k));
        inject_once(CHK_OP1_PAR, 2, trt_op(2'd1, k * 3, 200, 2 * LANES + 6));
      end
      $display("FIGURE retry_latency_cycles %0d", worst_retry_latency);

      // DR-4 case: a run of 8 from beat 4 lane LANES - 4, failure on beat 5
      for (int check = 0; check < 4; check++) begin
        int c;
        c = (check == 0) ? CHK_EQUAL : (check == 1) ? CHK_OP1_PAR : (check == 2) ? CHK_OP2_PAR : CHK_UPDATE;
        inject_once(c, 5, cuse_op(0, 300, 0, 300, 8, 15, 5 * LANES - 4, 8));
        inject_once(c, 5, cuse_op(scaled(11), 300, scaled(26), 300, 8, 15, 5 * LANES - 4, 8));
      end

      // Sticky failure: eight tries, then the machine check
      begin
        seu_sticky_t st;
        int checks[5] = '{CHK_UPDATE, CHK_TERM, CHK_TABLE_PAR, CHK_EQUAL, CHK_FUNC};
        foreach (checks[i]) begin
          reg_write(REG_ERR_LOG, 32'h0);
          reg_write(REG_MCHK_LOG, 32'h0);
          reg_write(REG_ERR_INJ, err_inj(1'b1, 1'b1, checks[i], 2));
          st.valid = 1'b1;
          st.check = 4'(checks[i]);
          st.beat = 16'd2;
          case (checks[i])
            CHK_UPDATE, CHK_TERM: o = srst_op(7, 1500, -1);
            CHK_TABLE_PAR: o = tr_op(2'd0, 9, 1500);
            CHK_EQUAL: o = cuse_op(3, 1500, 21, 1500, 6, 0, -1, 0);
            default: o = trt_op(2'd1, 0, 1500, 150);
          endcase
          o.sticky = st;
          if (checks[i] == CHK_TABLE_PAR) begin
            store_ready_percent = 30;
          end
          submit(o);
          wait_done();
          store_ready_percent = 100;
          reg_write(REG_ERR_INJ, 32'h0);
          if (!o.x.mchk()) begin
            fail("sticky injection did not give a machine check");
          end
          reg_expect(REG_ERR_LOG, err_log_value(checks[i], 2, 8), 32'hFFFF_FFFF, "ERR_LOG after eight failures");
          reg_expect(REG_MCHK_LOG, {1'b1, 3'b000, 4'(checks[i]), 16'h0000, o.iss.tag}, 32'h8F00_00FF,
                     "MCHK_LOG after eight failures");
          // next operation runs clean
          submit(srst_op(1, 100, 50));
          wait_done();
        end
      end

      // Sticky failure of a table entry during a load
      begin
        seu_sticky_t st;
        reg_write(REG_ERR_LOG, 32'h0);
        reg_write(REG_MCHK_LOG, 32'h0);
        reg_write(REG_ERR_INJ, err_inj(1'b1, 1'b1, CHK_ENTRY, 5));
        make_table(2, t, 0);
        o = table_load_op(OP_TRT, 2'd2, t, 0, 64);
        st.valid = 1'b1;
        st.check = 4'(CHK_ENTRY);
        st.beat = 16'd5;
        o.sticky = st;
        submit(o);
        wait_done();
        reg_write(REG_ERR_INJ, 32'h0);
        reg_expect(REG_MCHK_LOG, {1'b1, 3'b000, 4'(CHK_ENTRY), 16'h0000, o.iss.tag}, 32'h8F00_00FF,
                   "MCHK_LOG after a table entry failed eight times");
        model.forget_context(2'd2);
        load_table(2'd2, 2);
        wait_done();
        submit(trt_op(2'd2, 4, 100, 50));
        wait_done();
      end

      // A store line fails at the queue head: closing beat, then the second result
      for (int line = 0; line < 3; line++) begin
        reg_write(REG_ERR_LOG, 32'h0);
        reg_write(REG_MCHK_LOG, 32'h0);
        o = tr_op(2'd0, 21, 100);
        o.store_fail_line = (line == 2) ? 3 : line;
        reg_write(REG_ERR_INJ, err_inj(1'b1, 1'b0, CHK_STORE, o.store_fail_line));
        store_ready_percent = 0;
        submit(o);
        for (int n = 0; n < 200 && !o.result_seen; n++) begin
          tick(1);
        end
        tick(10);
        store_ready_percent = 100;
        wait_done();
        if (!o.store_mchk_seen) begin
          fail("no machine check after a failed store line");
        end
        reg_expect(REG_ERR_LOG, err_log_value(CHK_STORE, o.store_fail_line, 1), 32'hFFFF_FFFF,
                   "ERR_LOG after a store line failure");
        reg_expect(REG_MCHK_LOG, {1'b1, 3'b000, 4'(CHK_STORE), 16'h0000, o.iss.tag}, 32'h8F00_00FF,
                   "MCHK_LOG after a store line failure");
      end

      // Parity errors driven on the pins, inside each operand and in a table
      pin_parity_case(trt_op(2'd1, 13, 1500, -1), 0, 70, CHK_OP1_PAR);
      pin_parity_case(srst_op(22, 1500, -1), 1, 5, CHK_OP2_PAR);
      pin_parity_case(cuse_op(4, 200, 29, 200, 30, 10, -1, 0), 1, 100, CHK_OP2_PAR);
      pin_parity_case(cuse_op(LANES - 1, 200, 2, 200, 30, 10, -1, 0), 0, LANES + 1, CHK_OP1_PAR);
      make_table(2, t, 9);
      pin_parity_case(table_load_op(OP_TRT, 2'd2, t, 0, 64), 1, 77, CHK_ENTRY);
      model.forget_context(2'd2);
      load_table(2'd2, 2);
      wait_done();

      // A one-shot failure waits for an operation and a beat where its check looks
      reg_write(REG_ERR_LOG, 32'h0);
      reg_write(REG_ERR_INJ, err_inj(1'b1, 1'b0, CHK_TERM, 0));
      submit(trt_op(2'd1, 3, 100, 50));
      submit(tr_op(2'd0, 3, 100));
      submit(cuse_op(3, 100, 7, 100, 5, 30, 50, 5));
      wait_done();
      reg_expect(REG_ERR_LOG, 32'h0, 32'h8000_00FF, "ERR_LOG after operations without the armed check");
      reg_expect(REG_ERR_INJ, 32'h1, 32'h0000_0001, "ERR_INJ.ARM before a matching operation");
      o = srst_op(3, 100, 20);
      o.replays = 1;
      submit(o);
      wait_done();
      reg_expect(REG_ERR_LOG, err_log_value(CHK_TERM, 0, 1), 32'hFFFF_FFFF, "ERR_LOG once the check could act");
      reg_write(REG_ERR_LOG, 32'h0);
      reg_write(REG_ERR_INJ, err_inj(1'b1, 1'b0, CHK_UPDATE, 9));
      submit(srst_op(3, 100, -1));
      wait_done();
      reg_expect(REG_ERR_LOG, 32'h0, 32'h8000_00FF, "ERR_LOG after an operation shorter than the armed beat");
      reg_write(REG_ERR_INJ, 32'h0);

      // ERR_INJ is sampled at issue: a write during an operation acts from the next one
      o = srst_op(5, 3000, -1);
      submit(o);
      while (!o.issued) begin
        tick(1);
      end
      reg_write(REG_ERR_INJ, err_inj(1'b1, 1'b0, CHK_TERM, 1));
      if (o.finished()) begin
        fail("the long search ended before the ERR_INJ write came back");
      end
      wait_done();
      reg_expect(REG_ERR_LOG, 32'h0, 32'h8000_00FF, "ERR_LOG after a write during the operation");
      o = srst_op(5, 200, 45);
      o.replays = 1;
      submit(o);
      wait_done();
      reg_expect(REG_ERR_LOG, err_log_value(CHK_TERM, 1, 1), 32'hFFFF_FFFF, "ERR_LOG for the next operation");

      // Clears of ERR_LOG while sticky failures keep coming
      reg_write(REG_ERR_INJ, err_inj(1'b1, 1'b1, CHK_UPDATE, 0));
      for (int i = 0; i < 12; i++) begin
        seu_sticky_t st;
        o = srst_op(range(0, LANES - 1), 40, -1);
        st.valid = 1'b1;
        st.check = 4'(CHK_UPDATE);
        st.beat = 16'd0;
        o.sticky = st;
        submit(o);
      end
      while (open_ops() > 1) begin
        reg_write(REG_ERR_LOG, 32'h0);
      end
      wait_done();
      reg_write(REG_ERR_INJ, 32'h0);
      reg_read(REG_ERR_LOG, data);
      if (data[31] !== 1'b1 || data[27:24] !== 4'(CHK_UPDATE) || data[7:0] == 8'd0) begin
        fail($sformatf("ERR_LOG %08h after clears that met failures", data));
      end

      // COUNT saturates at 255
      reg_write(REG_ERR_LOG, 32'h0);
      reg_write(REG_ERR_INJ, err_inj(1'b1, 1'b1, CHK_UPDATE, 0));
      for (int i = 0; i < 33; i++) begin
        seu_sticky_t st;
        o = srst_op(range(0, LANES - 1), 40, -1);
        st.valid = 1'b1;
        st.check = 4'(CHK_UPDATE);
        st.beat = 16'd0;
        o.sticky = st;
        submit(o);
      end
      wait_done();
      reg_write(REG_ERR_INJ, 32'h0);
      reg_expect(REG_ERR_LOG, err_log_value(CHK_UPDATE, 0, 255), 32'hFFFF_FFFF, "ERR_LOG.COUNT after 264 failures");

      // ERR_LOG counts and clears
      reg_write(REG_ERR_LOG, 32'h0);
      reg_expect(REG_ERR_LOG, 32'h0, 32'hFFFF_FFFF, "ERR_LOG after clear");
      reg_write(REG_MCHK_LOG, 32'h0);
      reg_expect(REG_MCHK_LOG, 32'h0, 32'hFFFF_FFFF, "MCHK_LOG after clear");

      // Replays from a checkpoint with more than one beat and less than two left, which the intake restores on
      // the replay, and from the open values of an operand that ends one byte into its second raw beat
      for (int k = 0; k < 4; k++) begin
        int beat;
        longint len;
        beat = 2 * (k % 2);
        len = longint'(beat * LANES + LANES + range(1, LANES - 1));
        inject_once(CHK_OP1_PAR, beat, trt_op(2'd1, range(0, LANES - 1), len, -1));
        inject_once(CHK_OP2_PAR, beat, srst_op(range(0, LANES - 1), len, -1));
      end
      for (int off = 1; off < LANES; off += 2) begin
        inject_once(CHK_OP1_PAR, 0, trt_op(2'd1, off, LANES + 1 - off, -1));
        inject_once(CHK_OP2_PAR, 0, srst_op(off, LANES + 1 - off, -1));
      end
      finish_test();
    endtask

    task test_reset_core();
      seu_tb_op o;
      seu_tb_op first;
      seu_tb_ahb_request r;
      logic [31:0] data;
      bit error;
      longint released;

      load_all_tables();
      gap1_percent = 20;

      // Reset in mid-operation with an AHB read open
      for (int round = 0; round < 3; round++) begin
        submit(tr_op(2'd0, 5, 3000));
        submit(srst_op(3, 500, -1));
        tick(range(40, 90));
        r = ahb.request(1'b0, REG_ID, 32'h0, 3'd2, 1'b1, 2'b10);
        hclk_tick(round + 1);
        req_core_rst_n = 1'b0;
        while (!r.done) begin
          hclk_tick(1);
        end
        if (!r.error && r.rdata !== ID_VALUE) begin
          fail($sformatf("read of ID open across a core reset gave OKAY with %08h", r.rdata));
        end
        hclk_tick(5);
        ahb_xfer(1'b0, REG_ID, 32'h0, 3'd2, data, error);
        if (!error) begin
          fail("AHB read during core reset got OKAY");
        end
        ahb_xfer(1'b1, REG_ERR_INJ, err_inj(1'b1, 1'b1, 6, 0), 3'd2, data, error);
        if (!error) begin
          fail("AHB write during core reset got OKAY");
        end
        begin
          seu_tb_ahb_request r1;
          seu_tb_ahb_request r2;
          r1 = ahb.request(1'b0, REG_ID, 32'h0, 3'd2, 1'b1, 2'b10);
          r2 = ahb.request(1'b0, REG_ID + 12'd4, 32'h0, 3'd2, 1'b1, 2'b11);
          while (!r2.done) begin
            hclk_tick(1);
          end
          if (!r1.error || !r2.error) begin
            fail("back-to-back AHB reads during core reset got OKAY");
          end
        end

        // Issue and beats ready for the first cycle out of reset
        first = srst_op(range(0, LANES - 1), range(40, 200), range(0, 100));
        submit(first);
        submit(trt_op(2'd1, range(0, LANES - 1), range(40, 200), range(0, 100)));
        tick(3);
        req_core_rst_n = 1'b1;
        wait_core_reset_sync();
        released = release_edge;
        wait_done();
        if (first.issue_cycle > released + 2) begin
          fail($sformatf("first issue after reset taken %0d cycles after the release", first.issue_cycle - released));
        end
        reg_expect(REG_ERR_INJ, 32'h0, 32'hFFFF_FFFF, "ERR_INJ after a write during core reset");
        reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after core reset");
      end

      // Reset during a table load leaves that context to be loaded again
      begin
        logic [63:0] t;
        make_table(2, t, 0);
        submit(table_load_op(OP_TRT, 2'd2, t, 3, 100));
        tick(200);
        reset_core(6);
        model.forget_context(2'd2);
        load_table(2'd2, 2);
        wait_done();
        for (int i = 0; i < 10; i++) begin
          submit(random_op(300));
        end
        wait_done();
      end

      // A core reset while idle. The register file's gate is closed by then, and only the registered reset
      // opens it, so the logs, the first-failure registers and an armed injection must still be cleared.
      gap1_percent = 0;
      for (int round = 0; round < 2; round++) begin
        seu_sticky_t st;
        inject_once(CHK_OP2_PAR, 2, srst_op(range(0, LANES - 1), range(100, 300), -1));
        reg_write(REG_ERR_INJ, err_inj(1'b1, 1'b1, CHK_TERM, 1));
        o = srst_op(range(0, LANES - 1), range(100, 300), -1);
        st.valid = 1'b1;
        st.check = 4'(CHK_TERM);
        st.beat = 16'd1;
        o.sticky = st;
        submit(o);
        wait_done();
        reg_write(REG_ERR_INJ, err_inj(1'b1, 1'b0, CHK_STORE, 40));
        reg_expect(REG_MCHK_FIRST, {1'b1, 3'b000, 4'(CHK_TERM), 16'h0000, o.iss.tag}, 32'h8F00_00FF,
                   "MCHK_FIRST before a core reset while idle");
        tick(range(40, 200));
        reset_core(4 + round);
        wait_core_reset_sync();
        reg_expect(REG_ERR_LOG, 32'h0, 32'hFFFF_FFFF, "ERR_LOG after a core reset while idle");
        reg_expect(REG_MCHK_LOG, 32'h0, 32'hFFFF_FFFF, "MCHK_LOG after a core reset while idle");
        reg_expect(REG_ERR_FIRST, 32'h0, 32'hFFFF_FFFF, "ERR_FIRST after a core reset while idle");
        reg_expect(REG_MCHK_FIRST, 32'h0, 32'hFFFF_FFFF, "MCHK_FIRST after a core reset while idle");
        reg_expect(REG_ERR_INJ, 32'h0, 32'hFFFF_FFFF, "ERR_INJ after a core reset while idle");
        for (int i = 0; i < 6; i++) begin
          submit(random_op(200));
        end
        wait_done();
      end
      finish_test();
    endtask

    task test_reset_ahb();
      logic [31:0] data;
      bit error;
      seu_tb_ahb_request r;
      logic [31:0] previous;
      logic [31:0] stale;

      load_all_tables();
      gap1_percent = 10;
      gap2_percent = 10;
      for (int round = 0; round < 4; round++) begin
        for (int i = 0; i < 30; i++) begin
          submit(random_op(400));
        end
        tick(20);
        reg_read(REG_ERR_INJ, previous);
        stale = err_inj(1'b0, round[0], 3 + round, 40 + round);

        // Open write when the AHB reset comes
        r = ahb.request(1'b1, REG_ERR_INJ, stale, 3'd2, 1'b1, 2'b10);
        hclk_tick(1 + round);
        hclk_tick(1);
        req_ahb_hresetn = 1'b0;
        hclk_tick(5);
        req_ahb_hresetn = 1'b1;
        // First cycle after the reset: ERROR or OKAY, never a hang
        r = ahb.request(1'b0, REG_ID, 32'h0, 3'd2, 1'b1, 2'b10);
        while (!r.done) begin
          hclk_tick(1);
        end
        if (!r.error && r.rdata !== ID_VALUE) begin
          fail($sformatf("first read after the AHB reset gave OKAY with %08h", r.rdata));
        end
        hclk_tick(12);
        reg_read(REG_ERR_INJ, data);
        if (data !== previous && data !== stale) begin
          fail($sformatf("ERR_INJ reads %08h after a write cut by the AHB reset (previously %08h, written %08h)", data,
                         previous, stale));
        end
        reg_write(REG_ERR_INJ, 32'h0);
        hclk_tick(30);
        reg_expect(REG_ERR_INJ, 32'h0, 32'hFFFF_FFFF, "ERR_INJ some cycles after the AHB reset");
        reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after the AHB reset");
        wait_done();
      end
      finish_test();
    endtask

    task test_regs();
      logic [31:0] data;
      bit error;
      logic [11:0] unmapped[8] = '{12'h020, 12'h024, 12'h0FC, 12'h080, REG_FAIL_REC + 12'(4 * MACROS), 12'h1FC, 12'h800,
                                   12'hFFC};
      seu_tb_ahb_request r1;
      seu_tb_ahb_request r2;

      // Values after reset
      reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
      reg_expect(REG_BIST_CTRL, 32'h0, 32'h0000_BF01, "BIST_CTRL after reset");
      reg_expect(REG_BIST_STATUS, 32'h0, 32'hFFFF_0007, "BIST_STATUS after reset");
      reg_expect(REG_FAIL_LANE, 32'h0, 32'hFFFF_FFFF, "FAIL_LANE after reset");
      reg_expect(REG_FAIL_STAGE, 32'h0, 32'h0000_FFFF, "FAIL_STAGE after reset");
      reg_expect(REG_ERR_INJ, 32'h0, 32'h00FF_FFF3, "ERR_INJ after reset");
      reg_expect(REG_ERR_LOG, 32'h0, 32'h8FFF_FFFF, "ERR_LOG after reset");
      reg_expect(REG_MCHK_LOG, 32'h0, 32'h8F00_00FF, "MCHK_LOG after reset");
      for (int m = 0; m < MACROS; m++) begin
        reg_expect(REG_FAIL_REC + 12'(4 * m), 32'h0, 32'h80FF_00FF, $sformatf("FAIL_REC[%0d] after reset", m));
      end

      // Read-only registers ignore writes
      reg_write(REG_ID, 32'h1234_5678);
      reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
      reg_write(REG_BIST_STATUS, 32'hFFFF_FFFF);
      reg_expect(REG_BIST_STATUS, 32'h0, 32'hFFFF_0007, "BIST_STATUS after a write");
      reg_write(REG_FAIL_LANE, 32'hFFFF_FFFF);
      reg_expect(REG_FAIL_LANE, 32'h0, 32'hFFFF_FFFF, "FAIL_LANE after a write");
      reg_write(REG_FAIL_STAGE, 32'hFFFF_FFFF);
      reg_expect(REG_FAIL_STAGE, 32'h0, 32'h0000_FFFF, "FAIL_STAGE after a write");
      reg_write(REG_FAIL_REC + 12'd20, 32'hFFFF_FFFF);
      reg_expect(REG_FAIL_REC + 12'd20, 32'h0, 32'h80FF_00FF, "FAIL_REC[5] after a write");

      // Read-write fields; START reads 0 and starts nothing outside BIST mode
      reg_write(REG_BIST_CTRL, 32'h0000_AD01);
      reg_expect(REG_BIST_CTRL, 32'h0000_AD00, 32'h0000_BF01, "BIST_CTRL fields");
      reg_write(REG_BIST_CTRL, 32'h0000_1200);
      reg_expect(REG_BIST_CTRL, 32'h0000_1200, 32'h0000_BF01, "BIST_CTRL fields");
      reg_write(REG_BIST_CTRL, 32'h0);
      reg_expect(REG_BIST_STATUS, 32'h0, 32'h0000_0007, "BIST_STATUS after START in functional mode");
      reg_write(REG_ERR_INJ, err_inj(1'b0, 1'b1, 9, 16'hA5C3));
      reg_expect(REG_ERR_INJ, err_inj(1'b0, 1'b1, 9, 16'hA5C3), 32'h00FF_FFF3, "ERR_INJ fields");
      reg_write(REG_ERR_INJ, err_inj(1'b0, 1'b0, 6, 16'h5A3C));
      reg_expect(REG_ERR_INJ, err_inj(1'b0, 1'b0, 6, 16'h5A3C), 32'h00FF_FFF3, "ERR_INJ fields");
      reg_write(REG_ERR_INJ, 32'h0);

      // Unmapped addresses read 0 and ignore writes
      foreach (unmapped[i]) begin
        reg_write(unmapped[i], 32'hFFFF_FFFF);
        reg_expect(unmapped[i], 32'h0, 32'hFFFF_FFFF, "unmapped address");
      end

      // Bad size and misaligned addresses: ERROR, and no write
      expect_error(1'b0, REG_ID, 3'd0, "byte read");
      expect_error(1'b0, REG_ID, 3'd1, "halfword read");
      expect_error(1'b0, REG_ID, 3'd3, "doubleword read");
      expect_error(1'b1, REG_ERR_INJ, 3'd0, "byte write");
      expect_error(1'b1, REG_ERR_INJ, 3'd1, "halfword write");
      expect_error(1'b1, REG_ERR_INJ, 3'd3, "doubleword write");
      expect_error(1'b0, REG_ID + 12'd1, 3'd2, "misaligned read");
      expect_error(1'b0, REG_ERR_INJ + 12'd2, 3'd2, "misaligned read");
      expect_error(1'b1, REG_ERR_INJ + 12'd3, 3'd2, "misaligned write");
      expect_error(1'b1, REG_BIST_CTRL + 12'd2, 3'd2, "misaligned write");
      reg_expect(REG_ERR_INJ, 32'h0, 32'hFFFF_FFFF, "ERR_INJ after refused writes");
      reg_expect(REG_BIST_CTRL, 32'h0, 32'hFFFF_FFFF, "BIST_CTRL after refused writes");

      // Not selected, or IDLE: no access
      ahb_xfer(1'b1, REG_ERR_INJ, err_inj(1'b0, 1'b1, 5, 77), 3'd2, data, error, 1'b0, 2'b10);
      ahb_xfer(1'b1, REG_ERR_INJ, err_inj(1'b0, 1'b1, 5, 77), 3'd2, data, error, 1'b1, 2'b00);
      hclk_tick(20);
      reg_expect(REG_ERR_INJ, 32'h0, 32'hFFFF_FFFF, "ERR_INJ after unselected and IDLE writes");

      // NONSEQ then SEQ, back to back
      r1 = ahb.request(1'b1, REG_ERR_INJ, err_inj(1'b0, 1'b0, 4, 3), 3'd2, 1'b1, 2'b10);
      r2 = ahb.request(1'b0, REG_ERR_INJ, 32'h0, 3'd2, 1'b1, 2'b11);
      while (!r2.done) begin
        hclk_tick(1);
      end
      if (r1.error || r2.error || r2.rdata !== err_inj(1'b0, 1'b0, 4, 3)) begin
        fail($sformatf("SEQ read after a write reads %08h", r2.rdata));
      end
      reg_write(REG_ERR_INJ, 32'h0);

      // Logs fill from a failure and clear on write
      begin
        logic [63:0] t;
        load_all_tables();
        inject_once(CHK_TERM, 1, srst_op(0, 100, 60));
        reg_write(REG_ERR_LOG, 32'h0);
        reg_expect(REG_ERR_LOG, 32'h0, 32'hFFFF_FFFF, "ERR_LOG after clear");
        reg_write(REG_ERR_INJ, err_inj(1'b1, 1'b1, CHK_TERM, 0));
        begin
          seu_tb_op o;
          seu_sticky_t st;
          o = srst_op(0, 100, -1);
          st.valid = 1'b1;
          st.check = 4'(CHK_TERM);
          st.beat = 16'd0;
          o.sticky = st;
          submit(o);
          wait_done();
          reg_write(REG_ERR_INJ, 32'h0);
          reg_expect(REG_MCHK_LOG, {1'b1, 3'b000, 4'(CHK_TERM), 16'h0000, o.iss.tag}, 32'h8F00_00FF, "MCHK_LOG");
          reg_write(REG_MCHK_LOG, 32'h0);
          reg_expect(REG_MCHK_LOG, 32'h0, 32'hFFFF_FFFF, "MCHK_LOG after clear");
          reg_write(REG_ERR_LOG, 32'h0);
        end
      end
      finish_test();
    endtask

    // One March C- run; returns the edges from start to done
    task run_bist(input int inject_macro, input bit by_register, output int edges);
      longint start;
      if (inject_macro >= 0) begin
        reg_write(REG_BIST_CTRL, {16'h0, 1'b1, 1'b0, 6'(inject_macro), 8'h00});
      end
      bist_done_edge = -1;
      if (by_register) begin
        reg_write(REG_BIST_CTRL, (inject_macro >= 0) ? {16'h0, 1'b1, 1'b0, 6'(inject_macro), 8'h01} : 32'h1);
        start = cycle;
      end else begin
        // Held for two edges, because a request made at a fabric clock edge can
        // miss the falling edge that would apply it
        bist_start_edge = -1;
        req_bist_start = 1'b1;
        tick(2);
        req_bist_start = 1'b0;
        start = bist_start_edge;
      end
      tick(4);
      if (pin_bist_done !== 1'b0) begin
        fail("bist_done still high after a start");
      end
      reg_expect(REG_BIST_STATUS, 32'h1, 32'h0000_0007, "BIST_STATUS during a run");
      // a second start during the run is ignored
      tick(100);
      req_bist_start = 1'b1;
      tick(2);
      req_bist_start = 1'b0;
      while (bist_done_edge < 0 && cycle - start < 20000) begin
        tick(1);
      end
      if (bist_done_edge < 0) begin
        fail("BIST run did not finish");
      end
      edges = int'(bist_done_edge - start);
      if (inject_macro >= 0 || by_register) begin
        reg_write(REG_BIST_CTRL, 32'h0);
      end
    endtask

    // Every fail record, or only those of the injected macro and of the one injected in the run before
    task check_bist_maps(int inject_macro, int edges, bit by_register, int previous, bit all_records);
      logic [31:0] data;
      logic [31:0] want;
      if (pin_bist_fail !== (inject_macro >= 0)) begin
        fail($sformatf("bist_fail is %b after a run with injection on macro %0d", pin_bist_fail, inject_macro));
      end
      reg_read(REG_BIST_STATUS, data);
      if (data[2:0] !== {inject_macro >= 0, 2'b10}) begin
        fail($sformatf("BIST_STATUS %08h after a run", data));
      end
      // A start by register write is seen only once the write has come back
      if (int'(data[31:16]) < edges - 3 || int'(data[31:16]) > edges + (by_register ? 80 : 3)) begin
        fail($sformatf("BIST_STATUS.CYCLES %0d, bench counted %0d", data[31:16], edges));
      end
      want = (inject_macro >= 0 && inject_macro < LANES) ? (32'h1 << inject_macro) : 32'h0;
      reg_expect(REG_FAIL_LANE, want, 32'hFFFF_FFFF, "FAIL_LANE");
      want = (inject_macro >= LANES) ? (32'h1 << (inject_macro - LANES)) : 32'h0;
      reg_expect(REG_FAIL_STAGE, want, 32'hFFFF_FFFF, "FAIL_STAGE");
      for (int m = 0; m < MACROS; m++) begin
        if (!all_records && m != inject_macro && m != previous) begin
          continue;
        end
        want = (m == inject_macro) ? {1'b1, 7'h00, 8'd5, 8'h00, 8'h00} : 32'h0;
        reg_expect(REG_FAIL_REC + 12'(4 * m), want, 32'h80FF_00FF, $sformatf("FAIL_REC[%0d]", m));
      end
    endtask


    task run_bist_checked(int inject_macro, bit by_register, int previous = -1, bit all_records = 1'b1);
      int edges;
      run_bist(inject_macro, by_register, edges);
      $display("BIST run, injection on macro %0d: %0d cycles", inject_macro, edges);
      if (!by_register) begin
        if (first_bist_edges < 0) begin
          first_bist_edges = edges;
          $display("FIGURE bist_cycles %0d", edges);
        end else if (edges < first_bist_edges - 1 || edges > first_bist_edges + 1) begin
          fail($sformatf("BIST run took %0d cycles, the first %0d: a second start was not ignored", edges,
                         first_bist_edges));
        end
      end
      if (edges > 5000) begin
        fail($sformatf("BIST run took %0d cycles", edges));
      end
      check_bist_maps(inject_macro, edges, by_register, previous, all_records);
    endtask

    // The worked example of the BIST memory map: the run with the fault injected on staging macro 5 (macro 37 at
    // 32 lanes, 21 at 16), started by register. Every value that the document quotes is compared in full, so the
    // two stay in step.
    task check_bist_example();
      int errors_before;
      errors_before = errors;
      if (pin_bist_done !== 1'b1 || pin_bist_fail !== 1'b1) begin
        fail($sformatf("worked example: bist_done %b, bist_fail %b", pin_bist_done, pin_bist_fail));
      end
      reg_expect(REG_BIST_CTRL, 32'h0000_0000, 32'hFFFF_FFFF, "worked example, BIST_CTRL");
      reg_expect(REG_BIST_STATUS, 32'h0A04_0006, 32'hFFFF_FFFF, "worked example, BIST_STATUS");
      reg_expect(REG_FAIL_LANE, 32'h0000_0000, 32'hFFFF_FFFF, "worked example, FAIL_LANE");
      reg_expect(REG_FAIL_STAGE, 32'h0000_0020, 32'hFFFF_FFFF, "worked example, FAIL_STAGE");
      for (int m = 0; m < MACROS; m++) begin
        reg_expect(REG_FAIL_REC + 12'(4 * m), (m == EXAMPLE_MACRO) ? 32'h8005_0000 : 32'h0000_0000, 32'hFFFF_FFFF,
                   $sformatf("worked example, FAIL_REC[%0d]", m));
      end
      $display("BIST worked example, injection on macro %0d: %s", EXAMPLE_MACRO,
               (errors == errors_before) ? "as documented" : "FAILED");
    endtask

    task test_bist();
      seu_tb_op o;

      // Every context loaded first, so that a word that a run leaves alone still passes its parity check
      load_all_tables();

      // Functional ports stay closed in BIST mode, even with work waiting
      set_mode(1'b1);
      submit(srst_op(3, 100, 20));
      submit(tr_op(2'd0, 1, 100));
      tick(30);

      // A clean run, then the fault on each macro in turn and a clean run again. Each run reads back the
      // record that the run before filled, which the start of the run must have cleared.
      run_bist_checked(-1, 1'b0);
      for (int m = 0; m < MACROS; m++) begin
        run_bist_checked(m, (m % 3) == 1, m - 1, (m % 16) == 5);
        if (m == EXAMPLE_MACRO) begin
          check_bist_example();
        end
      end
      run_bist_checked(-1, 1'b1, MACROS - 1);

      // Back to functional mode: every context of every lane now holds 0 with bad parity
      set_mode(1'b0);
      model.bist_clear();
      for (int lane = 0; lane < LANES; lane++) begin
        for (int ctx = 0; ctx < 3; ctx++) begin
          o = new_op(OP_TRT, alloc(1, lane), 64'd1, rand64(), rand64(), 8'h00, 2'(ctx), 1'b0);
          fill_random(o.iss.op1_addr, 1);
          submit(o);
          wait_done();
          if (!o.x.mchk()) begin
            fail($sformatf("lookup of context %0d in lane %0d after BIST did not end on a machine check", ctx, lane));
          end
          reg_expect(REG_MCHK_LOG, {1'b1, 3'b000, 4'(CHK_TABLE_PAR), 16'h0000, o.iss.tag}, 32'h8F00_00FF,
                     $sformatf("MCHK_LOG after a lookup in lane %0d", lane));
        end
      end

      load_table(2'd0, 0);
      wait_done();
      submit(tr_op(2'd0, 7, 200));
      submit(srst_op(7, 300, 200));
      submit(cuse_op(7, 300, 9, 300, 4, 30, 100, 4));
      finish_test();
    endtask

    task test_random();
      seu_tb_op o;
      load_all_tables();
      for (int batch = 0; batch < 14; batch++) begin
        gap1_percent = range(0, 50);
        gap2_percent = range(0, 50);
        store_ready_percent = range(30, 100);
        store_stall_max = chance(30) ? range(10, 100) : 0;
        prefetch = chance(80);
        dirty_pad = chance(80);
        issue_gap_max = range(0, 4);
        for (int i = 0; i < 16; i++) begin
          submit(random_op(chance(20) ? 1200 : 250));
        end
        if (chance(30)) begin
          load_table(2'(range(1, 2)), range(1, 2), range(0, LANES - 1));
        end
        wait_done(40000);
        // one-shot injection on a beat that the operation reaches
        if (chance(60)) begin
          int check;
          check = range(0, 6);
          case (check)
            CHK_OP1_PAR, CHK_TABLE_PAR, CHK_FUNC: o = trt_op(2'd1, range(0, LANES - 1), range(100, 300), -1);
            CHK_EQUAL: o = cuse_op(range(0, LANES - 1), 200, range(0, LANES - 1), 200, 40, 20, -1, 0);
            default: o = srst_op(range(0, LANES - 1), range(100, 300), -1);
          endcase
          inject_once(check, range(0, 2), o);
        end
      end
      finish_test();
    endtask

    // Table load with L1 = 0. The last entry's write is not seen at the pins, so the latency is bounded by the
    // same load with L1 = 1, whose first operand 1 beat cannot be taken before that write.
    task empty_load_case(logic [1:0] op, logic [1:0] ctx, logic [63:0] t, longint first_beat);
      seu_tb_op o;
      longint loaded;
      longint table_end;

      o = new_op(op, rand64(), 64'd0, t, 64'd256, 8'(rand32()), ctx, 1'b1);
      submit(o);
      wait_done();
      loaded = o.result_cycle - 1;
      if (o.stop_seen) begin
        fail($sformatf("%s: ls_op_stop at edge %0d, %0d cycles after the issue of a table load with L1 = 0", o.name(),
                       o.stop_cycle, o.stop_cycle - o.issue_cycle));
      end
      if (o.beat_cycle[1].size() != o.beats(1)) begin
        fail($sformatf("%s: %0d of the table's %0d beats taken", o.name(), o.beat_cycle[1].size(), o.beats(1)));
      end else begin
        table_end = o.beat_cycle[1][$];
        if (loaded <= table_end || loaded < o.issue_cycle + 512) begin
          fail($sformatf("%s: result loaded at edge %0d, %0d cycles after the issue, before the last entry was written (last table beat at %0d)",
                         o.name(), loaded, loaded - o.issue_cycle, table_end));
        end
        if (op == OP_TR && o.store_done_cycle <= table_end) begin
          fail($sformatf("%s: closing store beat taken at edge %0d, before the table's last beat at %0d", o.name(),
                         o.store_done_cycle, table_end));
        end
      end
      if (loaded > o.issue_cycle + first_beat - 1 + max_latency) begin
        fail($sformatf("%s: result loaded %0d cycles after the issue, and the load with L1 = 1 took its operand 1 beat after %0d",
                       o.name(), loaded - o.issue_cycle, first_beat));
      end
      $display("%s: result %0d cycles after the issue, operand 1 beat of the load with L1 = 1 after %0d", o.name(),
               loaded - o.issue_cycle, first_beat);
    endtask

    // Every entry of the context in every lane: line i holds byte i + k in lane k
    task translate_all(logic [1:0] ctx);
      seu_tb_op check;
      logic [63:0] a;
      a = alloc(256 * LANES, 0);
      for (int i = 0; i < 256; i++) begin
        for (int k = 0; k < LANES; k++) begin
          model.write_byte(a + 64'(i * LANES + k), 8'(i + k));
        end
      end
      submit(new_op(OP_TR, a, 64'(256 * LANES), rand64(), rand64(), 8'(rand32()), ctx, 1'b0));
      check = new_op(OP_TRT, alloc(300, 7), 64'd300, rand64(), rand64(), 8'(rand32()), ctx, 1'b0);
      fill_random(check.iss.op1_addr, 300);
      submit(check);
      wait_done();
    endtask

    // A new table whose every entry differs from the context's present one
    task changed_table(logic [1:0] ctx, logic [63:0] t);
      logic [1:0] c;
      c = context_index(ctx);
      for (int e = 0; e < 256; e++) begin
        model.write_byte(t + 64'(e), model.tab[c][e] ^ 8'(range(1, 255)));
      end
    endtask

    task test_empty_load();
      logic [63:0] t;
      seu_tb_op o;
      longint first_beat;
      load_all_tables();
      prefetch = 1'b0;

      // Context 0 loaded again with the same table, at the offset of the loads below
      make_table(0, t, 4);
      o = table_load_op(OP_TRT, 2'd0, t, 0, 1);
      submit(o);
      wait_done();
      first_beat = o.beat_cycle[0][0] - o.issue_cycle;

      t = 64'h0000_0000_43C0_0004;
      changed_table(2'd1, t);
      empty_load_case(OP_TRT, 2'd1, t, first_beat);
      t = alloc(256, 4);
      changed_table(2'd2, t);
      empty_load_case(OP_TR, 2'd3, t, first_beat);

      // Later translates of both contexts use the new tables
      translate_all(2'd1);
      translate_all(2'd2);
      finish_test();
    endtask

    // CUSE whose deciding beat completes one operand while the other's next raw beat is held back. The held
    // operand starts at lane offset 3 and the other at LANES - 4, so aligned beat 3 is first launched with 4
    // valid lanes, and the run ends in lanes that the held operand's raw beat 3 and the other's raw beat 4 fill.
    task masked_case(int held, longint run_end);
      seu_tb_op o;
      longint len;
      longint loaded;
      int other;
      other = 1 - held;
      len = 4 * LANES + 19;
      if (held == 0) begin
        o = cuse_op(3, len, LANES - 4, len, 16, 20, run_end - 15, 16);
      end else begin
        o = cuse_op(LANES - 4, len, 3, len, 16, 20, run_end - 15, 16);
      end
      o.gap[held][3] = 5;
      o.gap[held][4] = 40;
      o.gap[other][0] = 2;
      for (int b = 1; b < 6; b++) begin
        o.gap[other][b] = 3;
      end
      submit(o);
      wait_done();
      loaded = o.result_cycle - 1;
      if (o.beat_cycle[held].size() > 4 && o.beat_cycle[held][4] < loaded) begin
        fail($sformatf("%s: result loaded at edge %0d, after operand %0d's held raw beat 4 at %0d (operand %0d's raw beat 4 at %0d)",
                       o.name(), loaded, held + 1, o.beat_cycle[held][4], other + 1, o.beat_cycle[other][4]));
      end
    endtask

    task test_masked();
      prefetch = 1'b0;
      for (int held = 0; held < 2; held++) begin
        masked_case(held, 3 * LANES + 4);
        masked_case(held, 3 * LANES + LANES / 2);
        masked_case(held, 4 * LANES - 4);
      end
      finish_test();
    endtask

    // Streams of the plan that have not taken their last beat
    function int open_streams(int port);
      int n;
      n = 0;
      foreach (plan[i]) begin
        if (!plan[i].abandoned && plan[i].beats(port) > 0 && !plan[i].ended[port]) begin
          n++;
        end
      end
      return n;
    endfunction

    function int stopped_streams(int port);
      int n;
      n = 0;
      foreach (plan[i]) begin
        if (!plan[i].abandoned && plan[i].stop_seen && plan[i].beats(port) > 0 && !plan[i].ended[port]) begin
          n++;
        end
      end
      return n;
    endfunction

    // Operations decided before their streams end, each of whose last beat is held back by stop_hold cycles,
    // and then, when follow is set, an operation of the same port
    task drain_case(int port, int stops, bit follow);
      seu_tb_op o;
      longint start;
      int most;
      int stop_hold;
      stop_hold = 100;

      // On operand 2 the first is a search decided by its first beat
      for (int i = 0; i < stops; i++) begin
        if (port == 1 && i == 0) begin
          o = srst_op(0, range(LANES + 1, 6 * LANES), range(0, LANES - 1));
        end else if (port == 0) begin
          o = cuse_op(range(0, LANES - 1), range(LANES + 1, 6 * LANES), range(0, LANES - 1), 0, range(1, 8), 30, -1, 0);
        end else begin
          o = cuse_op(range(0, LANES - 1), 0, range(0, LANES - 1), range(LANES + 1, 6 * LANES), range(1, 8), 30, -1, 0);
        end
        // The gap lets the stop come while no beat waits, so the hold falls on the beat that it makes last
        o.gap[port][1] = 30;
        o.stop_hold[port] = stop_hold;
        submit(o);
      end
      if (follow) begin
        if (port == 0) begin
          submit(trt_op(2'd1, range(0, LANES - 1), 94, -1));
        end else begin
          submit(srst_op(range(0, LANES - 1), 94, -1));
        end
      end

      start = cycle;
      most = 0;
      while (open_ops() > 0 || open_streams(port) > 0) begin
        tick(1);
        if (stopped_streams(port) > most) begin
          most = stopped_streams(port);
        end
        if (cycle - start > stops * (stop_hold + 60)) begin
          fail($sformatf("operand %0d: %0d operations and %0d streams still open %0d cycles after %0d stops, with up to %0d stopped streams open at once",
                         port + 1, open_ops(), open_streams(port), cycle - start, stops, most));
          foreach (plan[i]) begin
            if (plan[i].beats(port) > 0 && !plan[i].ended[port]) begin
              $display("  open: %s issued %0b result %0b stop %0b beats taken %0d of %0d", plan[i].name(),
                       plan[i].issued, plan[i].result_seen, plan[i].stop_seen, plan[i].beat_cycle[port].size(),
                       plan[i].beats(port));
            end
          end
          finish_run();
        end
      end
      $display("operand %0d: %0d stops%s, at most %0d streams stopped and open at once, drained in %0d cycles",
               port + 1, stops, follow ? " and an operation after them" : "", most, cycle - start);
      tick(10);
    endtask

    task test_drain();
      load_all_tables();
      for (int port = 0; port < 2; port++) begin
        drain_case(port, 4, 1'b1);
        drain_case(port, 4, 1'b0);
        drain_case(port, 7, 1'b1);
        drain_case(port, 5, 1'b0);
      end

      // The unit must still work afterwards
      submit(trt_op(2'd1, 3, 200, 150));
      submit(srst_op(9, 200, 120));
      finish_test();
    endtask

    // Streams valid every cycle and the store port always ready: each stream takes a beat every cycle
    task rate_case(seu_tb_op o);
      submit(o);
      wait_done();
      for (int p = 0; p < 2; p++) begin
        if (o.beats(p) == 0) begin
          continue;
        end
        if (o.beat_cycle[p].size() != o.beats(p)) begin
          fail($sformatf("%s: %0d of operand %0d's %0d beats taken", o.name(), o.beat_cycle[p].size(), p + 1,
                         o.beats(p)));
          continue;
        end
        for (int i = 1; i < o.beat_cycle[p].size(); i++) begin
          if (o.beat_cycle[p][i] != o.beat_cycle[p][i - 1] + 1) begin
            fail($sformatf("%s: operand %0d (offset %0d) took no beat at edges %0d to %0d, between its beats %0d and %0d of %0d",
                           o.name(), p + 1, line_offset(o.stream_addr(p)), o.beat_cycle[p][i - 1] + 1,
                           o.beat_cycle[p][i] - 1, i - 1, i, o.beats(p)));
            break;
          end
        end
      end
    endtask

    task test_rate();
      int pairs[11][2] = '{'{0, 8}, '{0, 16}, '{0, 24}, '{8, 0}, '{16, 0}, '{24, 0}, '{0, 0}, '{5, 19}, '{13, 13},
                           '{31, 3}, '{20, 7}};
      longint len;
      load_all_tables();
      prefetch = 1'b0;
      len = 128 * LANES;
      foreach (pairs[i]) begin
        rate_case(cuse_op(scaled(pairs[i][0]), len, scaled(pairs[i][1]), len, 255, 50, -1, 0));
      end
      rate_case(tr_op(2'd0, 0, len));
      rate_case(tr_op(2'd0, scaled(13), len));
      rate_case(trt_op(2'd1, 0, len, -1));
      rate_case(trt_op(2'd1, scaled(21), len, -1));
      rate_case(srst_op(0, len, -1));
      rate_case(srst_op(scaled(9), len, -1));
      finish_test();
    endtask

    // ERR_INJ written while an operation runs: the operation keeps the injection sampled at its issue, and the
    // new value stays for the next one
    task test_inject_write();
      seu_tb_op o;
      logic [31:0] first;
      logic [31:0] second;
      first = err_inj(1'b1, 1'b0, CHK_TERM, 9);
      second = err_inj(1'b1, 1'b0, CHK_EQUAL, 2);
      reg_write(REG_ERR_LOG, 32'h0);
      reg_write(REG_ERR_INJ, first);

      // Terminator in aligned beat 10, operand 2 beats every 6 cycles
      o = srst_op(0, 12 * LANES, 10 * LANES + 5);
      for (int b = 0; b < 12; b++) begin
        o.gap[1][b] = 5;
      end
      o.replays = 1;
      submit(o);
      while (!o.issued) begin
        tick(1);
      end
      reg_write(REG_ERR_INJ, second);
      if (o.beat_cycle[1].size() > 9) begin
        fail($sformatf("%s: the ERR_INJ write came back after beat 9 had been taken", o.name()));
      end
      wait_done();
      reg_expect(REG_ERR_LOG, err_log_value(CHK_TERM, 9, 1), 32'hFFFF_FFFF, "ERR_LOG after the search");
      reg_expect(REG_ERR_INJ, second, 32'hFFFF_FFFF, "ERR_INJ written during the search, read after it");

      reg_write(REG_ERR_LOG, 32'h0);
      o = cuse_op(0, 300, 7, 300, 12, 30, 200, 12);
      o.replays = 1;
      submit(o);
      wait_done();
      reg_expect(REG_ERR_LOG, err_log_value(CHK_EQUAL, 2, 1), 32'hFFFF_FFFF, "ERR_LOG after the next operation");
      reg_expect(REG_ERR_INJ, second & ~32'h1, 32'hFFFF_FFFF, "ERR_INJ after the next operation");
      finish_test();
    endtask

    // One operation with a bad iss_par bit; returns ERR_LOG and MCHK_LOG after it
    task bad_parity_run(seu_tb_op o, int bit_index, output logic [31:0] err_log, output logic [31:0] mchk_log);
      logic [31:0] want;
      reg_write(REG_ERR_LOG, 32'h0);
      reg_write(REG_MCHK_LOG, 32'h0);
      o.bad_iss_par = 33'h1 << bit_index;
      submit(o);
      wait_done();
      reg_read(REG_ERR_LOG, err_log);
      reg_read(REG_MCHK_LOG, mchk_log);
      if (o.x.mchk()) begin
        want = err_log_value(o.x.fail_check, 0, 8);
        if (err_log !== want) begin
          fail($sformatf("%s with iss_par[%0d] inverted: ERR_LOG %08h, want %08h", o.name(), bit_index, err_log,
                         want));
        end
        want = {1'b1, 3'b000, 4'(o.x.fail_check), 16'h0000, o.iss.tag};
        if ((mchk_log & 32'h8F00_00FF) !== want) begin
          fail($sformatf("%s with iss_par[%0d] inverted: MCHK_LOG %08h, want %08h", o.name(), bit_index, mchk_log,
                         want));
        end
      end else if (err_log[31] !== 1'b0 || mchk_log[31] !== 1'b0) begin
        fail($sformatf("%s with iss_par[%0d] inverted: ERR_LOG %08h, MCHK_LOG %08h, want neither valid", o.name(),
                       bit_index, err_log, mchk_log));
      end
    endtask

    // The operation with iss_par[32] inverted, then the same with a bit of an address field's parity inverted:
    // both must end alike
    task char_parity_case(seu_tb_op o, int field_bit);
      seu_tb_op twin;
      logic [31:0] err_log[2];
      logic [31:0] mchk_log[2];
      seu_result_t got[2];
      twin = new_op(o.iss.op, o.iss.op1_addr, o.iss.op1_len, o.iss.op2_addr, o.iss.op2_len, o.iss.char_byte,
                    o.iss.ctx, o.iss.tload);
      bad_parity_run(o, 32, err_log[0], mchk_log[0]);
      bad_parity_run(twin, field_bit, err_log[1], mchk_log[1]);
      got[0] = o.got;
      got[1] = twin.got;
      got[0].tag = 8'h00;
      got[1].tag = 8'h00;
      got[0].par[32] = 1'b0;
      got[1].par[32] = 1'b0;
      got[0].par[field_bit] = 1'b0;
      got[1].par[field_bit] = 1'b0;
      if (got[0] !== got[1] || err_log[0] !== err_log[1] || mchk_log[0][31:8] !== mchk_log[1][31:8]) begin
        fail($sformatf("%s with iss_par[32] inverted ends unlike %s with iss_par[%0d] inverted", o.name(),
                       twin.name(), field_bit));
        $display("  cc %0d/%0d, mchk %0d/%0d, ERR_LOG %08h/%08h, MCHK_LOG %08h/%08h", o.got.cc, twin.got.cc,
                 o.got.mchk, twin.got.mchk, err_log[0], err_log[1], mchk_log[0], mchk_log[1]);
      end
    endtask

    task test_char_parity();
      load_all_tables();

      // Searches: no terminator, terminator in a later beat and in the first
      char_parity_case(srst_op(5, 200, -1), 16);
      char_parity_case(srst_op(0, 200, 3 * LANES + 7), 24);
      char_parity_case(srst_op(11, 200, 2), 16);

      // Comparisons with S from 1 to 9, with and without a run
      for (int s = 1; s <= 9; s++) begin
        char_parity_case(cuse_op(range(0, LANES - 1), 300, range(0, LANES - 1), 300, s, 30,
                                 (s % 2 == 1) ? longint'(range(LANES, 200)) : -1, s), (s % 2 == 1) ? 0 : 16);
      end

      // Decided at the issue
      char_parity_case(cuse_op(3, 100, 9, 100, 0, 30, -1, 0), 0);
      char_parity_case(cuse_op(3, 0, 9, 50, 5, 30, -1, 0), 16);
      char_parity_case(srst_op(7, 0, -1), 16);

      // TR and TRT ignore iss_char and its parity bit
      begin
        logic [31:0] err_log;
        logic [31:0] mchk_log;
        bad_parity_run(trt_op(2'd1, 6, 200, 120), 32, err_log, mchk_log);
        bad_parity_run(tr_op(2'd0, 13, 200), 32, err_log, mchk_log);
        bad_parity_run(trt_op(2'd2, 0, 0, -1), 32, err_log, mchk_log);
      end
      finish_test();
    endtask

    task run_one(string name);
      start_up();
      case (name)
        "workload":     test_workload();
        "ops":          test_ops();
        "tload":        test_tload();
        "stop":         test_stop();
        "store":        test_store();
        "inject":       test_inject();
        "reset_core":   test_reset_core();
        "reset_ahb":    test_reset_ahb();
        "regs":         test_regs();
        "bist":         test_bist();
        "random":       test_random();
        "empty_load":   test_empty_load();
        "masked":       test_masked();
        "drain":        test_drain();
        "rate":         test_rate();
        "inject_write": test_inject_write();
        "char_parity":  test_char_parity();
        default: begin
          fail($sformatf("unknown test %s", name));
          finish_run();
        end
      endcase
    endtask

    // The tests named in +test, separated by commas, run in turn, each from a reset. Sign-off takes at most
    // twelve runs, so some runs hold several tests.
    task run(string names);
      int first;
      first = 0;
      for (int i = 0; i <= names.len(); i++) begin
        if (i == names.len() || names[i] == ",") begin
          run_one(names.substr(first, i - 1));
          first = i + 1;
        end
      end
      if (worst_latency >= 0) begin
        $display("FIGURE result_latency_cycles %0d", worst_latency);
      end
      finish_run();
    endtask

  endclass

endpackage
