// Independent carry network for parity prediction
//
// A Kogge-Stone prefix over generate and propagate gives the carry into every bit of a + b + carry_in. It is
// kept apart from the adder whose result it predicts, so that a stuck carry in either shows as a parity
// mismatch instead of cancelling out.

module seu_carry_net #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] carry
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] generate_bits [LEVELS+1];
  logic [WIDTH-1:0] propagate_bits [LEVELS+1];

  // bit 0 folds the carry in
  assign generate_bits[0] = {a[WIDTH-1:1] & b[WIDTH-1:1], (a[0] & b[0]) | ((a[0] ^ b[0]) & carry_in)};
  assign propagate_bits[0] = a ^ b;

  // prefix levels
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= SPAN) begin : g_combine
        assign generate_bits[level+1][i] = generate_bits[level][i] | (propagate_bits[level][i] & generate_bits[level][i-SPAN]);
        assign propagate_bits[level+1][i] = propagate_bits[level][i] & propagate_bits[level][i-SPAN];
      end else begin : g_pass
        assign generate_bits[level+1][i] = generate_bits[level][i];
        assign propagate_bits[level+1][i] = propagate_bits[level][i];
      end
    end
  end

  assign carry = {generate_bits[LEVELS][WIDTH-2:0], carry_in};

endmodule
