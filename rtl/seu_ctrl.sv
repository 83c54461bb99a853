// Control: issue port, operation sequencing, table load, beat launch, replay and stream stop
//
// An issued operation spends one cycle in setup, where the zero-length cases are found and the streams are
// opened. A table load writes one entry every two cycles from the operand 2 beat held in the lanes, and the
// run launches aligned beats with a token that follows each beat down the pipeline. The beat outcome at
// edge 6 commits, replays from the ring or ends the operation, which stops streams still open.

module seu_ctrl
  import seu_pkg::*;
#(
  parameter int LANES = 32,
  localparam int LANE_BITS = $clog2(LANES)
) (
  input  logic                 clk,
  input  logic                 control_clk,
  input  logic                 rst_n,
  input  logic                 bist_mode,

  // clock gate enables
  output logic                 setup,
  output logic                 active,
  output logic                 tr_active,
  output logic                 wake1,
  output logic                 wake2,

  // issue port
  input  logic                 iss_valid,
  output logic                 iss_ready,
  input  logic [1:0]           iss_op,
  input  logic [1:0]           iss_ctx,
  input  logic                 iss_tload,
  input  logic [7:0]           iss_tag,
  input  logic [63:0]          iss_op1_addr,
  input  logic [63:0]          iss_op1_len,
  input  logic [63:0]          iss_op2_addr,
  input  logic [63:0]          iss_op2_len,
  input  logic [7:0]           iss_char,
  input  logic [32:0]          iss_par,

  // stream stop
  output logic                 ls_op_stop,
  output logic [7:0]           ls_op_stop_tag,

  // register file
  input  logic                 inj_arm,
  input  logic                 inj_sticky,
  input  logic [3:0]           inj_check,
  input  logic [15:0]          inj_beat,
  output logic                 inj_sample,
  output logic                 inj_fired,
  output logic                 err_valid,
  output logic [3:0]           err_check,
  output logic [15:0]          err_beat,
  output logic                 mchk_valid,
  output logic [3:0]           mchk_check,
  output logic [7:0]           mchk_tag,

  // operation
  output logic [1:0]           op,
  output logic [1:0]           table_context,
  output logic [7:0]           tag,
  output logic [7:0]           character,
  output logic                 character_parity,
  output logic [255:0]         issue_fields,
  output logic [31:0]          issue_parity,
  output logic [63:0]          issue_remaining,
  output logic [7:0]           issue_remaining_parity,
  output logic [LANE_BITS-1:0] op1_offset,
  output logic                 op_start,
  output logic                 inject_active,
  output logic [3:0]           inject_check,
  output logic [15:0]          inject_beat,

  // intake of operand 1
  output logic                 open1,
  output logic [LANE_BITS-1:0] open1_offset,
  output logic [63:0]          open1_length,
  output logic                 hold1,
  output logic                 finish1,
  output logic                 launch_full1,
  output logic                 launch_partial1,
  output logic                 commit1,
  output logic                 restart1,
  input  logic                 can_full1,
  input  logic                 can_partial1,
  input  logic [LANE_BITS:0]   full_lanes1,
  input  logic [LANE_BITS:0]   partial_lanes1,
  input  logic                 beat_last1,
  input  logic                 beat_spans1,
  input  logic                 stream_open1,
  input  logic                 last_taken1,
  input  logic                 drop_full1,

  // intake of operand 2
  output logic                 open2,
  output logic [LANE_BITS-1:0] open2_offset,
  output logic [63:0]          open2_length,
  output logic                 finish2,
  output logic                 launch_full2,
  output logic                 launch_partial2,
  output logic                 commit2,
  output logic                 restart2,
  input  logic                 can_full2,
  input  logic                 can_partial2,
  input  logic [LANE_BITS:0]   full_lanes2,
  input  logic [LANE_BITS:0]   partial_lanes2,
  input  logic                 stream_open2,
  input  logic                 last_taken2,
  input  logic                 drop_full2,

  // lanes
  output logic                 hold_op1,
  output logic                 hold_op2,
  output logic                 load_table_address,
  output logic [7:0]           table_address,
  output logic                 lookup,
  output logic                 table_read,
  output logic                 table_write,
  output logic [8:0]           table_entry,
  input  logic [9*LANES-1:0]   op2_aligned,

  // token to the scan stage (edge 3) and beyond (edge 4)
  output logic                 flush,
  output logic                 beat3_valid,
  output logic                 beat3_partial,
  output logic                 beat3_virtual,
  output logic [LANE_BITS:0]   beat3_lanes,
  output logic [LANES-1:0]     beat3_mask1,
  output logic [LANES-1:0]     beat3_mask2,
  output logic [LANES-1:0]     beat3_mask,
  output logic                 beat4_valid,
  output logic                 beat4_partial,
  output logic                 beat4_virtual,
  output logic [15:0]          beat4_index,
  output logic [LANE_BITS:0]   beat4_lanes1,
  output logic                 beat4_last1,
  output logic                 restore,

  // beat outcome from the progress unit
  input  logic                 outcome_virtual,
  input  logic                 beat_fail,
  input  logic [3:0]           fail_check,
  input  logic [15:0]          fail_beat,
  input  logic                 beat_machine_check,
  input  logic                 beat_commit,
  input  logic                 beat_decided,
  input  logic                 progress_fired,
  output logic                 machine_check_result,
  output logic                 store_machine_check_result,

  // store path
  output logic                 commit_line,
  output logic                 closing,
  input  logic [3:0]           queue_count,
  input  logic                 store_error,
  input  logic [15:0]          store_error_line,
  input  logic                 store_failed,
  input  logic                 store_last_taken,
  input  logic                 store_fired
);

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    TABLE,
    RUN,
    STORE_WAIT,
    STORE_CHECK,
    DONE
  } state_t;

  state_t state;
  state_t state_now;
  state_t state_next;

  // operation registers
  logic         table_load;
  logic         table_pending;
  logic [7:0]   op_char;

  logic         is_cuse;
  logic         is_tr;
  logic         is_trt;
  logic         is_srst;
  logic         reads1;
  logic         reads2;

  assign is_cuse = (op == OP_CUSE);
  assign is_tr = (op == OP_TR);
  assign is_trt = (op == OP_TRT);
  assign is_srst = (op == OP_SRST);
  assign reads1 = !is_srst;
  assign reads2 = is_cuse || is_srst;

  // iss_ready drives the pin only, and a copy of it opens the issue registers
  logic issue_open;
  logic issue;
  assign issue = iss_valid && issue_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op <= OP_CUSE;
      table_context <= 2'd0;
      tag <= 8'd0;
      op_char <= 8'd0;
    end else if (issue_open) begin
      op <= iss_op;
      table_context <= (iss_ctx == 2'd3) ? 2'd2 : iss_ctx;
      tag <= iss_tag;
      op_char <= iss_char;
    end
  end

  // the issue registers follow the port while iss_ready is high and keep what the issue edge took
  always_ff @(posedge clk) begin
    if (issue_open) begin
      character_parity <= iss_par[32];
      issue_fields <= {iss_op2_len, iss_op2_addr, iss_op1_len, iss_op1_addr};
      issue_parity <= iss_par[31:0];
    end
  end

  assign character = op_char;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_load <= 1'b0;
      inject_active <= 1'b0;
    end else if (issue_open) begin
      table_load <= iss_tload && ((iss_op == OP_TR) || (iss_op == OP_TRT));
      inject_active <= inj_arm;
    end else if (inj_fired) begin
      inject_active <= 1'b0;
    end
  end

  logic inject_sticky;
  always_ff @(posedge clk) begin
    if (issue_open) begin
      inject_sticky <= inj_sticky;
      inject_check <= inj_check;
      inject_beat <= inj_beat;
    end
  end

  // setup: zero lengths and the remaining length of the comparison
  logic [63:0] length1;
  logic [63:0] length2;
  logic        zero1;
  logic        zero2;
  logic        beats1;
  logic        beats2;
  logic        at_issue;
  logic        length1_smaller;

  assign length1 = issue_fields[127:64];
  assign length2 = issue_fields[255:192];
  assign zero1 = (length1 == 64'd0);
  assign zero2 = (length2 == 64'd0);
  assign beats1 = reads1 && !zero1;
  assign beats2 = (reads2 && !zero2) || table_load;
  assign length1_smaller = (length1 < length2);

  // a TR or TRT with a table load and L1 = 0 is decided when the last entry has been written
  always_comb begin
    case (op)
      OP_SRST: at_issue = zero2;
      OP_CUSE: at_issue = zero1 || zero2 || (op_char == 8'd0);
      default: at_issue = zero1 && !table_load;
    endcase
  end

  always_comb begin
    if (is_srst || (is_cuse && !length1_smaller)) begin
      issue_remaining = length2;
      issue_remaining_parity = issue_parity[31:24];
    end else begin
      issue_remaining = length1;
      issue_remaining_parity = issue_parity[15:8];
    end
  end

  assign op1_offset = issue_fields[LANE_BITS-1:0];
  assign op_start = setup;
  assign open1 = setup && beats1;
  assign open1_offset = issue_fields[LANE_BITS-1:0];
  // a CUSE window stops at the shorter operand, which also decides whether it needs the next raw beat
  assign open1_length = is_cuse ? issue_remaining : length1;
  assign open2 = setup && beats2;
  assign open2_offset = issue_fields[128 +: LANE_BITS];
  assign open2_length = is_cuse ? issue_remaining : length2;
  assign hold1 = table_pending;

  // table load

  logic [8:0] entry;
  logic [7:0] entry_after;
  logic       entry_beat_ready;
  logic [1:0] phase;
  logic       entry_bad;
  logic [2:0] table_retry;
  logic       table_launch;
  logic       entry_start;
  logic [7:0] entry_start_index;
  logic       entry_written;
  logic       entry_failed;
  logic       table_done;
  logic       table_machine_check;
  logic       table_injected;
  logic [8:0] broadcast_next;

  // a beat carries LANES table entries, and its last lane ends the beat's entries
  localparam logic [LANE_BITS-1:0] LAST_LANE = LANE_BITS'(LANES - 1);

  localparam logic [1:0] PHASE_IDLE = 2'd0;
  localparam logic [1:0] PHASE_READ = 2'd1;
  localparam logic [1:0] PHASE_WRITE = 2'd2;

  assign table_launch = (state == TABLE) && !entry_beat_ready && (phase == PHASE_IDLE) && can_full2;
  assign entry_written = (state == TABLE) && (phase == PHASE_WRITE) && !entry_bad;
  assign entry_failed = (state == TABLE) && (phase == PHASE_WRITE) && entry_bad;
  assign table_done = entry_written && (entry[7:0] == 8'd255);
  assign table_machine_check = entry_failed && (table_retry == LAST_RETRY);
  assign entry_start = (state == TABLE) && entry_beat_ready &&
                       ((phase == PHASE_IDLE) || (entry_written && (entry[LANE_BITS-1:0] != LAST_LANE)));
  assign entry_start_index = (phase == PHASE_WRITE) ? entry_after : entry[7:0];
  assign broadcast_next = op2_aligned[9*entry_start_index[LANE_BITS-1:0] +: 9];
  assign table_injected = inject_active && (inject_check == CHECK_TABLE) && (inject_beat == {8'd0, entry[7:0]});

  always_ff @(posedge control_clk) begin
    if (!rst_n || setup) begin
      entry <= 9'd0;
      entry_after <= 8'd1;
      entry_beat_ready <= 1'b0;
      phase <= PHASE_IDLE;
      entry_bad <= 1'b0;
      table_retry <= 3'd0;
    end else if (state == TABLE) begin
      if (table_launch) begin
        entry_beat_ready <= 1'b1;
      end
      case (phase)
        PHASE_READ: begin
          phase <= PHASE_WRITE;
          entry_bad <= !(^table_entry) || table_injected;
        end
        PHASE_WRITE: begin
          if (entry_bad) begin
            table_retry <= table_retry + 3'd1;
            entry_beat_ready <= 1'b0;
            phase <= PHASE_IDLE;
          end else begin
            entry <= entry + 9'd1;
            entry_after <= entry_after + 8'd1;
            table_retry <= 3'd0;
            if (entry[LANE_BITS-1:0] == LAST_LANE) begin
              entry_beat_ready <= 1'b0;
              phase <= PHASE_IDLE;
            end else begin
              phase <= PHASE_READ;
            end
          end
        end
        default: begin
          if (entry_start) begin
            phase <= PHASE_READ;
          end
        end
      endcase
    end
  end

  always_ff @(posedge control_clk) begin
    if (entry_start) begin
      table_entry <= broadcast_next;
    end
  end

  assign load_table_address = entry_start;
  assign table_address = entry_start_index;
  assign table_read = (state == TABLE) && (phase == PHASE_READ);
  assign table_write = entry_written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_pending <= 1'b0;
    end else if (issue_open) begin
      table_pending <= iss_tload && ((iss_op == OP_TR) || (iss_op == OP_TRT));
    end else if (table_done || (state == DONE) || (state == STORE_WAIT)) begin
      table_pending <= 1'b0;
    end
  end

  // beat launch

  logic               ending;
  logic               replay;
  logic               virtual_pending;
  logic [3:0]         in_flight;
  logic               store_room;
  logic               launch_any;
  logic               full_now;
  logic               partial_now;
  logic               narrow1;
  logic               narrow2;
  logic [LANE_BITS:0] lanes1_now;
  logic [LANE_BITS:0] lanes2_now;
  logic [LANE_BITS:0] lanes_now;
  logic [15:0]        beat_index;
  logic [15:0]        beat_commit_index;

  assign ending = beat_decided || beat_machine_check;
  assign replay = beat_fail && !beat_machine_check;
  assign flush = beat_fail || beat_decided;
  // a line for every beat in flight and for this one, and a second for the last beat when it completes two
  assign store_room = ({1'b0, queue_count} + {1'b0, in_flight} + 5'd1 + {4'd0, beat_last1 && beat_spans1}) <= 5'd9;

  always_comb begin
    full_now = 1'b0;
    partial_now = 1'b0;
    if ((state == RUN) && !table_pending) begin
      case (op)
        OP_CUSE: begin
          full_now = can_full1 && can_full2;
          partial_now = (can_full1 || can_partial1) && (can_full2 || can_partial2) && (can_partial1 || can_partial2);
        end
        OP_SRST: begin
          full_now = can_full2;
          partial_now = can_partial2;
        end
        OP_TRT: begin
          full_now = can_full1;
          partial_now = can_partial1;
        end
        default: begin
          full_now = can_full1 && store_room;
        end
      endcase
    end
  end

  assign launch_any = full_now || partial_now;
  assign lanes1_now = (!reads1) ? '0 : ((full_now || can_full1) ? full_lanes1 : partial_lanes1);
  assign lanes2_now = (!reads2) ? '0 : ((full_now || can_full2) ? full_lanes2 : partial_lanes2);
  assign lanes_now = !is_cuse ? (reads1 ? lanes1_now : lanes2_now) : ((lanes1_now < lanes2_now) ? lanes1_now : lanes2_now);

  assign launch_full1 = full_now && reads1;
  assign launch_full2 = (full_now && reads2) || table_launch;
  // A masked launch counts as used only in a stream whose own lanes set the beat's width. The other stream can
  // then launch a wider masked beat once the narrower one's next raw beat is in, since it may hold the match.
  assign narrow1 = can_partial1 && !(reads2 && can_partial2 && (open2_offset > open1_offset));
  assign narrow2 = can_partial2 && !(reads1 && can_partial1 && (open1_offset > open2_offset));
  assign launch_partial1 = partial_now && !full_now && reads1 && narrow1;
  assign launch_partial2 = partial_now && !full_now && reads2 && narrow2;
  // during a table load the lanes keep the table beat and the entry address
  assign hold_op1 = (state == TABLE);
  assign hold_op2 = (state == TABLE) && entry_beat_ready;

  assign commit1 = beat_commit && reads1;
  assign commit2 = (beat_commit && reads2) || (entry_written && (entry[LANE_BITS-1:0] == LAST_LANE));
  assign restart1 = replay && reads1;
  assign restart2 = (replay && reads2) || (entry_failed && !table_machine_check);
  assign restore = replay;

  // token pipeline

  // lanes below count, count from 0 to LANES
  function automatic logic [LANES-1:0] lane_mask(input logic [LANE_BITS:0] count);
    logic [LANES-1:0] result;
    for (int i = 0; i < LANES; i++) begin
      result[i] = ((LANE_BITS+1)'(i) < count);
    end
    return result;
  endfunction

  logic               beat1_valid;
  logic               beat1_partial;
  logic               beat1_virtual;
  logic [15:0]        beat1_index;
  logic [LANE_BITS:0] beat1_lanes1;
  logic [LANE_BITS:0] beat1_lanes2;
  logic [LANE_BITS:0] beat1_lanes;
  logic               beat1_last1;
  logic               beat2_valid;
  logic               beat2_partial;
  logic               beat2_virtual;
  logic [15:0]        beat2_index;
  logic [LANE_BITS:0] beat2_lanes1;
  logic [LANE_BITS:0] beat2_lanes2;
  logic [LANE_BITS:0] beat2_lanes;
  logic               beat2_last1;
  logic [15:0]        beat3_index;
  logic               beat3_last1;
  logic [LANE_BITS:0] beat3_lanes1;
  logic               inject_virtual;

  assign inject_virtual = virtual_pending && !flush;

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      beat1_valid <= 1'b0;
      beat2_valid <= 1'b0;
      beat3_valid <= 1'b0;
      beat4_valid <= 1'b0;
    end else begin
      beat1_valid <= (launch_any || inject_virtual) && !flush;
      beat2_valid <= beat1_valid && !flush;
      beat3_valid <= beat2_valid && !flush;
      beat4_valid <= beat3_valid && !flush;
    end
  end

  always_ff @(posedge control_clk) begin
    beat1_partial <= !full_now && !inject_virtual;
    beat1_virtual <= inject_virtual;
    beat1_index <= beat_index;
    beat1_lanes1 <= inject_virtual ? '0 : lanes1_now;
    beat1_lanes2 <= inject_virtual ? '0 : lanes2_now;
    beat1_lanes <= inject_virtual ? '0 : lanes_now;
    beat1_last1 <= beat_last1;
    beat2_partial <= beat1_partial;
    beat2_virtual <= beat1_virtual;
    beat2_index <= beat1_index;
    beat2_lanes1 <= beat1_lanes1;
    beat2_lanes2 <= beat1_lanes2;
    beat2_lanes <= beat1_lanes;
    beat2_last1 <= beat1_last1;
    beat3_partial <= beat2_partial;
    beat3_virtual <= beat2_virtual;
    beat3_index <= beat2_index;
    beat3_lanes1 <= beat2_lanes1;
    beat3_lanes <= beat2_lanes;
    beat3_mask1 <= lane_mask(beat2_lanes1);
    beat3_mask2 <= lane_mask(beat2_lanes2);
    beat3_mask <= lane_mask(beat2_lanes);
    beat3_last1 <= beat2_last1;
    beat4_partial <= beat3_partial;
    beat4_virtual <= beat3_virtual;
    beat4_index <= beat3_index;
    beat4_lanes1 <= beat3_lanes1;
    beat4_last1 <= beat3_last1;
  end

  assign lookup = beat1_valid && !beat1_virtual && (is_tr || is_trt);

  // beat numbers, beats in flight and the replayed result of an operation decided at issue
  always_ff @(posedge control_clk) begin
    if (!rst_n || setup) begin
      beat_index <= 16'd0;
      beat_commit_index <= 16'd0;
      in_flight <= 4'd0;
    end else begin
      if (replay) begin
        beat_index <= beat_commit_index;
      end else if (full_now) begin
        beat_index <= beat_index + 16'd1;
      end
      if (beat_commit) begin
        beat_commit_index <= beat_commit_index + 16'd1;
      end
      if (flush) begin
        in_flight <= 4'd0;
      end else if (is_tr) begin
        in_flight <= in_flight + {3'd0, full_now} - {3'd0, beat_commit};
      end
    end
  end

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      virtual_pending <= 1'b0;
    end else if (setup && at_issue) begin
      virtual_pending <= 1'b1;
    end else if (table_done && zero1) begin
      virtual_pending <= 1'b1;
    end else if (replay && outcome_virtual) begin
      virtual_pending <= 1'b1;
    end else if (inject_virtual) begin
      virtual_pending <= 1'b0;
    end
  end

  // ending an operation

  logic open_after1;
  logic open_after2;
  logic finish_now;

  assign finish_now = (setup && at_issue) || (((state == RUN) || (state == TABLE)) && (ending || table_machine_check));
  assign finish1 = finish_now && reads1;
  assign finish2 = finish_now && (reads2 || table_load);
  assign open_after1 = setup ? beats1 : (stream_open1 && !last_taken1);
  assign open_after2 = setup ? beats2 : (stream_open2 && !last_taken2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ls_op_stop <= 1'b0;
      ls_op_stop_tag <= 8'd0;
    end else if (finish_now && ((finish1 && open_after1) || (finish2 && open_after2))) begin
      ls_op_stop <= 1'b1;
      ls_op_stop_tag <= tag;
    end else begin
      ls_op_stop <= 1'b0;
      ls_op_stop_tag <= 8'd0;
    end
  end

  assign machine_check_result = table_machine_check;
  assign commit_line = is_tr && (beat_commit || (beat_decided && !beat_machine_check));
  assign closing = is_tr && (beat_machine_check || table_machine_check);
  assign store_machine_check_result = (state == STORE_CHECK);

  // sequencing
  always_comb begin
    state_next = state_now;
    case (state_now)
      IDLE: begin
        if (issue) begin
          state_next = SETUP;
        end
      end
      SETUP: begin
        if (table_load) begin
          state_next = TABLE;
        end else begin
          state_next = RUN;
        end
      end
      TABLE: begin
        if (table_machine_check) begin
          state_next = is_tr ? STORE_WAIT : DONE;
        end else if (table_done) begin
          state_next = RUN;
        end
      end
      RUN: begin
        if (ending) begin
          state_next = is_tr ? STORE_WAIT : DONE;
        end
      end
      STORE_WAIT: begin
        if (store_last_taken) begin
          state_next = store_failed ? STORE_CHECK : DONE;
        end
      end
      STORE_CHECK: begin
        state_next = DONE;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // The setup cycle is a register of its own on the free clock, because the issue edge comes from the port
  // and the control gate is closed while the unit is idle. The state register never holds SETUP.
  assign state_now = setup ? SETUP : state;

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= (state_next == SETUP) ? IDLE : state_next;
    end
  end

  // Each intake counts at most three stopped streams whose last beat is still to be dropped. The issue port
  // stays closed while either count is full, so that no further stop can be added before one drains.
  logic drops_full;
  assign drops_full = drop_full1 || drop_full2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      setup <= 1'b0;
      iss_ready <= 1'b0;
      issue_open <= 1'b0;
    end else begin
      setup <= (state_next == SETUP);
      iss_ready <= (state_next == IDLE) && !bist_mode && !drops_full;
      issue_open <= (state_next == IDLE) && !bist_mode && !drops_full;
    end
  end


  // failure and machine-check reports

  logic        store_error_pending;
  logic [15:0] store_error_pending_line;
  logic        beat_report;
  logic        table_report;

  assign beat_report = beat_fail;
  assign table_report = entry_failed;

  logic store_reported;
  assign store_reported = store_error && !beat_report && !table_report && !store_error_pending;

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      err_valid <= 1'b0;
      err_check <= 4'd0;
      err_beat <= 16'd0;
      store_error_pending <= 1'b0;
      store_error_pending_line <= 16'd0;
    end else begin
      err_valid <= beat_report || table_report || store_error || store_error_pending;
      if (beat_report) begin
        err_check <= fail_check;
        err_beat <= fail_beat;
      end else if (table_report) begin
        err_check <= CHECK_TABLE;
        err_beat <= {8'd0, entry[7:0]};
      end else if (store_error_pending) begin
        err_check <= CHECK_STORE;
        err_beat <= store_error_pending_line;
      end else if (store_error) begin
        err_check <= CHECK_STORE;
        err_beat <= store_error_line;
      end else begin
        err_check <= 4'd0;
        err_beat <= 16'd0;
      end
      // a store failure in the cycle of another report waits one cycle
      if (store_error && !store_reported) begin
        store_error_pending <= 1'b1;
        store_error_pending_line <= store_error_line;
      end else if (!beat_report && !table_report) begin
        store_error_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      mchk_valid <= 1'b0;
      mchk_check <= 4'd0;
      mchk_tag <= 8'd0;
    end else if (beat_machine_check) begin
      mchk_valid <= 1'b1;
      mchk_check <= fail_check;
      mchk_tag <= tag;
    end else if (table_machine_check) begin
      mchk_valid <= 1'b1;
      mchk_check <= CHECK_TABLE;
      mchk_tag <= tag;
    end else if (state == STORE_CHECK) begin
      mchk_valid <= 1'b1;
      mchk_check <= CHECK_STORE;
      mchk_tag <= tag;
    end else begin
      mchk_valid <= 1'b0;
      mchk_check <= 4'd0;
      mchk_tag <= 8'd0;
    end
  end

  // ERR_INJ is taken at every edge that the issue registers take
  assign inj_sample = issue_open;

  // a one-shot injection is used once
  assign inj_fired = !inject_sticky && inject_active &&
                     (progress_fired || store_fired || (table_injected && (state == TABLE) && (phase == PHASE_READ)));

  // gate enables
  assign active = setup || (state != IDLE) || beat1_valid || beat2_valid || beat3_valid || beat4_valid ||
                  virtual_pending || err_valid || store_error_pending || mchk_valid;
  assign tr_active = (setup || (state != IDLE)) && is_tr;
  assign wake1 = setup && reads1;
  assign wake2 = setup && (reads2 || table_load);

endmodule
