// One copy of a lane's comparators with its result register

module seu_lane_cmp (
  input  logic       clk,
  input  logic [7:0] op1_byte,
  input  logic [7:0] op2_byte,
  input  logic [7:0] terminator,
  input  logic [7:0] function_byte,
  output logic       equal,
  output logic       terminator_hit,
  output logic       function_nonzero
);

  always_ff @(posedge clk) begin
    equal <= (op1_byte == op2_byte);
    terminator_hit <= (op2_byte == terminator);
    function_nonzero <= (function_byte != 8'd0);
  end

endmodule
