// Memory BIST: the lane and staging controllers and their run control
//
// A run starts on a rising edge of the bist_start pin or a write of BIST_CTRL.START, only in BIST mode and
// when no run is going, and both controllers start at the same edge. The run ends when both have
// finished. bist_done and bist_fail then hold until the next start or core reset, and the cycle count
// holds the edges from the start to the end of the run.
//
// clk is the BIST group's gated clock. bist_done and bist_fail drive ports, so they sit on the free clock and
// load only when the gate passes an edge (clocked, the gate's own enable), except that a core reset clears them
// at its first edge, whatever the gate does.

module seu_bist_top #(
  parameter int LANES = 32,
  localparam int STAGE_MACROS = LANES / 2,
  localparam int MACROS = LANES + STAGE_MACROS
) (
  input  logic              clk,
  input  logic              free_clk,
  input  logic              clocked,
  input  logic              rst_n,
  input  logic              bist_mode,
  input  logic              bist_start,
  input  logic              start_write,
  input  logic              inj_en,
  input  logic [5:0]        inj_macro,

  output logic              busy,
  output logic              bist_done,
  output logic              bist_fail,
  output logic [15:0]       cycles,

  output logic              lane_bist_cmd_valid,
  output logic              lane_bist_cmd_write,
  output logic              lane_bist_cmd_data,
  output logic              lane_bist_clear,
  output logic [7:0]        lane_bist_cmd_addr,
  output logic              stage_bist_cmd_valid,
  output logic              stage_bist_cmd_write,
  output logic              stage_bist_cmd_data,
  output logic              stage_bist_clear,
  output logic [4:0]        stage_bist_cmd_addr,
  output logic [MACROS-1:0]       bist_inject,

  input  logic [LANES-1:0]        lane_fail,
  input  logic [STAGE_MACROS-1:0] stage_fail
);

  logic start_pin;
  logic start_pin_q;
  logic start_request;
  logic start;

  logic lane_busy;
  logic lane_done;
  logic lane_finished;
  logic stage_busy;
  logic stage_done;
  logic stage_finished;
  logic run_end;

  // start
  // The pin is registered before its edge is detected, and the start itself is a register. The staging group's
  // controller sits by its macros on the far side of the block, and a start decoded from the pin or from the
  // register write in the same cycle did not reach it in time.
  always_ff @(posedge clk) begin
    start_pin <= bist_start;
    start_pin_q <= start_pin;
  end

  assign start_request = (start_pin && !start_pin_q) || start_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= 1'b0;
    end else begin
      start <= start_request && bist_mode && !busy && !start;
    end
  end

  // controllers
  seu_bist_ctrl #(
    .DEPTH(256),
    .AW(8)
  ) u_lane_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .busy(lane_busy),
    .done(lane_done),
    .bist_cmd_valid(lane_bist_cmd_valid),
    .bist_cmd_write(lane_bist_cmd_write),
    .bist_cmd_data(lane_bist_cmd_data),
    .bist_clear(lane_bist_clear),
    .bist_cmd_addr(lane_bist_cmd_addr)
  );

  seu_bist_ctrl #(
    .DEPTH(32),
    .AW(5)
  ) u_stage_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .busy(stage_busy),
    .done(stage_done),
    .bist_cmd_valid(stage_bist_cmd_valid),
    .bist_cmd_write(stage_bist_cmd_write),
    .bist_cmd_data(stage_bist_cmd_data),
    .bist_clear(stage_bist_clear),
    .bist_cmd_addr(stage_bist_cmd_addr)
  );

  // run end, when both groups have finished
  assign run_end = busy && (lane_finished || lane_done) && (stage_finished || stage_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      lane_finished <= 1'b0;
      stage_finished <= 1'b0;
      cycles <= 16'd0;
    end else if (start) begin
      busy <= 1'b1;
      lane_finished <= 1'b0;
      stage_finished <= 1'b0;
      cycles <= 16'd0;
    end else if (busy) begin
      cycles <= cycles + 16'd1;
      if (run_end) begin
        busy <= 1'b0;
      end else begin
        lane_finished <= lane_finished || lane_done;
        stage_finished <= stage_finished || stage_done;
      end
    end
  end

  always_ff @(posedge free_clk) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else if (clocked) begin
      if (start) begin
        bist_done <= 1'b0;
        bist_fail <= 1'b0;
      end else if (busy && run_end) begin
        bist_done <= 1'b1;
        bist_fail <= (lane_fail != '0) || (stage_fail != '0);
      end
    end
  end

  // injection select, the lanes first and then the staging macros
  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      bist_inject[m] = inj_en && (inj_macro == 6'(m));
    end
  end

  // no controller runs outside a run
  assert property (@(posedge clk) disable iff (!rst_n) !busy |-> !lane_busy && !stage_busy);

endmodule
