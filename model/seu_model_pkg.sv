// Reference model of the SEU operations, table contexts and machine checks
`timescale 1ns/1ps

// Lane count of the design under test, given by the bench's defines
`ifndef SEU_LANES
`define SEU_LANES 32
`endif

package seu_model_pkg;

  // A beat and a memory line are both LANES bytes
  localparam int LANES = `SEU_LANES;
  localparam int BEAT_BYTES = LANES;
  localparam int OFFSET_BITS = $clog2(LANES);

  typedef logic [8*LANES-1:0] line_t;
  typedef logic [LANES-1:0]   lanes_t;

  localparam logic [1:0] OP_CUSE = 2'd0;
  localparam logic [1:0] OP_TR   = 2'd1;
  localparam logic [1:0] OP_TRT  = 2'd2;
  localparam logic [1:0] OP_SRST = 2'd3;

  // Check numbers of ERR_INJ, ERR_LOG and MCHK_LOG
  localparam int CHK_OP1_PAR   = 0;
  localparam int CHK_OP2_PAR   = 1;
  localparam int CHK_TABLE_PAR = 2;
  localparam int CHK_EQUAL     = 3;
  localparam int CHK_TERM      = 4;
  localparam int CHK_FUNC      = 5;
  localparam int CHK_UPDATE    = 6;
  localparam int CHK_RESULT    = 7;
  localparam int CHK_STORE     = 8;
  localparam int CHK_ENTRY     = 9;

  typedef struct packed {
    logic [1:0]  op;
    logic [1:0]  ctx;
    logic        tload;
    logic [7:0]  tag;
    logic [63:0] op1_addr;
    logic [63:0] op1_len;
    logic [63:0] op2_addr;
    logic [63:0] op2_len;
    logic [7:0]  char_byte;
  } seu_issue_t;

  typedef struct packed {
    logic [7:0]  tag;
    logic [1:0]  cc;
    logic        mchk;
    logic [63:0] op1_addr;
    logic [63:0] op1_len;
    logic [63:0] op2_addr;
    logic [63:0] op2_len;
    logic [7:0]  fbyte;
    logic [32:0] par;
  } seu_result_t;

  // A check that fails on every pass over one beat or table entry
  typedef struct packed {
    logic       valid;
    logic [3:0] check;
    logic [15:0] beat;
  } seu_sticky_t;

  function automatic logic byte_parity(logic [7:0] b);
    return ~^b;
  endfunction

  function automatic logic [7:0] word_parity(logic [63:0] w);
    logic [7:0] p;
    for (int i = 0; i < 8; i++) begin
      p[i] = byte_parity(w[8*i +: 8]);
    end
    return p;
  endfunction

  function automatic logic [32:0] field_parity(logic [63:0] a1, logic [63:0] l1, logic [63:0] a2,
                                               logic [63:0] l2, logic [7:0] last_byte);
    return {byte_parity(last_byte), word_parity(l2), word_parity(a2), word_parity(l1), word_parity(a1)};
  endfunction

  function automatic lanes_t line_parity(line_t data);
    lanes_t p;
    for (int k = 0; k < BEAT_BYTES; k++) begin
      p[k] = byte_parity(data[8*k +: 8]);
    end
    return p;
  endfunction

  function automatic longint line_offset(logic [63:0] addr);
    return longint'(addr & 64'(LANES - 1));
  endfunction

  function automatic logic [63:0] line_base(logic [63:0] addr);
    return addr & ~64'(LANES - 1);
  endfunction

  // Aligned beat of an operand position
  function automatic longint beat_at(longint pos);
    return pos >>> OFFSET_BITS;
  endfunction

  // Beats of a stream of length len starting at addr
  function automatic longint beat_count(logic [63:0] addr, logic [63:0] len);
    if (len == 0) begin
      return 0;
    end
    return longint'((len + 64'(line_offset(addr)) + 64'(LANES - 1)) >> OFFSET_BITS);
  endfunction

  // Raw beat that holds position pos of an operand starting at addr
  function automatic longint beat_of(logic [63:0] addr, longint pos);
    return (line_offset(addr) + pos) >>> OFFSET_BITS;
  endfunction

  function automatic logic [1:0] context_index(logic [1:0] ctx);
    return (ctx == 2'd3) ? 2'd2 : ctx;
  endfunction

  function automatic logic op_reads_op1(logic [1:0] op);
    return op != OP_SRST;
  endfunction

  function automatic logic op_reads_op2(logic [1:0] op, logic tload);
    return (op == OP_CUSE) || (op == OP_SRST) || tload;
  endfunction

  // Which checks an operation passes through
  function automatic logic check_applies(logic [1:0] op, logic tload, int check);
    case (check)
      CHK_OP1_PAR:   return op != OP_SRST;
      CHK_OP2_PAR:   return (op == OP_CUSE) || (op == OP_SRST);
      CHK_TABLE_PAR: return (op == OP_TR) || (op == OP_TRT);
      CHK_EQUAL:     return op == OP_CUSE;
      CHK_TERM:      return op == OP_SRST;
      CHK_FUNC:      return op == OP_TRT;
      CHK_UPDATE:    return 1'b1;
      CHK_RESULT:    return 1'b1;
      CHK_STORE:     return op == OP_TR;
      CHK_ENTRY:     return ((op == OP_TR) || (op == OP_TRT)) && tload;
      default:       return 1'b0;
    endcase
  endfunction

  // Expected outcome of one operation
  class seu_expect;
    seu_result_t result;
    bit          decided_at_issue;
    bit          decided_at_load;
    longint      decide_pos1;
    longint      decide_pos2;
    int          fail_beat;
    int          fail_check;
    int          fail_entry;
    longint      committed;
    bit          unknown_table;
    bit          ambiguous;
    logic [63:0]  line_addr[$];
    line_t        line_data[$];
    lanes_t       line_be[$];

    function new();
      decide_pos1 = -1;
      decide_pos2 = -1;
      fail_beat = -1;
      fail_check = -1;
      fail_entry = -1;
      committed = 0;
    endfunction

    function bit mchk();
      return result.mchk;
    endfunction
  endclass

  class seu_model;

    // Byte memory seen through the load/store unit
    logic [7:0] mem[longint unsigned];

    // Table word contents by context, entry; stored parity good; contents known
    logic [7:0] tab[3][256];
    bit         tab_good[3][256];
    bit         tab_known[3][256];

    function new();
      for (int c = 0; c < 3; c++) begin
        for (int e = 0; e < 256; e++) begin
          tab[c][e] = 8'h00;
          tab_good[c][e] = 1'b0;
          tab_known[c][e] = 1'b0;
        end
      end
    endfunction

    // Unwritten bytes read as a fixed scramble of their address
    function logic [7:0] read_byte(logic [63:0] addr);
      logic [63:0] h;
      if (mem.exists(addr)) begin
        return mem[addr];
      end
      h = addr * 64'h9E3779B97F4A7C15;
      h = h ^ (h >> 29);
      return h[15:8];
    endfunction

    function void write_byte(logic [63:0] addr, logic [7:0] value);
      mem[addr] = value;
    endfunction

    function line_t read_line(logic [63:0] line);
      line_t d;
      for (int k = 0; k < BEAT_BYTES; k++) begin
        d[8*k +: 8] = read_byte(line + 64'(k));
      end
      return d;
    endfunction

    // Store beat taken by the load/store unit
    function void write_line(logic [63:0] line, line_t data, lanes_t be);
      for (int k = 0; k < BEAT_BYTES; k++) begin
        if (be[k]) begin
          write_byte(line + 64'(k), data[8*k +: 8]);
        end
      end
    endfunction

    // A BIST run leaves every word at 0, so every context holds 0 with bad parity
    function void bist_clear();
      for (int c = 0; c < 3; c++) begin
        for (int e = 0; e < 256; e++) begin
          tab[c][e] = 8'h00;
          tab_good[c][e] = 1'b0;
          tab_known[c][e] = 1'b1;
        end
      end
    endfunction

    // A reset during a load leaves the context in an unknown state
    function void forget_context(logic [1:0] ctx);
      logic [1:0] c;
      c = context_index(ctx);
      for (int e = 0; e < 256; e++) begin
        tab_known[c][e] = 1'b0;
      end
    endfunction

    function bit context_loaded(logic [1:0] ctx);
      logic [1:0] c;
      c = context_index(ctx);
      for (int e = 0; e < 256; e++) begin
        if (!tab_known[c][e] || !tab_good[c][e]) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // Table lookup: returns 1 when the entry is usable
    function bit lookup(logic [1:0] ctx, logic [7:0] b, output logic [7:0] f, output bit known);
      logic [1:0] c;
      c = context_index(ctx);
      f = tab[c][b];
      known = tab_known[c][b];
      return tab_known[c][b] && tab_good[c][b];
    endfunction

    // par_error holds the iss_par bits that were inverted at the issue
    function seu_expect execute(seu_issue_t op, seu_sticky_t sticky, logic [32:0] par_error = '0);
      seu_expect x;
      logic [1:0] c;
      longint l1;
      longint l2;
      longint l;
      longint s;
      longint decide_beat;
      longint run;
      bit found;
      bit sticky_on;
      int stop_beat;
      bit bad_field;

      x = new();
      c = context_index(op.ctx);
      x.result = '0;
      x.result.tag = op.tag;
      x.result.op1_addr = op.op1_addr;
      x.result.op1_len = op.op1_len;
      x.result.op2_addr = op.op2_addr;
      x.result.op2_len = op.op2_len;

      sticky_on = sticky.valid && check_applies(op.op, op.tload, int'(sticky.check));

      // table load
      if ((op.op == OP_TR || op.op == OP_TRT) && op.tload) begin
        for (int e = 0; e < 256; e++) begin
          if (sticky_on && sticky.check == CHK_ENTRY && int'(sticky.beat) == e) begin
            x.fail_entry = e;
            x.fail_check = CHK_ENTRY;
            x.result.mchk = 1'b1;
            x.result.par = field_parity(x.result.op1_addr, x.result.op1_len, x.result.op2_addr,
                                        x.result.op2_len, 8'h00);
            x.decided_at_issue = 1'b0;
            return x;
          end
          tab[c][e] = read_byte(op.op2_addr + 64'(e));
          tab_good[c][e] = 1'b1;
          tab_known[c][e] = 1'b1;
        end
      end

      l1 = longint'(op.op1_len);
      l2 = longint'(op.op2_len);

      // A sticky failure ends the operation at that aligned beat unless an
      // earlier beat decides it first.
      stop_beat = -1;
      if (sticky_on && sticky.check <= CHK_UPDATE) begin
        stop_beat = int'(sticky.beat);
      end

      case (op.op)
        OP_SRST: begin
          found = 1'b0;
          for (longint p = 0; p < l2 && !found; p++) begin
            if (read_byte(op.op2_addr + 64'(p)) == op.char_byte) begin
              found = 1'b1;
              x.result.cc = 2'd1;
              x.result.op2_addr = op.op2_addr + 64'(p);
              x.result.op2_len = op.op2_len - 64'(p);
              x.result.fbyte = op.char_byte;
              x.decide_pos2 = p;
            end
          end
          if (!found) begin
            x.result.cc = 2'd2;
            x.result.op2_addr = op.op2_addr + op.op2_len;
            x.result.op2_len = 64'd0;
            x.decide_pos2 = l2 - 1;
          end
          x.decided_at_issue = (l2 == 0);
          decide_beat = beat_at(x.decide_pos2);
          if (!x.decided_at_issue && stop_beat >= 0 && decide_beat >= stop_beat) begin
            x.fail_beat = stop_beat;
            x.fail_check = int'(sticky.check);
          end
        end

        OP_TRT: begin
          logic [7:0] f;
          bit known;
          bit good;
          int bad_beat;
          found = 1'b0;
          bad_beat = -1;
          for (longint p = 0; p < l1 && !found; p++) begin
            good = lookup(op.ctx, read_byte(op.op1_addr + 64'(p)), f, known);
            if (!known) begin
              x.unknown_table = 1'b1;
            end
            if (!good && bad_beat < 0) begin
              bad_beat = int'(beat_at(p));
            end
            if (good && f != 8'h00) begin
              found = 1'b1;
              x.result.cc = (p < l1 - 1) ? 2'd1 : 2'd2;
              x.result.op1_addr = op.op1_addr + 64'(p);
              x.result.op1_len = op.op1_len - 64'(p);
              x.result.fbyte = f;
              x.decide_pos1 = p;
            end
          end
          // a bad entry later in the deciding beat still fails that beat
          if (found && bad_beat < 0) begin
            for (longint p = x.decide_pos1 + 1; p < l1 && beat_at(p) == beat_at(x.decide_pos1); p++) begin
              good = lookup(op.ctx, read_byte(op.op1_addr + 64'(p)), f, known);
              if (!known) begin
                x.unknown_table = 1'b1;
              end
              if (!good) begin
                bad_beat = int'(beat_at(p));
                break;
              end
            end
          end
          if (!found) begin
            x.result.cc = 2'd0;
            x.result.op1_addr = op.op1_addr + op.op1_len;
            x.result.op1_len = 64'd0;
            x.decide_pos1 = l1 - 1;
          end
          x.decided_at_issue = (l1 == 0) && !op.tload;
          x.decided_at_load = (l1 == 0) && op.tload;
          decide_beat = beat_at(x.decide_pos1);
          if (l1 > 0) begin
            if (bad_beat >= 0 && bad_beat <= decide_beat && (stop_beat < 0 || bad_beat < stop_beat)) begin
              x.fail_beat = bad_beat;
              x.fail_check = CHK_TABLE_PAR;
            end else if (stop_beat >= 0 && decide_beat >= stop_beat) begin
              x.fail_beat = stop_beat;
              x.fail_check = int'(sticky.check);
            end
          end
        end

        OP_TR: begin
          logic [7:0] f;
          bit known;
          bit good;
          int bad_beat;
          bad_beat = -1;
          for (longint p = 0; p < l1; p++) begin
            good = lookup(op.ctx, read_byte(op.op1_addr + 64'(p)), f, known);
            if (!known) begin
              x.unknown_table = 1'b1;
            end
            if (!good && bad_beat < 0) begin
              bad_beat = int'(beat_at(p));
            end
          end
          x.result.cc = 2'd0;
          x.result.op1_addr = op.op1_addr + op.op1_len;
          x.result.op1_len = 64'd0;
          x.decide_pos1 = l1 - 1;
          x.decided_at_issue = (l1 == 0) && !op.tload;
          x.decided_at_load = (l1 == 0) && op.tload;
          if (l1 > 0) begin
            if (bad_beat >= 0 && (stop_beat < 0 || bad_beat < stop_beat)) begin
              x.fail_beat = bad_beat;
              x.fail_check = CHK_TABLE_PAR;
            end else if (stop_beat >= 0 && longint'(stop_beat) <= beat_at(l1 - 1)) begin
              x.fail_beat = stop_beat;
              x.fail_check = int'(sticky.check);
            end
          end
          build_store_lines(x, op);
        end

        default: begin
          s = longint'(op.char_byte);
          l = (l1 < l2) ? l1 : l2;
          x.result.cc = 2'd2;
          run = 0;
          found = 1'b0;
          if (s == 0) begin
            found = 1'b1;
            x.result.cc = 2'd0;
            x.decided_at_issue = 1'b1;
          end else if (l == 0) begin
            x.decided_at_issue = 1'b1;
          end else begin
            for (longint p = 0; p < l && !found; p++) begin
              if (read_byte(op.op1_addr + 64'(p)) == read_byte(op.op2_addr + 64'(p))) begin
                run++;
              end else begin
                run = 0;
              end
              if (run == s) begin
                found = 1'b1;
                x.result.cc = 2'd0;
                set_cuse_fields(x, op, p - s + 1);
                x.decide_pos1 = p;
                x.decide_pos2 = p;
              end
            end
            if (!found) begin
              x.result.cc = (run > 0) ? 2'd1 : 2'd2;
              set_cuse_fields(x, op, l - run);
              x.decide_pos1 = l - 1;
              x.decide_pos2 = l - 1;
            end
            decide_beat = beat_at(x.decide_pos1);
            if (stop_beat >= 0 && decide_beat >= stop_beat) begin
              x.fail_beat = stop_beat;
              x.fail_check = int'(sticky.check);
            end
          end
        end
      endcase

      // A bad parity bit of an issued field fails check 6 on the first beat (a deciding first beat fails 7 as
      // well and logs the lower), or check 7 for an operation decided at its issue. Every retry fails alike, so
      // the operation ends on a machine check at beat 0. TR and TRT do not use iss_char and ignore its bit.
      bad_field = (par_error[31:0] != '0) || (par_error[32] && (op.op == OP_CUSE || op.op == OP_SRST));
      if (bad_field && !(x.fail_beat == 0 && x.fail_check < CHK_UPDATE)) begin
        x.fail_beat = 0;
        x.fail_check = x.decided_at_issue ? CHK_RESULT : CHK_UPDATE;
      end

      if (x.fail_beat >= 0) begin
        apply_machine_check(x, op);
      end
      x.result.par = field_parity(x.result.op1_addr, x.result.op1_len, x.result.op2_addr,
                                  x.result.op2_len, x.result.fbyte);
      // Fields returned as issued keep their issued parity
      if (x.fail_beat == 0) begin
        x.result.par[31:0] ^= par_error[31:0];
      end
      return x;
    endfunction

    function void set_cuse_fields(seu_expect x, seu_issue_t op, longint p);
      x.result.op1_addr = op.op1_addr + 64'(p);
      x.result.op1_len = op.op1_len - 64'(p);
      x.result.op2_addr = op.op2_addr + 64'(p);
      x.result.op2_len = op.op2_len - 64'(p);
    endfunction

    // Machine check at aligned beat fail_beat: fields as after the beat before it
    function void apply_machine_check(seu_expect x, seu_issue_t op);
      longint done;
      longint run;
      done = longint'(x.fail_beat) * BEAT_BYTES;
      x.committed = done;
      x.result.mchk = 1'b1;
      x.result.cc = 2'd0;
      x.result.fbyte = 8'h00;
      x.result.op1_addr = op.op1_addr;
      x.result.op1_len = op.op1_len;
      x.result.op2_addr = op.op2_addr;
      x.result.op2_len = op.op2_len;
      case (op.op)
        OP_SRST: begin
          x.result.op2_addr = op.op2_addr + 64'(done);
          x.result.op2_len = op.op2_len - 64'(done);
        end
        OP_TR, OP_TRT: begin
          x.result.op1_addr = op.op1_addr + 64'(done);
          x.result.op1_len = op.op1_len - 64'(done);
        end
        default: begin
          // A run still open at the checkpoint leaves the pointer question open
          if (done > 0 && read_byte(op.op1_addr + 64'(done - 1)) == read_byte(op.op2_addr + 64'(done - 1))) begin
            x.ambiguous = 1'b1;
          end
          set_cuse_fields(x, op, done);
        end
      endcase
    endfunction

    function void build_store_lines(seu_expect x, seu_issue_t op);
      logic [63:0] base;
      longint offset;
      longint lines;
      line_t d;
      lanes_t be;
      logic [7:0] f;
      bit known;
      longint pos;
      bit good;

      base = line_base(op.op1_addr);
      offset = line_offset(op.op1_addr);
      lines = (op.op1_len == 0) ? 1 : beat_count(op.op1_addr, op.op1_len);
      for (longint i = 0; i < lines; i++) begin
        d = '0;
        be = '0;
        for (int k = 0; k < BEAT_BYTES; k++) begin
          pos = i * BEAT_BYTES + k - offset;
          if (pos >= 0 && pos < longint'(op.op1_len)) begin
            good = lookup(op.ctx, read_byte(op.op1_addr + 64'(pos)), f, known);
            d[8*k +: 8] = f;
            be[k] = 1'b1;
          end
        end
        x.line_addr.push_back(base + 64'(i * BEAT_BYTES));
        x.line_data.push_back(d);
        x.line_be.push_back(be);
      end
    endfunction

  endclass

endpackage
