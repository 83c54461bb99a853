// BIST collar of a lane table macro
//
// In BIST mode the registered broadcast command drives the macro, and each read is compared in the cycle
// after the macro samples it. The fail record keeps the first failing word and a saturating count of
// failing reads until the next run clears it. Outside BIST mode the functional side reaches the macro
// through one 2:1 mux, because the aligned-byte register to macro address path has little margin.

module seu_collar_sp (
  input  logic        clk,
  input  logic        bist_clk,
  input  logic        rst_n,
  input  logic        bist_mode,

  input  logic        func_ce,
  input  logic        func_we,
  input  logic [7:0]  func_addr,
  input  logic [31:0] func_wdata,
  output logic [31:0] func_rdata,

  input  logic        bist_cmd_valid,
  input  logic        bist_cmd_write,
  input  logic        bist_cmd_data,
  input  logic        bist_clear,
  input  logic [7:0]  bist_cmd_addr,
  input  logic        bist_inject,

  output logic        fail,
  output logic [7:0]  fail_count,
  output logic [7:0]  fail_addr
);

  logic        cmd_valid;
  logic        cmd_write;
  logic        cmd_data;
  logic [7:0]  cmd_addr;
  logic        clear;

  logic        check_valid;
  logic        check_data;
  logic [7:0]  check_addr;

  logic        expect_bit;
  logic        mismatch;

  logic        sram_ce;
  logic        sram_we;
  logic [7:0]  sram_addr;
  logic [31:0] sram_wdata;
  logic [31:0] sram_rdata;

  // command and compare registers
  always_ff @(posedge bist_clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      clear <= 1'b0;
      check_valid <= 1'b0;
    end else begin
      cmd_valid <= bist_cmd_valid;
      clear <= bist_clear;
      check_valid <= cmd_valid && !cmd_write;
    end
  end

  always_ff @(posedge bist_clk) begin
    cmd_write <= bist_cmd_write;
    cmd_data <= bist_cmd_data;
    cmd_addr <= bist_cmd_addr;
    check_data <= cmd_data;
    check_addr <= cmd_addr;
  end

  // macro port select
  assign sram_ce = bist_mode ? cmd_valid : func_ce;
  assign sram_we = bist_mode ? (cmd_valid && cmd_write) : func_we;
  assign sram_addr = bist_mode ? cmd_addr : func_addr;
  assign sram_wdata = bist_mode ? {32{cmd_data}} : func_wdata;

  seu_sram_sp256x32 u_sram (
    .clk(clk),
    .ce(sram_ce),
    .we(sram_we),
    .addr(sram_addr),
    .wdata(sram_wdata),
    .rdata(sram_rdata)
  );

  assign func_rdata = sram_rdata;

  // compare, with the injected fault on word 0
  assign expect_bit = check_data ^ (bist_inject && (check_addr == 8'd0));
  assign mismatch = check_valid && (sram_rdata != {32{expect_bit}});

  // fail record
  always_ff @(posedge bist_clk) begin
    if (!rst_n || clear) begin
      fail <= 1'b0;
      fail_count <= 8'd0;
      fail_addr <= 8'd0;
    end else if (mismatch) begin
      fail <= 1'b1;
      if (fail_count != 8'hFF) begin
        fail_count <= fail_count + 8'd1;
      end
      if (!fail) begin
        fail_addr <= check_addr;
      end
    end
  end

endmodule
