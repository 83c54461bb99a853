// Register file on core_clk, with the memory BIST run control
//
// One access a cycle arrives from the AHB crossing (reg_valid). A read returns the addressed register
// combinationally and a write takes effect at the same edge. Writes to ERR_LOG and MCHK_LOG clear them,
// and a failure in the same cycle as the clear is kept as the first one logged after it. ERR_FIRST and
// MCHK_FIRST keep the first failure and machine check since their own clear, with the same rule.

module seu_regs #(
  parameter int LANES = 32,
  localparam int LANE_BITS = $clog2(LANES),
  localparam int STAGE_MACROS = LANES / 2,
  localparam int MACROS = LANES + STAGE_MACROS
) (
  input  logic                         core_clk,
  input  logic                         bist_clk,
  input  logic                         free_clk,
  input  logic                         bist_clocked,
  input  logic                         core_rst_n,

  // access from the AHB crossing
  input  logic                         reg_valid,
  input  logic                         reg_write,
  input  logic [11:2]                  reg_addr,
  input  logic [31:0]                  reg_wdata,
  output logic [31:0]                  reg_rdata,

  // error injection and logs
  output logic                         inj_arm,
  output logic                         inj_sticky,
  output logic [3:0]                   inj_check,
  output logic [15:0]                  inj_beat,
  input  logic                         inj_sample,
  input  logic                         inj_fired,
  input  logic                         err_valid,
  input  logic [3:0]                   err_check,
  input  logic [15:0]                  err_beat,
  input  logic                         mchk_valid,
  input  logic [3:0]                   mchk_check,
  input  logic [7:0]                   mchk_tag,

  // memory BIST
  input  logic                         bist_mode,
  input  logic                         bist_start,
  output logic                         bist_done,
  output logic                         bist_fail,
  output logic                         lane_bist_cmd_valid,
  output logic                         lane_bist_cmd_write,
  output logic                         lane_bist_cmd_data,
  output logic                         lane_bist_clear,
  output logic [7:0]                   lane_bist_cmd_addr,
  output logic                         stage_bist_cmd_valid,
  output logic                         stage_bist_cmd_write,
  output logic                         stage_bist_cmd_data,
  output logic                         stage_bist_clear,
  output logic [4:0]                   stage_bist_cmd_addr,
  output logic [MACROS-1:0]            bist_inject,
  input  logic [LANES-1:0]             lane_fail,
  input  logic [LANES-1:0][7:0]        lane_fail_count,
  input  logic [LANES-1:0][7:0]        lane_fail_addr,
  input  logic [STAGE_MACROS-1:0]      stage_fail,
  input  logic [STAGE_MACROS-1:0][7:0] stage_fail_count,
  input  logic [STAGE_MACROS-1:0][7:0] stage_fail_addr
);

  // ID[15:8] is 32 less the lanes: 0x5E550002 at 32 lanes, 0x5E551002 at 16
  localparam logic [31:0] ID_VALUE = {16'h5E55, 8'(32 - LANES), 8'h02};

  // word addresses
  localparam logic [9:0] ADDR_ID          = 10'h000;
  localparam logic [9:0] ADDR_BIST_CTRL   = 10'h001;
  localparam logic [9:0] ADDR_BIST_STATUS = 10'h002;
  localparam logic [9:0] ADDR_FAIL_LANE   = 10'h003;
  localparam logic [9:0] ADDR_FAIL_STAGE  = 10'h004;
  localparam logic [9:0] ADDR_ERR_INJ     = 10'h005;
  localparam logic [9:0] ADDR_ERR_LOG     = 10'h006;
  localparam logic [9:0] ADDR_MCHK_LOG    = 10'h007;
  localparam logic [9:0] ADDR_ERR_FIRST   = 10'h00A;
  localparam logic [9:0] ADDR_MCHK_FIRST  = 10'h00B;

  logic        write;
  logic        write_bist_ctrl;
  logic        write_err_inj;
  logic        clear_err_log;
  logic        clear_mchk_log;
  logic        clear_err_first;
  logic        clear_mchk_first;

  logic        inj_en;
  logic [5:0]  inj_macro;

  logic        err_log_valid;
  logic [3:0]  err_log_check;
  logic [15:0] err_log_beat;
  logic [7:0]  err_log_count;

  logic        mchk_log_valid;
  logic [3:0]  mchk_log_check;
  logic [7:0]  mchk_log_tag;

  logic        err_first_valid;
  logic [3:0]  err_first_check;
  logic [15:0] err_first_beat;

  logic        mchk_first_valid;
  logic [3:0]  mchk_first_check;
  logic [7:0]  mchk_first_tag;

  logic        bist_busy;
  logic [15:0] bist_cycles;

  logic        fail_rec_hit;
  logic [5:0]  fail_rec_index;
  logic [31:0] fail_rec;

  assign write = reg_valid && reg_write;
  assign write_bist_ctrl = write && (reg_addr == ADDR_BIST_CTRL);
  assign write_err_inj = write && (reg_addr == ADDR_ERR_INJ);
  assign clear_err_log = write && (reg_addr == ADDR_ERR_LOG);
  assign clear_mchk_log = write && (reg_addr == ADDR_MCHK_LOG);
  assign clear_err_first = write && (reg_addr == ADDR_ERR_FIRST);
  assign clear_mchk_first = write && (reg_addr == ADDR_MCHK_FIRST);

  // BIST_CTRL
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      inj_en <= 1'b0;
      inj_macro <= 6'd0;
    end else if (write_bist_ctrl) begin
      inj_en <= reg_wdata[15];
      inj_macro <= reg_wdata[13:8];
    end
  end

  // ERR_INJ written since the running operation took it. The flag is on the free clock, because the issue
  // edge that takes the register can come while the register clock is gated.
  logic inj_written;
  always_ff @(posedge free_clk) begin
    if (!core_rst_n) begin
      inj_written <= 1'b0;
    end else if (write_err_inj) begin
      inj_written <= 1'b1;
    end else if (inj_sample) begin
      inj_written <= 1'b0;
    end
  end

  // ERR_INJ. The one-shot clear leaves a value written after the running operation took the register, so
  // that value acts from the next operation. A write wins over the clear.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      inj_arm <= 1'b0;
      inj_sticky <= 1'b0;
      inj_check <= 4'd0;
      inj_beat <= 16'd0;
    end else if (write_err_inj) begin
      inj_arm <= reg_wdata[0];
      inj_sticky <= reg_wdata[1];
      inj_check <= reg_wdata[7:4];
      inj_beat <= reg_wdata[23:8];
    end else if (inj_fired && !inj_written) begin
      inj_arm <= 1'b0;
    end
  end

  // ERR_LOG
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      err_log_valid <= 1'b0;
      err_log_check <= 4'd0;
      err_log_beat <= 16'd0;
      err_log_count <= 8'd0;
    end else if (err_valid) begin
      err_log_valid <= 1'b1;
      err_log_check <= err_check;
      err_log_beat <= err_beat;
      if (clear_err_log) begin
        err_log_count <= 8'd1;
      end else if (err_log_count != 8'hFF) begin
        err_log_count <= err_log_count + 8'd1;
      end
    end else if (clear_err_log) begin
      err_log_valid <= 1'b0;
      err_log_check <= 4'd0;
      err_log_beat <= 16'd0;
      err_log_count <= 8'd0;
    end
  end

  // MCHK_LOG
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      mchk_log_valid <= 1'b0;
      mchk_log_check <= 4'd0;
      mchk_log_tag <= 8'd0;
    end else if (mchk_valid) begin
      mchk_log_valid <= 1'b1;
      mchk_log_check <= mchk_check;
      mchk_log_tag <= mchk_tag;
    end else if (clear_mchk_log) begin
      mchk_log_valid <= 1'b0;
      mchk_log_check <= 4'd0;
      mchk_log_tag <= 8'd0;
    end
  end

  // ERR_FIRST
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      err_first_valid <= 1'b0;
      err_first_check <= 4'd0;
      err_first_beat <= 16'd0;
    end else if (err_valid && (!err_first_valid || clear_err_first)) begin
      err_first_valid <= 1'b1;
      err_first_check <= err_check;
      err_first_beat <= err_beat;
    end else if (clear_err_first) begin
      err_first_valid <= 1'b0;
      err_first_check <= 4'd0;
      err_first_beat <= 16'd0;
    end
  end

  // MCHK_FIRST
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      mchk_first_valid <= 1'b0;
      mchk_first_check <= 4'd0;
      mchk_first_tag <= 8'd0;
    end else if (mchk_valid && (!mchk_first_valid || clear_mchk_first)) begin
      mchk_first_valid <= 1'b1;
      mchk_first_check <= mchk_check;
      mchk_first_tag <= mchk_tag;
    end else if (clear_mchk_first) begin
      mchk_first_valid <= 1'b0;
      mchk_first_check <= 4'd0;
      mchk_first_tag <= 8'd0;
    end
  end

  // BIST run control
  seu_bist_top #(
    .LANES(LANES)
  ) u_bist (
    .clk(bist_clk),
    .free_clk(free_clk),
    .clocked(bist_clocked),
    .rst_n(core_rst_n),
    .bist_mode(bist_mode),
    .bist_start(bist_start),
    .start_write(write_bist_ctrl && reg_wdata[0]),
    .inj_en(inj_en),
    .inj_macro(inj_macro),
    .busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .cycles(bist_cycles),
    .lane_bist_cmd_valid(lane_bist_cmd_valid),
    .lane_bist_cmd_write(lane_bist_cmd_write),
    .lane_bist_cmd_data(lane_bist_cmd_data),
    .lane_bist_clear(lane_bist_clear),
    .lane_bist_cmd_addr(lane_bist_cmd_addr),
    .stage_bist_cmd_valid(stage_bist_cmd_valid),
    .stage_bist_cmd_write(stage_bist_cmd_write),
    .stage_bist_cmd_data(stage_bist_cmd_data),
    .stage_bist_clear(stage_bist_clear),
    .stage_bist_cmd_addr(stage_bist_cmd_addr),
    .bist_inject(bist_inject),
    .lane_fail(lane_fail),
    .stage_fail(stage_fail)
  );

  // FAIL_REC[m] at 0x100 + 4m, the lanes first and then the staging macros
  assign fail_rec_hit = (reg_addr[11:8] == 4'h1) && (reg_addr[7:2] < 6'(MACROS));
  assign fail_rec_index = reg_addr[7:2];

  always_comb begin
    fail_rec = 32'd0;
    if (fail_rec_index < 6'(LANES)) begin
      fail_rec[31] = lane_fail[fail_rec_index[LANE_BITS-1:0]];
      fail_rec[23:16] = lane_fail_count[fail_rec_index[LANE_BITS-1:0]];
      fail_rec[7:0] = lane_fail_addr[fail_rec_index[LANE_BITS-1:0]];
    end else begin
      fail_rec[31] = stage_fail[fail_rec_index[LANE_BITS-2:0]];
      fail_rec[23:16] = stage_fail_count[fail_rec_index[LANE_BITS-2:0]];
      fail_rec[7:0] = stage_fail_addr[fail_rec_index[LANE_BITS-2:0]];
    end
  end

  // read
  always_comb begin
    reg_rdata = 32'd0;
    case (reg_addr)
      ADDR_ID: reg_rdata = ID_VALUE;
      ADDR_BIST_CTRL: reg_rdata = {16'd0, inj_en, 1'b0, inj_macro, 8'd0};
      ADDR_BIST_STATUS: reg_rdata = {bist_cycles, 13'd0, bist_fail, bist_done, bist_busy};
      ADDR_FAIL_LANE: reg_rdata = 32'(lane_fail);
      ADDR_FAIL_STAGE: reg_rdata = 32'(stage_fail);
      ADDR_ERR_INJ: reg_rdata = {8'd0, inj_beat, inj_check, 2'b00, inj_sticky, inj_arm};
      ADDR_ERR_LOG: reg_rdata = {err_log_valid, 3'd0, err_log_check, err_log_beat, err_log_count};
      ADDR_MCHK_LOG: reg_rdata = {mchk_log_valid, 3'd0, mchk_log_check, 16'd0, mchk_log_tag};
      ADDR_ERR_FIRST: reg_rdata = {err_first_valid, 3'd0, err_first_check, err_first_beat, 8'd0};
      ADDR_MCHK_FIRST: reg_rdata = {mchk_first_valid, 3'd0, mchk_first_check, 16'd0, mchk_first_tag};
      default: begin
        if (fail_rec_hit) begin
          reg_rdata = fail_rec;
        end
      end
    endcase
  end

endmodule
