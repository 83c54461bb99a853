// BIST collar of a staging macro
//
// Works as the lane collar does, with the write and read ports of the macro driven separately. The
// record's word address is five bits wide and is returned zero-extended.

module seu_collar_tp (
  input  logic        clk,
  input  logic        bist_clk,
  input  logic        rst_n,
  input  logic        bist_mode,

  input  logic        func_wen,
  input  logic [4:0]  func_waddr,
  input  logic [45:0] func_wdata,
  input  logic        func_ren,
  input  logic [4:0]  func_raddr,
  output logic [45:0] func_rdata,

  input  logic        bist_cmd_valid,
  input  logic        bist_cmd_write,
  input  logic        bist_cmd_data,
  input  logic        bist_clear,
  input  logic [4:0]  bist_cmd_addr,
  input  logic        bist_inject,

  output logic        fail,
  output logic [7:0]  fail_count,
  output logic [7:0]  fail_addr
);

  logic        cmd_valid;
  logic        cmd_write;
  logic        cmd_data;
  logic [4:0]  cmd_addr;
  logic        clear;

  logic        check_valid;
  logic        check_data;
  logic [4:0]  check_addr;

  logic        expect_bit;
  logic        mismatch;
  logic [4:0]  first_addr;

  logic        sram_wen;
  logic [4:0]  sram_waddr;
  logic [45:0] sram_wdata;
  logic        sram_ren;
  logic [4:0]  sram_raddr;
  logic [45:0] sram_rdata;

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
  assign sram_wen = bist_mode ? (cmd_valid && cmd_write) : func_wen;
  assign sram_waddr = bist_mode ? cmd_addr : func_waddr;
  assign sram_wdata = bist_mode ? {46{cmd_data}} : func_wdata;
  assign sram_ren = bist_mode ? (cmd_valid && !cmd_write) : func_ren;
  assign sram_raddr = bist_mode ? cmd_addr : func_raddr;

  seu_sram_tp32x46 u_sram (
    .clk(clk),
    .wen(sram_wen),
    .waddr(sram_waddr),
    .wdata(sram_wdata),
    .ren(sram_ren),
    .raddr(sram_raddr),
    .rdata(sram_rdata)
  );

  assign func_rdata = sram_rdata;

  // compare, with the injected fault on word 0
  assign expect_bit = check_data ^ (bist_inject && (check_addr == 5'd0));
  assign mismatch = check_valid && (sram_rdata != {46{expect_bit}});

  // fail record
  always_ff @(posedge bist_clk) begin
    if (!rst_n || clear) begin
      fail <= 1'b0;
      fail_count <= 8'd0;
      first_addr <= 5'd0;
    end else if (mismatch) begin
      fail <= 1'b1;
      if (fail_count != 8'hFF) begin
        fail_count <= fail_count + 8'd1;
      end
      if (!fail) begin
        first_addr <= check_addr;
      end
    end
  end

  assign fail_addr = {3'b000, first_addr};

endmodule
