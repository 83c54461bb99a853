// Store path of TR: rotate back to memory alignment, line assembly, store queue and output register
//
// Translated bytes are rotated up by the operand's byte offset. The lanes from the offset up complete the
// beat's line and the lanes below it wait for the next beat, so the last beat of an unaligned operand can
// complete two lines. The queue head is parity-checked into the output register, and after a failed head
// the operation's later lines are dropped and its last line leaves as a closing beat with no byte enables.

module seu_store
  import seu_pkg::*;
#(
  parameter int LANES = 32,
  localparam int LANE_BITS = $clog2(LANES)
) (
  input  logic          clk,
  input  logic          free_clk,
  input  logic          head_clk,
  input  logic [8:0]    entry_clk,
  input  logic          rst_n,

  // clock gate enables
  input  logic          front_active,
  output logic [8:0]    entry_enable,
  output logic          head_busy,

  // operation
  input  logic          op_start,
  input  logic [LANE_BITS-1:0] offset,

  // beat at edge 4
  input  logic          beat_valid,
  input  logic          flush,
  input  logic [9*LANES-1:0] function_bytes,
  input  logic [LANE_BITS:0] beat_lanes,
  input  logic          beat_last,
  input  logic          beat_virtual,

  // edge 6
  input  logic          commit_line,
  input  logic          closing,

  // error injection
  input  logic          inject_active,
  input  logic [3:0]    inject_check,
  input  logic [15:0]   inject_beat,
  output logic          inject_fired,

  // status
  output logic [3:0]    queue_count,
  output logic          pop,
  output logic          store_error,
  output logic [15:0]   store_error_line,
  output logic          store_failed,
  output logic          last_taken,

  // store port
  output logic          ls_st_valid,
  input  logic          ls_st_ready,
  output logic          ls_st_last,
  output logic [8*LANES-1:0] ls_st_data,
  output logic [LANES-1:0] ls_st_par,
  output logic [LANES-1:0] ls_st_be
);

  localparam int TOP = 9 * LANES - 1;

  // lanes below count, count from 0 to LANES
  function automatic logic [LANES-1:0] lane_mask(input logic [LANE_BITS:0] count);
    logic [LANES-1:0] result;
    for (int i = 0; i < LANES; i++) begin
      result[i] = ((LANE_BITS+1)'(i) < count);
    end
    return result;
  endfunction

  // eight lines and one more, so that an unaligned TR keeps one beat a cycle while room is reserved for
  // every raw beat taken (seven in flight, the one taken now, and the line waiting for the output register)
  localparam int DEPTH = 9;

  // rotate up by the offset (edge 5)
  logic [TOP:0]     rotated;
  logic [LANES-1:0] rotated_enable;
  logic         rotated_valid;
  logic         rotated_last;
  logic         rotated_virtual;

  for (genvar step = 0; step <= LANE_BITS; step++) begin : g_rotate
    logic [TOP:0]     bytes;
    logic [LANES-1:0] enables;
    if (step == 0) begin : g_seed
      assign bytes = function_bytes;
      assign enables = lane_mask(beat_lanes);
    end else begin : g_step
      localparam int SPAN = 1 << (step - 1);
      logic [TOP:0]     previous_bytes;
      logic [LANES-1:0] previous_enables;
      assign previous_bytes = g_rotate[step-1].bytes;
      assign previous_enables = g_rotate[step-1].enables;
      assign bytes = offset[step-1] ? {previous_bytes[TOP-9*SPAN:0], previous_bytes[TOP -: 9*SPAN]} : previous_bytes;
      assign enables = offset[step-1] ? {previous_enables[LANES-1-SPAN:0], previous_enables[LANES-1 -: SPAN]}
                                      : previous_enables;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotated_valid <= 1'b0;
    end else begin
      rotated_valid <= beat_valid && !flush;
    end
  end

  always_ff @(posedge clk) begin
    rotated <= g_rotate[LANE_BITS].bytes;
    rotated_enable <= g_rotate[LANE_BITS].enables;
    rotated_last <= beat_last;
    rotated_virtual <= beat_virtual;
  end

  // line assembly (edge 6)
  //
  // The lanes below the offset wait for the next beat. They are kept for the newest beat and for the one
  // before it, and a flag picks the one that committed, so that the late commit decision only steers a flag
  // and the queue pointer, not the wide registers.
  logic [LANES-1:0] low_lanes;
  logic [TOP:0]     newest;
  logic [LANES-1:0] newest_enable;
  logic [TOP:0]     previous;
  logic [LANES-1:0] previous_enable;
  logic             use_previous;
  logic [TOP:0]     pending;
  logic [LANES-1:0] pending_enable;
  logic [TOP:0]     line_data;
  logic [LANES-1:0] line_enable;
  logic [TOP:0]     next_data;
  logic [LANES-1:0] next_enable;
  logic         second_line;
  logic [15:0]  line_count;

  assign low_lanes = lane_mask({1'b0, offset});
  assign pending = use_previous ? previous : newest;
  assign pending_enable = use_previous ? previous_enable : newest_enable;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (low_lanes[lane]) begin
        line_enable[lane] = pending_enable[lane];
        line_data[9*lane +: 9] = pending_enable[lane] ? pending[9*lane +: 9] : 9'h100;
        next_enable[lane] = rotated_enable[lane];
        next_data[9*lane +: 9] = rotated_enable[lane] ? rotated[9*lane +: 9] : 9'h100;
      end else begin
        line_enable[lane] = rotated_enable[lane];
        line_data[9*lane +: 9] = rotated_enable[lane] ? rotated[9*lane +: 9] : 9'h100;
        next_enable[lane] = 1'b0;
        next_data[9*lane +: 9] = 9'h100;
      end
    end
  end

  assign second_line = rotated_last && (|next_enable);

  always_ff @(posedge clk) begin
    if (op_start) begin
      newest_enable <= '0;
      previous_enable <= '0;
      use_previous <= 1'b0;
    end else if (rotated_valid && !rotated_virtual) begin
      newest <= next_data;
      newest_enable <= next_enable;
      previous <= pending;
      previous_enable <= pending_enable;
      use_previous <= !commit_line;
    end
  end

  // queue: the free slots are written every cycle, and a push only moves the write pointer
  logic [TOP:0]     queue_data [DEPTH];
  logic [LANES-1:0] queue_enable [DEPTH];
  logic         queue_last [DEPTH];
  logic         queue_closing [DEPTH];
  logic [15:0]  queue_line [DEPTH];
  logic [3:0]   write_slot;
  logic [3:0]   write_slot_next;
  logic [3:0]   read_slot;
  logic [1:0]   pushes;

  assign write_slot_next = (write_slot == 4'(DEPTH - 1)) ? 4'd0 : (write_slot + 4'd1);

  always_comb begin
    pushes = 2'd0;
    if (closing) begin
      pushes = 2'd1;
    end else if (commit_line) begin
      pushes = (second_line && !rotated_virtual) ? 2'd2 : 2'd1;
    end
  end

  // Each entry has its own gate, open while the entry is one of the two that a push can write.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic [TOP:0]     data;
    logic [LANES-1:0] enables;
    logic         last;
    logic         closing_line;
    logic [15:0]  line;

    always_ff @(posedge entry_clk[entry]) begin
      if ((queue_count < 4'(DEPTH)) && (write_slot == 4'(entry))) begin
        data <= line_data;
        enables <= line_enable;
        last <= closing || rotated_virtual || (rotated_last && !second_line);
        closing_line <= closing || rotated_virtual;
        line <= line_count;
      end else if ((queue_count < 4'(DEPTH - 1)) && (write_slot_next == 4'(entry))) begin
        data <= next_data;
        enables <= next_enable;
        last <= 1'b1;
        closing_line <= 1'b0;
        line <= line_count + 16'd1;
      end
    end

    assign queue_data[entry] = data;
    assign queue_enable[entry] = enables;
    assign queue_last[entry] = last;
    assign queue_closing[entry] = closing_line;
    assign queue_line[entry] = line;
    assign entry_enable[entry] = front_active && ((write_slot == 4'(entry)) || (write_slot_next == 4'(entry)));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 4'd0;
      queue_count <= 4'd0;
      line_count <= 16'd0;
    end else begin
      case (pushes)
        2'd1: write_slot <= write_slot_next;
        2'd2: write_slot <= (write_slot_next == 4'(DEPTH - 1)) ? 4'd0 : (write_slot_next + 4'd1);
        default: write_slot <= write_slot;
      endcase
      queue_count <= queue_count + {2'b00, pushes} - {3'b000, pop};
      if (op_start) begin
        line_count <= 16'd0;
      end else begin
        line_count <= line_count + {14'd0, pushes};
      end
    end
  end

  // head check into the output register (edge 7)
  logic [TOP:0]     head_data;
  logic [LANES-1:0] head_enable;
  logic         head_last;
  logic         head_closing;
  logic [15:0]  head_line;
  logic [LANES-1:0] lane_bad;
  logic         head_injected;
  logic         head_bad;
  logic         output_free;
  logic         discard;
  logic         send_closing;

  assign head_data = queue_data[read_slot];
  assign head_closing = queue_closing[read_slot];
  assign head_enable = head_closing ? '0 : queue_enable[read_slot];
  assign head_last = queue_last[read_slot];
  assign head_line = queue_line[read_slot];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_check
    assign lane_bad[lane] = head_enable[lane] && !(^head_data[9*lane +: 9]);
  end

  assign output_free = !ls_st_valid || ls_st_ready;
  assign pop = output_free && (queue_count != 4'd0);
  assign head_injected = inject_active && (inject_check == CHECK_STORE) && (inject_beat == head_line) && (head_enable != '0);
  assign head_bad = (|lane_bad) || head_injected;
  assign discard = store_failed || head_bad;
  assign send_closing = discard || head_closing;

  assign inject_fired = pop && head_injected && !store_failed;
  assign store_error = pop && head_bad && !store_failed;
  assign store_error_line = head_line;
  assign last_taken = ls_st_valid && ls_st_ready && ls_st_last;

  always_ff @(posedge clk) begin
    if (!rst_n || op_start) begin
      store_failed <= 1'b0;
    end else if (pop && head_bad) begin
      store_failed <= 1'b1;
    end
  end

  always_ff @(posedge head_clk) begin
    if (!rst_n) begin
      read_slot <= 4'd0;
    end else if (pop) begin
      read_slot <= (read_slot == 4'(DEPTH - 1)) ? 4'd0 : (read_slot + 4'd1);
    end
  end

  // valid is on the free clock, so that it falls in the first reset cycle whatever the gates do
  always_ff @(posedge free_clk) begin
    if (!rst_n) begin
      ls_st_valid <= 1'b0;
    end else if (pop && (!discard || head_last)) begin
      ls_st_valid <= 1'b1;
    end else if (output_free) begin
      ls_st_valid <= 1'b0;
    end
  end

  always_ff @(posedge head_clk) begin
    if (!rst_n) begin
      ls_st_last <= 1'b0;
      ls_st_data <= '0;
      ls_st_par <= '0;
      ls_st_be <= '0;
    end else if (pop && (!discard || head_last)) begin
      ls_st_last <= head_last;
      for (int lane = 0; lane < LANES; lane++) begin
        ls_st_data[8*lane +: 8] <= send_closing ? 8'd0 : head_data[9*lane +: 8];
        ls_st_par[lane] <= send_closing ? 1'b1 : head_data[9*lane + 8];
      end
      ls_st_be <= send_closing ? '0 : head_enable;
    end else if (output_free) begin
      ls_st_last <= 1'b0;
      ls_st_data <= '0;
      ls_st_par <= '0;
      ls_st_be <= '0;
    end
  end

  assign head_busy = (queue_count != 4'd0) || ls_st_valid;

  // the room reserved at launch and at the take keeps the queue from overflowing
  assert property (@(posedge clk) disable iff (!rst_n) (queue_count + {2'b00, pushes} - {3'b000, pop}) <= 4'(DEPTH));

endmodule
