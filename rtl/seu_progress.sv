// Progress unit: first-match find, pointer and length updates, checking, checkpoint and result register
//
// The working fields step by a beat of LANES bytes with every full beat, so the match vector only feeds the deciding
// update: the first match, already masked by the remaining length, gives the offset that every updated
// field moves by. Updates carry parity predicted through separate carry networks and are checked one edge
// later, where a beat commits, replays from the checkpoint or, on its eighth failure, ends in a machine check.

module seu_progress
  import seu_pkg::*;
#(
  parameter int LANES = 32,
  localparam int LANE_BITS = $clog2(LANES)
) (
  input  logic               clk,
  input  logic               free_clk,
  input  logic               rst_n,

  // operation
  input  logic [1:0]         op,
  input  logic [7:0]         tag,
  input  logic [7:0]         character,
  input  logic               character_parity,
  input  logic               op_start,
  input  logic [255:0]       issue_fields,
  input  logic [31:0]        issue_parity,
  input  logic [63:0]        issue_remaining,
  input  logic [7:0]         issue_remaining_parity,

  // lane mask of the remaining length for the beat entering edge 4
  output logic [LANES-1:0]   length_mask,

  // beat at edge 4
  input  logic               beat_valid,
  input  logic               beat_partial,
  input  logic               beat_virtual,
  input  logic [15:0]        beat_index,
  input  logic [LANES-1:0]   match,
  input  logic [7:0]         run_out,
  input  logic [5:0]         check_fail,
  input  logic [9*LANES-1:0] function_bytes,
  input  logic               flush,

  // error injection
  input  logic               inject_active,
  input  logic [3:0]         inject_check,
  input  logic [15:0]        inject_beat,
  output logic               inject_fired,

  // outcome of the beat at edge 5, acted on at edge 6
  output logic               outcome_virtual,
  output logic               beat_fail,
  output logic [3:0]         fail_check,
  output logic [15:0]        fail_beat,
  output logic               beat_machine_check,
  output logic               beat_commit,
  output logic               beat_decided,
  output logic [7:0]         run_commit,

  // results from other units
  input  logic               machine_check_result,
  input  logic               store_machine_check_result,

  // result port
  output logic               res_valid,
  output logic [7:0]         res_tag,
  output logic [1:0]         res_cc,
  output logic               res_mchk,
  output logic [63:0]        res_op1_addr,
  output logic [63:0]        res_op1_len,
  output logic [63:0]        res_op2_addr,
  output logic [63:0]        res_op2_len,
  output logic [7:0]         res_fbyte,
  output logic [32:0]        res_par
);

  localparam int FIELDS = 5;
  localparam int REMAINING = 4;

  // The *_32 flags compare the remaining length with one beat and the *_64 terms with two. They keep their
  // names from the 32-lane block, whose netlist must not move.

  logic [63:0] work [FIELDS];
  logic [7:0]  work_parity [FIELDS];
  logic        work_below_32;
  logic        work_upto_32;
  logic [63:0] checkpoint [FIELDS];
  logic [7:0]  checkpoint_parity [FIELDS];
  logic        checkpoint_below_32;
  logic        checkpoint_upto_32;

  logic [63:0] step [FIELDS];
  logic [7:0]  step_parity [FIELDS];
  logic [FIELDS-1:0] step_carry_error;
  logic        work_carry_error;
  logic [FIELDS-2:0] decided_carry_error_next;
  logic        decided_carry_error;
  logic [63:0] decided [FIELDS-1];
  logic [7:0]  decided_parity [FIELDS-1];
  logic [63:0] decided_next [FIELDS-1];
  logic [7:0]  decided_parity_next [FIELDS-1];

  logic [FIELDS-1:0] field_used;
  logic [2:0]  retry_count;

  logic        is_cuse;
  logic        is_tr;
  logic        is_trt;
  logic        is_srst;

  assign is_cuse = (op == OP_CUSE);
  assign is_tr = (op == OP_TR);
  assign is_trt = (op == OP_TRT);
  assign is_srst = (op == OP_SRST);

  // fields that the operation moves: op1 address and length, op2 address and length, remaining length
  assign field_used = {1'b1, {2{is_cuse || is_srst}}, {2{!is_srst}}};

  // lanes below count, count from 0 to LANES
  function automatic logic [LANES-1:0] lane_mask(input logic [LANE_BITS:0] count);
    logic [LANES-1:0] result;
    for (int i = 0; i < LANES; i++) begin
      result[i] = ((LANE_BITS+1)'(i) < count);
    end
    return result;
  endfunction

  // first match inside the remaining length. The low LANE_BITS bits of the remaining length never change
  // while it steps by a beat, so its lane mask and last lane are set once at the start of the operation.
  logic [LANES-1:0] tail_mask;
  logic [LANES-1:0] last_lane;
  logic             work_below_32_next;
  logic [LANES-1:0] masked_match;
  logic [LANES-1:0] leading_match;
  logic             found;
  logic             end_beat;
  logic             decided_now;
  logic [9:0]       offset;
  logic [9:0]       cuse_bias;
  logic [9:0]       found_offset;
  logic [9:0]       end_offset;
  logic [1:0]       cc_next;
  logic [8:0]       fbyte_next;
  logic [8:0]       found_fbyte;
  logic             found_last;

  always_ff @(posedge clk) begin
    if (op_start) begin
      tail_mask <= lane_mask({1'b0, issue_remaining[LANE_BITS-1:0]});
      for (int lane = 0; lane < LANES; lane++) begin
        last_lane[lane] <= (issue_remaining[LANE_BITS-1:0] - LANE_BITS'(1) == LANE_BITS'(lane));
      end
    end
  end

  // the scan stage applies the mask that this stage will see with the beat: the one after the update of
  // the beat ahead of it
  assign length_mask = work_below_32_next ? tail_mask : '1;
  assign masked_match = match;

  // lanes below each lane with a match, as a prefix OR
  for (genvar level = 0; level <= LANE_BITS; level++) begin : g_before
    logic [LANES-1:0] any;
    if (level == 0) begin : g_seed
      assign any = {masked_match[LANES-2:0], 1'b0};
    end else begin : g_combine
      localparam int SPAN = 1 << (level - 1);
      assign any = g_before[level-1].any | (g_before[level-1].any << SPAN);
    end
  end

  assign leading_match = masked_match & ~g_before[LANE_BITS].any;
  assign found = |masked_match;

  assign end_beat = !beat_partial && work_upto_32;
  assign decided_now = beat_virtual || found || end_beat;
  always_ff @(posedge clk) begin
    if (op_start) begin
      cuse_bias <= 10'd1 - {2'b00, character};
    end
  end

  // position of the result relative to the beat's first byte
  always_comb begin
    found_offset = 10'd0;
    found_fbyte = 9'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (leading_match[lane]) begin
        found_offset = found_offset | (is_cuse ? (10'(lane) + cuse_bias) : 10'(lane));
        found_fbyte = found_fbyte | function_bytes[9*lane +: 9];
      end
    end
  end

  assign found_last = |(leading_match & last_lane);
  assign end_offset = is_cuse ? (10'(work[REMAINING][LANE_BITS:0]) - {2'b00, run_out}) : 10'(work[REMAINING][LANE_BITS:0]);

  always_comb begin
    if (beat_virtual) begin
      offset = 10'd0;
    end else if (found) begin
      offset = found_offset;
    end else begin
      offset = end_offset;
    end
  end

  // condition code and function byte
  always_comb begin
    cc_next = 2'd0;
    fbyte_next = 9'h100;
    if (beat_virtual) begin
      if (is_srst || (is_cuse && (character != 8'd0))) begin
        cc_next = 2'd2;
      end
    end else begin
      case (op)
        OP_SRST: begin
          if (found) begin
            cc_next = 2'd1;
            fbyte_next = {character_parity, character};
          end else begin
            cc_next = 2'd2;
          end
        end
        OP_TRT: begin
          if (found) begin
            fbyte_next = found_fbyte;
            if (work_upto_32 && found_last) begin
              cc_next = 2'd2;
            end else begin
              cc_next = 2'd1;
            end
          end
        end
        OP_CUSE: begin
          if (found) begin
            cc_next = 2'd0;
          end else if (run_out != 8'd0) begin
            cc_next = 2'd1;
          end else begin
            cc_next = 2'd2;
          end
        end
        default: cc_next = 2'd0;
      endcase
    end
  end

  // field updates: a full beat moves by LANES, the deciding beat by the offset

  for (genvar f = 0; f < FIELDS; f++) begin : g_field
    localparam bit IS_LENGTH = (f % 2 == 1) || (f == REMAINING);
    localparam logic [63:0] STEP = IS_LENGTH ? -64'(LANES) : 64'(LANES);

    seu_field_update u_step (
      .value(work[f]),
      .value_parity(work_parity[f]),
      .addend(STEP),
      .carry_in(1'b0),
      .sum(step[f]),
      .sum_parity(step_parity[f]),
      .carry_error(step_carry_error[f])
    );

    // fields that the operation leaves alone keep their issued value
    if (f != REMAINING) begin : g_decided
      logic [63:0] sum;
      logic [7:0]  sum_parity;
      logic        carry_error;

      seu_offset_update #(.SUBTRACT(IS_LENGTH)) u_decided (
        .value(work[f]),
        .value_parity(work_parity[f]),
        .offset(offset),
        .sum(sum),
        .sum_parity(sum_parity),
        .carry_error(carry_error)
      );

      assign decided_next[f] = field_used[f] ? sum : work[f];
      assign decided_parity_next[f] = field_used[f] ? sum_parity : work_parity[f];
      assign decided_carry_error_next[f] = field_used[f] && carry_error;
    end
  end

  // edge 5 registers
  logic        stage_valid;
  logic        stage_partial;
  logic        stage_virtual;
  logic        stage_decided;
  logic [15:0] stage_beat;
  logic [5:0]  stage_check_fail;
  logic [7:0]  stage_run;
  logic [1:0]  stage_cc;
  logic [8:0]  stage_fbyte;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= beat_valid && !flush;
    end
  end

  always_ff @(posedge clk) begin
    stage_partial <= beat_partial;
    stage_virtual <= beat_virtual;
    stage_decided <= decided_now;
    stage_beat <= beat_index;
    stage_check_fail <= check_fail;
    stage_run <= run_out;
    stage_cc <= cc_next;
    stage_fbyte <= fbyte_next;
    for (int f = 0; f < FIELDS - 1; f++) begin
      decided[f] <= decided_next[f];
      decided_parity[f] <= decided_parity_next[f];
    end
    decided_carry_error <= |decided_carry_error_next;
  end

  // Parity of the issued character, which fails the same checks as a bad issued field. The lanes, the scan and
  // the control read this same character register, so the one flag covers every use of it.
  logic character_error;
  always_ff @(posedge clk) begin
    if (op_start) begin
      character_error <= (is_cuse || is_srst) && (odd_parity(character) != character_parity);
    end
  end

  // checks at edge 6
  logic       update_error;
  logic       result_error;
  logic [7:0] check_uses;
  logic [7:0] injected;
  logic [7:0] failing;

  always_comb begin
    update_error = work_carry_error || character_error;
    for (int f = 0; f < FIELDS; f++) begin
      update_error = update_error || (field_parity(work[f]) != work_parity[f]);
    end
    result_error = (~^stage_fbyte) || decided_carry_error || character_error;
    for (int f = 0; f < FIELDS - 1; f++) begin
      result_error = result_error || (field_parity(decided[f]) != decided_parity[f]);
    end
  end

  assign check_uses[0] = !is_srst && !stage_virtual;
  assign check_uses[1] = (is_cuse || is_srst) && !stage_virtual;
  assign check_uses[2] = (is_tr || is_trt) && !stage_virtual;
  assign check_uses[3] = is_cuse && !stage_virtual;
  assign check_uses[4] = is_srst && !stage_virtual;
  assign check_uses[5] = is_trt && !stage_virtual;
  assign check_uses[6] = !stage_virtual && (!stage_partial || stage_decided);
  assign check_uses[7] = stage_decided;

  for (genvar c = 0; c < 8; c++) begin : g_inject
    if (c == 7) begin : g_result
      assign injected[c] = inject_active && (inject_check == 4'(c)) && (inject_beat == 16'd0) && check_uses[c];
    end else begin : g_beat
      assign injected[c] = inject_active && (inject_check == 4'(c)) && (inject_beat == stage_beat) && check_uses[c];
    end
  end

  assign failing[5:0] = stage_check_fail | injected[5:0];
  assign failing[6] = (update_error && !stage_partial && !stage_virtual) || injected[6];
  assign failing[7] = (result_error && stage_decided) || injected[7];

  always_comb begin
    fail_check = 4'd0;
    for (int c = 7; c >= 0; c--) begin
      if (failing[c]) begin
        fail_check = 4'(c);
      end
    end
  end

  assign outcome_virtual = stage_virtual;
  assign beat_fail = stage_valid && (|failing);
  assign fail_beat = (fail_check == CHECK_RESULT) ? 16'd0 : stage_beat;
  assign beat_machine_check = beat_fail && (retry_count == LAST_RETRY);
  assign beat_commit = stage_valid && !beat_fail && !stage_partial && !stage_virtual && !stage_decided;
  assign beat_decided = stage_valid && !beat_fail && stage_decided;
  assign inject_fired = stage_valid && (|injected);

  // working fields, checkpoint and retry count
  logic        step_now;
  logic        upto_64;
  logic        below_64;

  assign step_now = beat_valid && !beat_partial && !beat_virtual;
  assign below_64 = ~|work[REMAINING][63:LANE_BITS+1];
  assign work_below_32_next = step_now ? below_64 : work_below_32;
  assign upto_64 = below_64 || (work[REMAINING] == 64'(2 * LANES));

  always_ff @(posedge clk) begin
    if (op_start) begin
      for (int f = 0; f < FIELDS - 1; f++) begin
        work[f] <= issue_fields[64*f +: 64];
        work_parity[f] <= issue_parity[8*f +: 8];
        checkpoint[f] <= issue_fields[64*f +: 64];
        checkpoint_parity[f] <= issue_parity[8*f +: 8];
      end
      work[REMAINING] <= issue_remaining;
      work_parity[REMAINING] <= issue_remaining_parity;
      checkpoint[REMAINING] <= issue_remaining;
      checkpoint_parity[REMAINING] <= issue_remaining_parity;
      work_below_32 <= (issue_remaining < 64'(LANES));
      work_upto_32 <= (issue_remaining <= 64'(LANES));
      checkpoint_below_32 <= (issue_remaining < 64'(LANES));
      checkpoint_upto_32 <= (issue_remaining <= 64'(LANES));
      run_commit <= 8'd0;
    end else begin
      if (beat_fail) begin
        for (int f = 0; f < FIELDS; f++) begin
          work[f] <= checkpoint[f];
          work_parity[f] <= checkpoint_parity[f];
        end
        work_below_32 <= checkpoint_below_32;
        work_upto_32 <= checkpoint_upto_32;
      end else if (step_now && !flush) begin
        for (int f = 0; f < FIELDS; f++) begin
          if (field_used[f]) begin
            work[f] <= step[f];
            work_parity[f] <= step_parity[f];
          end
        end
        work_below_32 <= below_64;
        work_upto_32 <= upto_64;
      end
      if (beat_commit) begin
        for (int f = 0; f < FIELDS; f++) begin
          checkpoint[f] <= work[f];
          checkpoint_parity[f] <= work_parity[f];
        end
        checkpoint_below_32 <= work_below_32;
        checkpoint_upto_32 <= work_upto_32;
        run_commit <= stage_run;
      end
    end
  end

  // carry check of the last step, checked with the working fields it produced; a restored checkpoint was
  // checked when it was committed
  always_ff @(posedge clk) begin
    if (!rst_n || op_start || beat_fail) begin
      work_carry_error <= 1'b0;
    end else if (step_now && !flush) begin
      work_carry_error <= |(field_used & step_carry_error);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || op_start || beat_commit) begin
      retry_count <= 3'd0;
    end else if (beat_fail) begin
      retry_count <= retry_count + 3'd1;
    end
  end

  // result register (edge 6)
  logic [255:0] result_fields;
  logic [31:0]  result_parity;

  always_comb begin
    for (int f = 0; f < FIELDS - 1; f++) begin
      if (beat_decided) begin
        result_fields[64*f +: 64] = decided[f];
        result_parity[8*f +: 8] = decided_parity[f];
      end else begin
        result_fields[64*f +: 64] = checkpoint[f];
        result_parity[8*f +: 8] = checkpoint_parity[f];
      end
    end
  end

  // valid is on the free clock, so that it falls in the first reset cycle whatever the gate does
  always_ff @(posedge free_clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= beat_decided || beat_machine_check || machine_check_result || store_machine_check_result;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_tag <= 8'd0;
      res_cc <= 2'd0;
      res_mchk <= 1'b0;
      res_op1_addr <= 64'd0;
      res_op1_len <= 64'd0;
      res_op2_addr <= 64'd0;
      res_op2_len <= 64'd0;
      res_fbyte <= 8'd0;
      res_par <= 33'd0;
    end else if (beat_decided || beat_machine_check || machine_check_result) begin
      res_tag <= tag;
      res_cc <= beat_decided ? stage_cc : 2'd0;
      res_mchk <= !beat_decided;
      res_op1_addr <= result_fields[63:0];
      res_op1_len <= result_fields[127:64];
      res_op2_addr <= result_fields[191:128];
      res_op2_len <= result_fields[255:192];
      res_fbyte <= beat_decided ? stage_fbyte[7:0] : 8'd0;
      res_par <= {beat_decided ? stage_fbyte[8] : 1'b1, result_parity};
    end else if (store_machine_check_result) begin
      res_tag <= tag;
      res_cc <= 2'd0;
      res_mchk <= 1'b1;
      res_op1_addr <= 64'd0;
      res_op1_len <= 64'd0;
      res_op2_addr <= 64'd0;
      res_op2_len <= 64'd0;
      res_fbyte <= 8'd0;
      res_par <= {33{1'b1}};
    end else begin
      res_tag <= 8'd0;
      res_cc <= 2'd0;
      res_mchk <= 1'b0;
      res_op1_addr <= 64'd0;
      res_op1_len <= 64'd0;
      res_op2_addr <= 64'd0;
      res_op2_len <= 64'd0;
      res_fbyte <= 8'd0;
      res_par <= 33'd0;
    end
  end

endmodule
