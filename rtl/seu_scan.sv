// Scan stage: match vector, substring run length and the lane checks of a beat
//
// The match vector holds the terminator hits (SRST), the nonzero function bytes (TRT) or the lanes where a
// run of S equal positions ends (CUSE). We find the last unequal lane below each lane with a prefix, so a
// run is either local to the beat or the carried run plus the lanes below. Checks look only at the lanes
// inside their operand.

module seu_scan
  import seu_pkg::*;
#(
  parameter int LANES = 32,
  localparam int LANE_BITS = $clog2(LANES)
) (
  input  logic          clk,
  input  logic          rst_n,

  // operation
  input  logic [1:0]    op,
  input  logic [7:0]    substring,
  input  logic          op_start,
  input  logic          restore,
  input  logic [7:0]    restore_run,
  input  logic          flush,

  // beat at edge 3
  input  logic          beat_valid,
  input  logic          beat_partial,
  input  logic          beat_virtual,
  input  logic [LANE_BITS:0] beat_lanes,
  input  logic [LANES-1:0] beat_mask1,
  input  logic [LANES-1:0] beat_mask2,
  input  logic [LANES-1:0] beat_mask,
  input  logic [LANES-1:0] length_mask,

  // lane results at edge 3
  input  logic [LANES-1:0] equal_a,
  input  logic [LANES-1:0] equal_b,
  input  logic [LANES-1:0] terminator_a,
  input  logic [LANES-1:0] terminator_b,
  input  logic [LANES-1:0] function_a,
  input  logic [LANES-1:0] function_b,
  input  logic [LANES-1:0] op1_parity_error,
  input  logic [LANES-1:0] op2_parity_error,
  input  logic [LANES-1:0] stored_parity_error,
  input  logic [9*LANES-1:0] function_bytes,

  // edge 4 registers
  output logic [LANES-1:0] match,
  output logic [7:0]    run_out,
  output logic [5:0]    check_fail,
  output logic [9*LANES-1:0] scan_function_bytes
);

  logic [LANES-1:0] mask1;
  logic [LANES-1:0] mask2;
  logic [LANES-1:0] mask_both;
  logic [LANES-1:0] equal_lanes;
  logic [LANES-1:0] cuse_match;
  logic [LANES-1:0] match_next;
  logic [5:0]  fail_next;
  logic [7:0]  run_in;
  logic [7:0]  run_end;
  logic [8:0]  run_sum;

  logic [LANES-1:0]     zero_seen;
  logic [LANE_BITS-1:0] zero_lane [LANES];

  logic        is_cuse;
  logic        is_tr;
  logic        is_trt;
  logic        is_srst;

  assign is_cuse = (op == OP_CUSE);
  assign is_tr = (op == OP_TR);
  assign is_trt = (op == OP_TRT);
  assign is_srst = (op == OP_SRST);

  assign mask1 = beat_mask1;
  assign mask2 = beat_mask2;
  assign mask_both = beat_mask;

  // last unequal lane at or below each lane. Lanes past the beat count as equal here, so the run at the top
  // lane less those lanes is the run through the beat's last lane, and a match found there is masked off below.
  assign equal_lanes = equal_a | ~mask_both;

  for (genvar level = 0; level <= LANE_BITS; level++) begin : g_prefix
    localparam int SPAN = (level == 0) ? 0 : (1 << (level - 1));
    logic [LANES-1:0]     seen;
    logic [LANE_BITS-1:0] where [LANES];
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      if (level == 0) begin : g_seed
        assign seen[lane] = !equal_lanes[lane];
        assign where[lane] = LANE_BITS'(lane);
      end else if (lane >= SPAN) begin : g_combine
        assign seen[lane] = g_prefix[level-1].seen[lane] || g_prefix[level-1].seen[lane-SPAN];
        assign where[lane] = g_prefix[level-1].seen[lane] ? g_prefix[level-1].where[lane] : g_prefix[level-1].where[lane-SPAN];
      end else begin : g_pass
        assign seen[lane] = g_prefix[level-1].seen[lane];
        assign where[lane] = g_prefix[level-1].where[lane];
      end
    end
  end

  assign zero_seen = g_prefix[LANE_BITS].seen;
  assign zero_lane = g_prefix[LANE_BITS].where;

  // a run of S ends in the lane: the last unequal lane lies at least S below it, or the carried run and the
  // lanes below make S. Both thresholds depend on S alone.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_run
    logic signed [9:0] local_limit;
    logic signed [9:0] carried_limit;
    assign local_limit = 10'(lane) - {2'b00, substring};
    assign carried_limit = {2'b00, substring} - 10'(lane + 1);
    assign cuse_match[lane] = zero_seen[lane] ? ($signed(10'(zero_lane[lane])) <= local_limit)
                                              : ($signed({2'b00, run_in}) >= carried_limit);
  end

  // run through the last lane of the beat
  logic [LANE_BITS:0] last_run;
  assign run_sum = {1'b0, run_in} + 9'(beat_lanes);
  assign last_run = beat_lanes - (LANE_BITS+1)'(1) - {1'b0, zero_lane[LANES-1]};

  always_comb begin
    if (zero_seen[LANES-1]) begin
      run_end = 8'(last_run);
    end else if (run_sum[8]) begin
      run_end = 8'hFF;
    end else begin
      run_end = run_sum[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || op_start) begin
      run_in <= 8'd0;
    end else if (restore) begin
      run_in <= restore_run;
    end else if (beat_valid && !beat_partial && !beat_virtual && !flush) begin
      run_in <= run_end;
    end
  end

  // match vector
  always_comb begin
    case (op)
      OP_SRST: match_next = terminator_a & mask2;
      OP_TRT: match_next = function_a & mask1;
      OP_CUSE: match_next = cuse_match & mask_both;
      default: match_next = '0;
    endcase
  end

  // lane checks 0 to 5
  assign fail_next[0] = !is_srst && (|(op1_parity_error & mask1));
  assign fail_next[1] = (is_cuse || is_srst) && (|(op2_parity_error & mask2));
  assign fail_next[2] = (is_tr || is_trt) && (|(stored_parity_error & mask1));
  assign fail_next[3] = is_cuse && (|((equal_a ^ equal_b) & mask_both));
  assign fail_next[4] = is_srst && (|((terminator_a ^ terminator_b) & mask2));
  assign fail_next[5] = is_trt && (|((function_a ^ function_b) & mask1));

  always_ff @(posedge clk) begin
    match <= match_next & length_mask;
    run_out <= run_end;
    check_fail <= fail_next;
    scan_function_bytes <= function_bytes;
  end

endmodule
