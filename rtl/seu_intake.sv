// Intake of one operand stream: input register, staging ring pointers and window control
//
// Every beat taken goes through the input register into the ring at the next edge, and the window consumes
// raw beats in order, from the input register when it holds the wanted beat and from a ring read otherwise.
// Ring entries are freed on commit or when the operation ends, and a replay restarts the window at the
// oldest uncommitted beat. Ready keeps at most two beats waiting between the pins and the window.

module seu_intake #(
  parameter int LANES = 32,
  localparam int LANE_BITS = $clog2(LANES)
) (
  input  logic                   clk,
  input  logic                   free_clk,
  input  logic                   rst_n,
  input  logic                   enable,
  output logic                   busy,

  // stream pins
  input  logic                   stream_valid,
  input  logic                   stream_last,
  input  logic [8*LANES-1:0]     stream_data,
  input  logic [LANES-1:0]       stream_parity,
  output logic                   stream_ready,

  // operation control
  input  logic                   open,
  input  logic [LANE_BITS-1:0]   open_offset,
  input  logic [63:0]            open_length,
  input  logic                   hold,
  input  logic                   store_limit,
  input  logic [3:0]             store_lines,
  input  logic                   store_pop,
  input  logic                   finish,
  input  logic                   launch_full,
  input  logic                   launch_partial,
  input  logic                   commit,
  input  logic                   restart,

  // window status
  output logic                   can_full,
  output logic                   can_partial,
  output logic [LANE_BITS:0]     full_lanes,
  output logic [LANE_BITS:0]     partial_lanes,
  output logic                   beat_last,
  output logic                   beat_spans,
  output logic                   stream_open,
  output logic                   last_taken,
  output logic                   drop_full,

  // staging ring
  output logic                   ring_write,
  output logic [4:0]             ring_write_address,
  output logic                   ring_read,
  output logic [4:0]             ring_read_address,

  // window data path
  output logic [9*LANES-1:0]     input_beat,
  output logic [7:0]             from_ring,
  output logic [7:0]             use_held,
  output logic                   load_held,
  output logic [8*LANE_BITS-1:0] offset_select
);

  // A beat holds LANES bytes. above_32 and the registers named after it compare with one beat, and keep
  // their names from the 32-lane block, whose netlist must not move.
  localparam logic [LANE_BITS:0] BEAT = (LANE_BITS+1)'(LANES);

  logic                 input_valid;
  logic                 input_wanted;
  logic [7:0]           input_wanted_copy;
  logic [7:0]           held_copy;
  logic                 held_next;
  logic [5:0]           input_pointer;
  logic [5:0]           take_pointer;
  logic [5:0]           want_pointer;
  logic [5:0]           commit_pointer;
  logic                 read_valid;
  logic [5:0]           read_pointer;
  logic                 held_valid;
  logic [LANE_BITS-1:0] offset;
  logic                 partial_done;
  logic                 beats_left;
  logic                 active;
  logic                 open_flag;
  logic [1:0]           drop_count;
  logic [63:0]          remaining;
  logic [63:0]          remaining_commit;

  logic        take;
  logic        keep;
  logic        in_input;
  logic        in_ring;
  logic        arriving;
  logic        above_32;
  logic        need_next;
  logic        enter;
  logic        fill;
  logic        refill;
  logic        consume;
  logic [5:0]  target;
  logic [5:0]  written_end;
  logic [5:0]  distance;
  logic [5:0]  want_pointer_next;
  logic [5:0]  want_pointer_step;
  logic [5:0]  waiting_next;
  logic        open_next;
  logic [1:0]  drop_next;
  logic        dropping;

  // input register
  assign take = stream_valid && stream_ready;
  assign dropping = (drop_count != 2'd0);
  assign keep = take && !dropping && open_flag && active;
  assign last_taken = take && stream_last && !dropping;

  // a beat taken in the cycle that ends the operation still enters the register, which the window no
  // longer reads
  always_ff @(posedge clk) begin
    if (take) begin
      for (int lane = 0; lane < LANES; lane++) begin
        input_beat[9*lane +: 9] <= {stream_parity[lane], stream_data[8*lane +: 8]};
      end
    end
  end

  // the input register holds the beat the window wants next, kept as a flag to keep the compare off the
  // window mux, with a copy for each eighth of the beat to share out the load of the select
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_wanted <= 1'b0;
      input_wanted_copy <= 8'd0;
      input_pointer <= 6'd0;
    end else begin
      input_valid <= keep;
      input_wanted <= keep && !restart && (take_pointer == want_pointer_step);
      input_wanted_copy <= {8{keep && !restart && (take_pointer == want_pointer_step)}};
      if (keep) begin
        input_pointer <= take_pointer;
      end
    end
  end

  // the input register goes into the ring at the next edge
  assign ring_write = input_valid;
  assign ring_write_address = input_pointer[4:0];

  // window
  assign in_input = input_wanted;
  assign in_ring = read_valid && (read_pointer == want_pointer);
  assign arriving = in_input || in_ring;
  assign from_ring = ~input_wanted_copy;
  assign use_held = held_copy;

  assign full_lanes = above_32 ? BEAT : remaining[LANE_BITS:0];
  assign partial_lanes = BEAT - {1'b0, offset};
  assign beat_last = !above_32;
  assign beat_spans = need_next;

  always_comb begin
    can_full = 1'b0;
    can_partial = 1'b0;
    enter = 1'b0;
    if (active && beats_left) begin
      if (held_valid) begin
        can_full = !need_next || arriving;
        can_partial = need_next && !arriving && !partial_done;
      end else begin
        can_full = arriving && !need_next;
        enter = arriving;
      end
    end
  end

  // An aligned beat that does not launch at once waits in the held register instead of the ring, so that it
  // can launch in the next cycle beside the other operand's first unaligned beat. A ring read would bring it
  // back a cycle too late. While held, each launch takes the arriving beat in its place.
  assign fill = enter && (need_next || !launch_full);
  assign refill = launch_full && held_valid && arriving && (need_next || above_32);
  assign load_held = fill || refill;
  assign consume = enter || refill;

  // ring read for the beat wanted at the next edge, once it has been written
  assign target = consume ? (want_pointer + 6'd1) : want_pointer;
  assign written_end = input_valid ? input_pointer : take_pointer;
  assign distance = written_end - target;
  assign ring_read = active && beats_left && (distance != 6'd0) && !distance[5];
  assign ring_read_address = target[4:0];

  always_comb begin
    if (open || finish || restart) begin
      held_next = 1'b0;
    end else if (fill || refill) begin
      held_next = 1'b1;
    end else if (launch_full && !need_next) begin
      held_next = 1'b0;
    end else begin
      held_next = held_valid;
    end
  end

  // window state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_pointer <= 6'd0;
      want_pointer <= 6'd0;
      commit_pointer <= 6'd0;
      read_valid <= 1'b0;
      read_pointer <= 6'd0;
      held_valid <= 1'b0;
      held_copy <= 8'd0;
      partial_done <= 1'b0;
      beats_left <= 1'b0;
      active <= 1'b0;
      offset <= '0;
      offset_select <= '0;
    end else begin
      held_valid <= held_next;
      held_copy <= {8{held_next}};
      read_valid <= ring_read && !restart && !finish;
      read_pointer <= target;
      want_pointer <= want_pointer_next;
      if (keep) begin
        take_pointer <= take_pointer + 6'd1;
      end

      if (open && !finish) begin
        active <= 1'b1;
        beats_left <= 1'b1;
        offset <= open_offset;
        offset_select <= {8{open_offset}};
        commit_pointer <= take_pointer;
        partial_done <= 1'b0;
        read_valid <= 1'b0;
      end else if (finish) begin
        active <= 1'b0;
        beats_left <= 1'b0;
        read_valid <= 1'b0;
      end else if (restart) begin
        beats_left <= 1'b1;
        partial_done <= 1'b0;
        read_valid <= 1'b0;
      end else begin
        if (launch_full) begin
          partial_done <= 1'b0;
          if (!above_32) begin
            beats_left <= 1'b0;
          end
        end else if (launch_partial) begin
          partial_done <= 1'b1;
        end
        if (commit) begin
          commit_pointer <= commit_pointer + 6'd1;
        end
      end
    end
  end

  // remaining operand bytes from the window's beat and from the oldest uncommitted beat. Whether more than
  // one beat is left and whether the beat reaches into the next raw beat are kept in registers, worked out
  // for each value the count can take next, so that the window decision starts from flops.
  function automatic logic more_than(input logic [63:0] value, input logic [LANE_BITS:0] limit);
    return (|value[63:LANE_BITS+1]) || (value[LANE_BITS:0] > limit);
  endfunction

  logic [63:0] remaining_step;
  logic [63:0] commit_step;
  logic        above_32_commit;
  logic        need_next_commit;

  assign remaining_step = remaining - 64'(LANES);
  assign commit_step = remaining_commit - 64'(LANES);

  always_ff @(posedge clk) begin
    if (open) begin
      remaining <= open_length;
      remaining_commit <= open_length;
      above_32 <= more_than(open_length, BEAT);
      need_next <= (open_offset != '0) && more_than(open_length, BEAT - {1'b0, open_offset});
      above_32_commit <= more_than(open_length, BEAT);
      need_next_commit <= (open_offset != '0) && more_than(open_length, BEAT - {1'b0, open_offset});
    end else begin
      if (restart) begin
        remaining <= remaining_commit;
        above_32 <= above_32_commit;
        need_next <= need_next_commit;
      end else if (launch_full) begin
        remaining <= remaining_step;
        above_32 <= more_than(remaining_step, BEAT);
        need_next <= (offset != '0) && more_than(remaining_step, BEAT - {1'b0, offset});
      end
      if (commit) begin
        remaining_commit <= commit_step;
        above_32_commit <= more_than(commit_step, BEAT);
        need_next_commit <= (offset != '0) && more_than(commit_step, BEAT - {1'b0, offset});
      end
    end
  end

  // stream bookkeeping: an operation that ends early leaves one more last beat to drop
  always_comb begin
    open_next = open_flag;
    drop_next = drop_count;
    if (take && stream_last) begin
      if (dropping) begin
        drop_next = drop_count - 2'd1;
      end else begin
        open_next = 1'b0;
      end
    end
    if (open) begin
      open_next = 1'b1;
    end
    if (finish && open_next) begin
      open_next = 1'b0;
      drop_next = drop_next + 2'd1;
    end
  end

  always_comb begin
    if (open && !finish) begin
      want_pointer_next = take_pointer;
    end else if (finish) begin
      want_pointer_next = want_pointer;
    end else if (restart) begin
      want_pointer_next = commit_pointer;
    end else begin
      want_pointer_next = want_pointer + {5'd0, consume};
    end
  end

  // TR takes a beat only while the store queue has a line for it and for every raw beat taken and not yet
  // stored, so that its last beat never waits for the store port. Both counts are formed from registers,
  // and the take and the store pop of this edge only pick the result.
  logic [6:0] lines_ahead;
  logic       store_room;
  logic       waiting_ok;
  assign lines_ahead = {3'b000, store_lines} + {1'b0, take_pointer - commit_pointer} + 7'd1;

  always_comb begin
    case ({keep, store_pop})
      2'b10: store_room = !store_limit || (lines_ahead <= 7'd8);
      2'b01: store_room = !store_limit || (lines_ahead <= 7'd10);
      default: store_room = !store_limit || (lines_ahead <= 7'd9);
    endcase
  end

  // a replay moves the window back, and ready stays low in that cycle instead of waiting for the new count
  assign want_pointer_step = open ? take_pointer : (want_pointer + {5'd0, consume});
  assign waiting_next = take_pointer - want_pointer_step;
  assign waiting_ok = keep ? (waiting_next == 6'd0) : (waiting_next <= 6'd1);

  // a full count is also kept as a flag of its own, which closes the issue port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_flag <= 1'b0;
      drop_count <= 2'd0;
      drop_full <= 1'b0;
    end else begin
      open_flag <= open_next;
      drop_count <= drop_next;
      drop_full <= (drop_next == 2'd3);
    end
  end

  // ready is on the free clock, so that it falls in the first reset cycle whatever the gate does
  always_ff @(posedge free_clk) begin
    if (!rst_n) begin
      stream_ready <= 1'b0;
    end else begin
      stream_ready <= enable && ((drop_next != 2'd0) || (open_next && !hold && !restart && waiting_ok && store_room));
    end
  end

  // the stream's gate stays open while a beat can arrive, wait in the window or be read from the ring
  assign busy = open_flag || (drop_count != 2'd0) || active || input_valid || input_wanted || read_valid ||
                held_valid;

  assign stream_open = open_flag;

endmodule
