// One 64-bit field update with predicted byte parity
//
// The sum comes from the adder and the parity from the stored parity of the field, the addend and the carries
// of a separate carry network: the parity of a byte of a + b is the parity of the byte of a, of b and of the
// carries into its bits. A wrong carry that flips an even number of bits in a byte keeps the parity, so the
// adder's carries, recovered as sum ^ a ^ b, are also compared with the network's.

module seu_field_update (
  input  logic [63:0] value,
  input  logic [7:0]  value_parity,
  input  logic [63:0] addend,
  input  logic        carry_in,
  output logic [63:0] sum,
  output logic [7:0]  sum_parity,
  output logic        carry_error
);

  logic [63:0] carry;

  assign sum = value + addend + {63'd0, carry_in};

  seu_carry_net #(.WIDTH(64)) u_carry (
    .a(value),
    .b(addend),
    .carry_in(carry_in),
    .carry(carry)
  );

  for (genvar i = 0; i < 8; i++) begin : g_byte
    assign sum_parity[i] = value_parity[i] ^ (^addend[8*i +: 8]) ^ (^carry[8*i +: 8]);
  end

  assign carry_error = |(sum ^ value ^ addend ^ carry);

endmodule
