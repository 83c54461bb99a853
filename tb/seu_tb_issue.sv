// Issue unit model and result scoreboard
`timescale 1ns/1ps
package seu_tb_issue_pkg;

  import seu_model_pkg::*;
  import seu_tb_pkg::*;

  typedef struct packed {
    logic        valid;
    seu_issue_t  iss;
    logic [32:0] par;
  } issue_drive_t;

  class seu_tb_issuer;
    issue_drive_t drive;
    seu_tb_op     cur;
    int           hold;

    function void flush();
      drive = '0;
      cur = null;
      hold = 0;
    endfunction

    function seu_tb_op next_op();
      foreach (plan[i]) begin
        if (!plan[i].issued && !plan[i].abandoned) begin
          return plan[i];
        end
      end
      return null;
    endfunction

    // iss_ready as sampled before this edge's transfers are booked
    function void check_ready(logic ready);
      if (ready !== 1'b1) begin
        return;
      end
      foreach (plan[i]) begin
        seu_tb_op o;
        o = plan[i];
        if (!o.issued || o.abandoned) begin
          continue;
        end
        if (!o.result_seen) begin
          fail($sformatf("%s: iss_ready high before its result", o.name()));
        end else if (o.is_tr() && !o.store_done) begin
          fail($sformatf("%s: iss_ready high before its ls_st_last beat was taken", o.name()));
        end else if (o.store_mchk_due && !o.store_mchk_seen) begin
          fail($sformatf("%s: iss_ready high before its store machine check", o.name()));
        end
      end
    endfunction

    function void step(logic ready);
      if (drive.valid && ready === 1'b1) begin
        foreach (plan[i]) begin
          if (plan[i] == cur) begin
            break;
          end
          if (!plan[i].finished()) begin
            fail($sformatf("%s issued while %s had not finished", cur.name(), plan[i].name()));
          end
        end
        cur.issued = 1'b1;
        cur.issue_cycle = cycle;
        cur.x = model.execute(cur.iss, cur.sticky, cur.bad_iss_par);
        cur = null;
        drive.valid = 1'b0;
      end

      if (drive.valid) begin
        return;
      end

      // Idle fields carry junk, which the unit must ignore
      drive.iss = {step_rng.next64(), step_rng.next64(), step_rng.next64(), step_rng.next64(), step_rng.next64()};
      drive.par = {1'(step_rng.next32()), step_rng.next32()};
      cur = next_op();
      if (cur == null) begin
        return;
      end
      if (hold > 0) begin
        hold--;
        cur = null;
        return;
      end
      hold = step_rng.range(0, issue_gap_max);
      drive.valid = 1'b1;
      drive.iss = cur.iss;
      drive.par = field_parity(cur.iss.op1_addr, cur.iss.op1_len, cur.iss.op2_addr, cur.iss.op2_len,
                               cur.iss.char_byte) ^ cur.bad_iss_par;
    endfunction
  endclass

  class seu_tb_scoreboard;

    // Edge at which the beat that decides the result was taken, or -1
    function longint deciding_edge(seu_tb_op o, output bit missing);
      longint d;
      longint b;
      missing = 1'b0;
      if (o.x.decided_at_issue) begin
        return o.issue_cycle;
      end
      if (o.x.decided_at_load) begin
        if (o.beat_cycle[1].size() < o.beats(1)) begin
          missing = 1'b1;
          return -1;
        end
        return o.beat_cycle[1][$];
      end
      d = -1;
      if (o.x.decide_pos1 >= 0 && op_reads_op1(o.iss.op)) begin
        b = beat_of(o.iss.op1_addr, o.x.decide_pos1);
        if (b < o.beat_cycle[0].size()) begin
          d = o.beat_cycle[0][b];
        end else begin
          missing = 1'b1;
        end
      end
      if (o.x.decide_pos2 >= 0 && o.iss.op != OP_TR && o.iss.op != OP_TRT) begin
        b = beat_of(o.iss.op2_addr, o.x.decide_pos2);
        if (b < o.beat_cycle[1].size()) begin
          if (o.beat_cycle[1][b] > d) begin
            d = o.beat_cycle[1][b];
          end
        end else begin
          missing = 1'b1;
        end
      end
      return d;
    endfunction

    function void compare(seu_tb_op o, seu_result_t want, seu_result_t got, string what);
      if (got !== want) begin
        fail($sformatf("%s: %s differs", o.name(), what));
        $display("  field       seen                want");
        $display("  cc          %0d                   %0d", got.cc, want.cc);
        $display("  mchk        %0d                   %0d", got.mchk, want.mchk);
        $display("  op1_addr    %h    %h", got.op1_addr, want.op1_addr);
        $display("  op1_len     %h    %h", got.op1_len, want.op1_len);
        $display("  op2_addr    %h    %h", got.op2_addr, want.op2_addr);
        $display("  op2_len     %h    %h", got.op2_len, want.op2_len);
        $display("  fbyte       %h                  %h", got.fbyte, want.fbyte);
        $display("  par         %h           %h", got.par, want.par);
        $display("  tag         %h                  %h", got.tag, want.tag);
        $display("  issued %0d: a1 %h l1 %0d a2 %h l2 %0d char %0d ctx %0d tload %0d", o.issue_cycle,
                 o.iss.op1_addr, o.iss.op1_len, o.iss.op2_addr, o.iss.op2_len, o.iss.char_byte, o.iss.ctx,
                 o.iss.tload);
      end
    endfunction

    function void result(seu_result_t got);
      seu_tb_op o;
      seu_result_t want;
      o = null;
      foreach (plan[i]) begin
        if (plan[i].issued && !plan[i].abandoned && plan[i].iss.tag == got.tag && !plan[i].result_seen) begin
          o = plan[i];
          break;
        end
      end
      if (o != null) begin
        o.result_seen = 1'b1;
        o.result_cycle = cycle;
        o.got = got;
        o.results++;
        results_checked++;
        if (got.mchk === 1'b1) begin
          mchk_results++;
        end
        if (o.x.unknown_table) begin
          fail($sformatf("%s looked up a table entry of unknown contents", o.name()));
          return;
        end
        if (!o.x.ambiguous) begin
          compare(o, o.x.result, got, "result");
        end
        if (!o.x.mchk()) begin
          bit missing;
          longint d;
          int latency;
          int bound;
          d = deciding_edge(o, missing);
          if (missing || d < 0) begin
            fail($sformatf("%s: result before its deciding beat was taken", o.name()));
          end else begin
            latency = int'(cycle - 1 - d);
            bound = max_latency + 8 * o.replays;
            if (trace) begin
              $display("cycle %0d: %s cc %0d deciding beat at %0d, latency %0d, a1 %h l1 %0d a2 %h l2 %0d", cycle, o.name(), got.cc, d,
                       latency, o.iss.op1_addr[15:0], o.iss.op1_len, o.iss.op2_addr[15:0], o.iss.op2_len);
            end
            // A load with L1 = 0 is decided by its last entry's write, which the pins do not show, so the
            // test that issues one bounds its latency itself
            if (latency > bound && !o.x.decided_at_load) begin
              fail($sformatf("%s: result latency %0d cycles, bound %0d", o.name(), latency, bound));
            end
            if (o.replays == 0 && latency > worst_latency && !o.x.decided_at_load) begin
              worst_latency = latency;
            end
            if (o.replays == 1 && latency > worst_retry_latency) begin
              worst_retry_latency = latency;
            end
          end
        end
        return;
      end

      foreach (plan[i]) begin
        if (plan[i].issued && !plan[i].abandoned && plan[i].iss.tag == got.tag && plan[i].store_mchk_due &&
            !plan[i].store_mchk_seen) begin
          o = plan[i];
          break;
        end
      end
      if (o == null) begin
        fail($sformatf("result with tag %0d, which names no operation waiting for one", got.tag));
        return;
      end
      o.store_mchk_seen = 1'b1;
      o.results++;
      results_checked++;
      mchk_results++;
      if (!o.store_done) begin
        fail($sformatf("%s: store machine check before its closing beat was taken", o.name()));
      end
      want = '0;
      want.tag = o.iss.tag;
      want.mchk = 1'b1;
      want.par = field_parity(64'd0, 64'd0, 64'd0, 64'd0, 8'd0);
      compare(o, want, got, "store machine check");
    endfunction

    // Streams still open some cycles after the result must have been stopped
    function void check_stops();
      foreach (plan[i]) begin
        seu_tb_op o;
        o = plan[i];
        if (!o.result_seen || o.abandoned || o.stop_seen || cycle != o.result_cycle + 4) begin
          continue;
        end
        for (int p = 0; p < 2; p++) begin
          if (o.beats(p) > 0 && !o.ended[p]) begin
            fail($sformatf("%s: operand %0d stream left open with no ls_op_stop", o.name(), p + 1));
          end
        end
      end
    endfunction
  endclass

endpackage
