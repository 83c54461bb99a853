// Load/store unit model: operand streams with stop handling and gaps, and the store sink
`timescale 1ns/1ps
package seu_tb_lsu_pkg;

  import seu_model_pkg::*;
  import seu_tb_pkg::*;

  typedef struct packed {
    logic         valid;
    logic         last;
    line_t        data;
    lanes_t       par;
  } stream_drive_t;

  class seu_tb_streams;
    seu_tb_op      cur[2];
    longint        index[2];
    stream_drive_t drive[2];
    int            hold[2];
    seu_tb_op      held_for[2];
    longint        held_index[2];

    function void flush();
      for (int p = 0; p < 2; p++) begin
        cur[p] = null;
        drive[p] = '0;
        hold[p] = 0;
        held_for[p] = null;
      end
    endfunction

    // The stream that the port sends next: the oldest with beats left
    function seu_tb_op stream_op(int p);
      foreach (plan[i]) begin
        if (!plan[i].abandoned && plan[i].beats(p) > 0 && !plan[i].ended[p]) begin
          return plan[i];
        end
      end
      return null;
    endfunction

    // Beats may run ahead of the issue transfer, but never past an older TR's stores
    function bit may_send(seu_tb_op o);
      if (o.issued) begin
        return 1'b1;
      end
      if (!prefetch) begin
        return 1'b0;
      end
      foreach (plan[i]) begin
        if (plan[i] == o) begin
          return 1'b1;
        end
        if (plan[i].is_tr() && !plan[i].store_done && !plan[i].abandoned) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function stream_drive_t make_beat(seu_tb_op o, int p, longint i);
      stream_drive_t b;
      logic [63:0] addr;
      logic [63:0] len;
      logic [63:0] line;
      longint offset;
      longint pos;
      addr = o.stream_addr(p);
      len = o.stream_len(p);
      line = line_base(addr) + 64'(i * BEAT_BYTES);
      offset = line_offset(addr);
      b.valid = 1'b1;
      b.last = (i == o.beats(p) - 1);
      for (int k = 0; k < BEAT_BYTES; k++) begin
        pos = i * BEAT_BYTES + k - offset;
        if ((pos < 0 || pos >= longint'(len)) && dirty_pad) begin
          b.data[8*k +: 8] = 8'(step_rng.next32());
          b.par[k] = step_rng.next32() % 2;
        end else begin
          b.data[8*k +: 8] = model.read_byte(line + 64'(k));
          b.par[k] = byte_parity(b.data[8*k +: 8]);
        end
      end
      if (o.bad_par[p].exists(int'(i))) begin
        b.par ^= o.bad_par[p][int'(i)];
      end
      return b;
    endfunction

    // Some stream of the operation had not transferred its last beat before this edge
    function bit open_before(seu_tb_op o);
      for (int p = 0; p < 2; p++) begin
        if (o.beats(p) > 0 && (!o.ended[p] || o.beat_cycle[p][$] == cycle)) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Raw beats of port p that hold a position the other port has already sent. A comparison needs the bytes
    // of both operands, so beyond these the unit can only have the beat that an unaligned window holds for
    // its lower half, and the two beats taken and not yet used.
    function longint usable_beats(seu_tb_op o, int p);
      int q;
      longint sent;
      longint offset;
      q = 1 - p;
      if (o.ended[q]) begin
        return o.beats(p);
      end
      offset = line_offset(o.stream_addr(q));
      sent = BEAT_BYTES * longint'(o.beat_cycle[q].size()) - offset;
      if (sent <= 0) begin
        return 0;
      end
      offset = line_offset(o.stream_addr(p));
      return (sent - 1 + offset) / BEAT_BYTES + 1;
    endfunction

    function void check_compare_window(seu_tb_op o);
      if (o.iss.op != OP_CUSE || !o.issued || o.x.decided_at_issue || o.result_seen || o.stop_seen) begin
        return;
      end
      for (int p = 0; p < 2; p++) begin
        if (o.beat_cycle[p].size() > usable_beats(o, p) + 3) begin
          fail($sformatf("%s: %0d operand %0d beats taken with %0d operand %0d beats in", o.name(),
                         o.beat_cycle[p].size(), p + 1, o.beat_cycle[1 - p].size(), 2 - p));
        end
      end
    endfunction

    // One core_clk edge: transfers seen, then the stop, then the next beats
    function void step(logic ready1, logic ready2, logic stop, logic [7:0] stop_tag);
      logic ready[2];
      bit ended_now[2];
      ready[0] = ready1;
      ready[1] = ready2;

      for (int p = 0; p < 2; p++) begin
        ended_now[p] = 1'b0;
        if (drive[p].valid && ready[p] === 1'b1) begin
          seu_tb_op o;
          o = cur[p];
          o.beat_cycle[p].push_back(cycle);
          beats_taken++;
          if (p == 0 && o.loads_table() && !o.ended[1] && !o.stop_seen && (o.x == null || o.x.fail_entry < 0)) begin
            fail($sformatf("%s: operand 1 beat taken before the table load ended", o.name()));
          end
          if (p == 0 && !o.issued && o.beat_cycle[p].size() > 2) begin
            fail($sformatf("%s: more than two operand 1 beats taken before its issue", o.name()));
          end
          if (p == 1 && !o.issued && o.beat_cycle[p].size() > 2) begin
            fail($sformatf("%s: more than two operand 2 beats taken before its issue", o.name()));
          end
          if (drive[p].last) begin
            o.ended[p] = 1'b1;
            ended_now[p] = 1'b1;
          end
          index[p]++;
          drive[p] = '0;
          cur[p] = null;
        end
      end

      foreach (plan[i]) begin
        check_compare_window(plan[i]);
      end

      if (stop === 1'b1) begin
        seu_tb_op o;
        o = null;
        foreach (plan[i]) begin
          if (plan[i].issued && !plan[i].abandoned && plan[i].iss.tag == stop_tag && !plan[i].stop_seen &&
              (!plan[i].result_seen || plan[i].result_cycle >= cycle - 3)) begin
            o = plan[i];
            break;
          end
        end
        if (o == null) begin
          fail($sformatf("ls_op_stop with tag %0d, which names no running operation", stop_tag));
        end else begin
          bit any_open;
          o.stop_seen = 1'b1;
          stops_seen++;
          if (o.x != null && o.x.decided_at_issue && cycle > o.issue_cycle + 2) begin
            fail($sformatf("%s: decided at issue, but its stop came %0d cycles after the issue", o.name(),
                           cycle - o.issue_cycle));
          end
          o.stop_cycle = cycle;
          if (o.x != null && !o.x.decided_at_issue && !open_before(o)) begin
            fail($sformatf("%s: ls_op_stop after every stream of the operation had ended", o.name()));
          end
          any_open = 1'b0;
          for (int p = 0; p < 2; p++) begin
            if (ended_now[p] && o.ended[p] && o.beat_cycle[p].size() > 0 &&
                o.beat_cycle[p][$] == cycle) begin
              stop_with_last++;
            end
            if (o.beats(p) > 0 && !o.ended[p]) begin
              any_open = 1'b1;
              if (cur[p] == o && drive[p].valid) begin
                drive[p].last = 1'b1;
              end
            end
          end
          if (!any_open) begin
            stop_after_last++;
          end
        end
      end

      for (int p = 0; p < 2; p++) begin
        seu_tb_op o;
        if (drive[p].valid) begin
          // A waiting beat of a stopped stream becomes its last
          if (cur[p].stop_seen) begin
            drive[p].last = 1'b1;
          end
          continue;
        end
        o = stream_op(p);
        if (o == null || !may_send(o)) begin
          continue;
        end
        if (held_for[p] != o || held_index[p] != longint'(o.beat_cycle[p].size())) begin
          held_for[p] = o;
          held_index[p] = o.beat_cycle[p].size();
          hold[p] = o.gap[p].exists(int'(held_index[p])) ? o.gap[p][int'(held_index[p])] : 0;
        end
        if (o.stop_seen && o.stop_hold[p] > 0) begin
          hold[p] = o.stop_hold[p];
          o.stop_hold[p] = 0;
        end
        if (hold[p] > 0) begin
          hold[p]--;
          continue;
        end
        if (step_rng.chance((p == 0) ? gap1_percent : gap2_percent)) begin
          continue;
        end
        cur[p] = o;
        index[p] = o.beat_cycle[p].size();
        drive[p] = make_beat(o, p, index[p]);
        if (o.stop_seen) begin
          drive[p].last = 1'b1;
        end
      end
    endfunction
  endclass

  class seu_tb_store;
    logic ready;
    int   stall_left;

    function void flush();
      ready = 1'b0;
      stall_left = 0;
    endfunction

    function seu_tb_op store_op();
      foreach (plan[i]) begin
        if (plan[i].is_tr() && plan[i].issued && !plan[i].store_done && !plan[i].abandoned) begin
          return plan[i];
        end
      end
      return null;
    endfunction

    function void check_beat(seu_tb_op o, logic last, line_t data, lanes_t par, lanes_t be);
      int i;
      seu_expect x;
      lanes_t want_be;
      lanes_t allowed;
      logic [63:0] line;
      longint offset;
      longint pos;

      x = o.x;
      i = o.store_beats;
      line = line_base(o.iss.op1_addr) + 64'(i * BEAT_BYTES);
      offset = line_offset(o.iss.op1_addr);

      for (int k = 0; k < BEAT_BYTES; k++) begin
        if (be[k] === 1'b1 && par[k] !== byte_parity(data[8*k +: 8])) begin
          fail($sformatf("%s: store line %0d lane %0d has bad parity", o.name(), i, k));
        end
      end

      if (i >= x.line_addr.size()) begin
        fail($sformatf("%s: store beat %0d beyond the %0d lines of the operand", o.name(), i,
                       x.line_addr.size()));
        return;
      end

      if (o.store_fail_line >= 0 && i >= o.store_fail_line) begin
        // Closing beat after a line failed at the queue head
        if (last !== 1'b1 || be !== '0) begin
          fail($sformatf("%s: store beat %0d after the failed line %0d: last %b be %h, want the closing beat",
                         o.name(), i, o.store_fail_line, last, be));
        end
        o.store_mchk_due = 1'b1;
        return;
      end

      if (x.mchk()) begin
        // Ending on a machine check: committed bytes only, then the closing beat
        allowed = '0;
        for (int k = 0; k < BEAT_BYTES; k++) begin
          pos = longint'(i) * BEAT_BYTES + k - offset;
          allowed[k] = x.line_be[i][k] && pos < x.committed;
        end
        if ((be & ~allowed) !== '0) begin
          fail($sformatf("%s: store beat %0d enables %h past the committed bytes %h", o.name(), i, be, allowed));
        end
        if (last === 1'b1 && be !== '0) begin
          fail($sformatf("%s: closing store beat after a machine check has enables %h", o.name(), be));
        end
      end else begin
        want_be = x.line_be[i];
        if (be !== want_be) begin
          fail($sformatf("%s: store line %0d enables %h, want %h", o.name(), i, be, want_be));
        end
        if (last !== (i == x.line_addr.size() - 1)) begin
          fail($sformatf("%s: store line %0d of %0d has last %b", o.name(), i, x.line_addr.size(), last));
        end
      end
      for (int k = 0; k < BEAT_BYTES; k++) begin
        if (be[k] === 1'b1 && data[8*k +: 8] !== x.line_data[i][8*k +: 8]) begin
          fail($sformatf("%s: store line %0d lane %0d holds %h, want %h", o.name(), i, k,
                         data[8*k +: 8], x.line_data[i][8*k +: 8]));
        end
      end
      model.write_line(line, data, be);
    endfunction

    function void step(logic valid, logic last, line_t data, lanes_t par, lanes_t be);
      if (valid === 1'b1 && ready) begin
        seu_tb_op o;
        o = store_op();
        if (o == null) begin
          fail("store beat with no TR waiting for one");
        end else begin
          check_beat(o, last, data, par, be);
          o.store_beats++;
          store_beats++;
          if (last === 1'b1) begin
            o.store_done = 1'b1;
            o.store_done_cycle = cycle;
          end
        end
      end

      if (store_stall_max > 0) begin
        if (stall_left > 0) begin
          stall_left--;
          ready = 1'b0;
        end else if (step_rng.chance(5)) begin
          stall_left = step_rng.range(1, store_stall_max);
          ready = 1'b0;
        end else begin
          ready = step_rng.chance(store_ready_percent);
        end
      end else begin
        ready = step_rng.chance(store_ready_percent);
      end
    endfunction
  endclass

endpackage
