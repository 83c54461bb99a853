// Staging rings of both operands, one two-port macro for every four lanes of each
//
// Macro m of an operand holds lanes 4m to 4m+3 of every raw beat, each lane as {parity, byte}, in the low
// 36 bits of a word. The upper 10 bits are written as 0. Macros 0 to LANES/4-1 hold operand 1, the rest
// operand 2.

module seu_stage #(
  parameter int LANES = 32,
  localparam int MACROS = LANES / 2
) (
  input  logic              op1_clk,
  input  logic              op2_clk,
  input  logic              bist_clk,
  input  logic              rst_n,
  input  logic              bist_mode,

  input  logic              op1_write,
  input  logic [4:0]        op1_write_address,
  input  logic [9*LANES-1:0] op1_write_data,
  input  logic              op1_read,
  input  logic [4:0]        op1_read_address,
  output logic [9*LANES-1:0] op1_read_data,

  input  logic              op2_write,
  input  logic [4:0]        op2_write_address,
  input  logic [9*LANES-1:0] op2_write_data,
  input  logic              op2_read,
  input  logic [4:0]        op2_read_address,
  output logic [9*LANES-1:0] op2_read_data,

  input  logic              bist_cmd_valid,
  input  logic              bist_cmd_write,
  input  logic              bist_cmd_data,
  input  logic              bist_clear,
  input  logic [4:0]        bist_cmd_addr,
  input  logic [MACROS-1:0]      bist_inject,
  output logic [MACROS-1:0]      bist_fail,
  output logic [MACROS-1:0][7:0] bist_fail_count,
  output logic [MACROS-1:0][7:0] bist_fail_addr
);

  logic [45:0] read_word [MACROS];

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    localparam int SLICE = m % (MACROS / 2);
    localparam bit OPERAND2 = (m >= MACROS / 2);

    logic        macro_clk;
    logic        write;
    logic [4:0]  write_address;
    logic [35:0] write_slice;
    logic        read;
    logic [4:0]  read_address;

    if (OPERAND2) begin : g_op2
      assign macro_clk = op2_clk;
      assign write = op2_write;
      assign write_address = op2_write_address;
      assign write_slice = op2_write_data[36*SLICE +: 36];
      assign read = op2_read;
      assign read_address = op2_read_address;
      assign op2_read_data[36*SLICE +: 36] = read_word[m][35:0];
    end else begin : g_op1
      assign macro_clk = op1_clk;
      assign write = op1_write;
      assign write_address = op1_write_address;
      assign write_slice = op1_write_data[36*SLICE +: 36];
      assign read = op1_read;
      assign read_address = op1_read_address;
      assign op1_read_data[36*SLICE +: 36] = read_word[m][35:0];
    end

    seu_collar_tp u_collar (
      .clk(macro_clk),
      .bist_clk(bist_clk),
      .rst_n(rst_n),
      .bist_mode(bist_mode),
      .func_wen(write),
      .func_waddr(write_address),
      .func_wdata({10'd0, write_slice}),
      .func_ren(read),
      .func_raddr(read_address),
      .func_rdata(read_word[m]),
      .bist_cmd_valid(bist_cmd_valid),
      .bist_cmd_write(bist_cmd_write),
      .bist_cmd_data(bist_cmd_data),
      .bist_clear(bist_clear),
      .bist_cmd_addr(bist_cmd_addr),
      .bist_inject(bist_inject[m]),
      .fail(bist_fail[m]),
      .fail_count(bist_fail_count[m]),
      .fail_addr(bist_fail_addr[m])
    );
  end

endmodule
