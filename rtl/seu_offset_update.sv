// Field update by a small signed offset, with predicted byte parity
//
// The deciding beat moves a field by at most 255 bytes either way, so only the low ten bits see the offset.
// The upper bits become the field, the field plus one or the field minus one, formed ahead of time and
// picked by the sign and the low carry, and their carry parities are prepared the same way by carry
// networks of their own. Parity alone misses a wrong carry that flips an even number of bits in a byte, so
// every carry that the sum used is also compared with the carry networks' own.

module seu_offset_update #(
  parameter bit SUBTRACT = 1'b0
) (
  input  logic [63:0] value,
  input  logic [7:0]  value_parity,
  input  logic [9:0]  offset,
  output logic [63:0] sum,
  output logic [7:0]  sum_parity,
  output logic        carry_error
);

  logic [9:0]  addend;
  logic        carry_in;
  logic        sign;
  logic [10:0] low_sum;
  logic [53:0] upper;
  logic [53:0] upper_increment;
  logic [53:0] upper_decrement;

  // a - k is a + ~k + 1
  assign addend = SUBTRACT ? ~offset : offset;
  assign carry_in = SUBTRACT;
  assign sign = addend[9];

  // sum
  assign low_sum = {1'b0, value[9:0]} + {1'b0, addend} + {10'd0, carry_in};
  assign upper = value[63:10];
  assign upper_increment = upper + 54'd1;
  assign upper_decrement = upper - 54'd1;

  always_comb begin
    case ({sign, low_sum[10]})
      2'b01: sum[63:10] = upper_increment;
      2'b10: sum[63:10] = upper_decrement;
      default: sum[63:10] = upper;
    endcase
  end

  assign sum[9:0] = low_sum[9:0];

  // carries of the low bits, and of the upper bits when one is added or taken away
  logic [10:0] low_carry;
  logic [53:0] increment_carry;
  logic [53:0] decrement_carry;
  logic        predicted_carry;

  seu_carry_net #(.WIDTH(11)) u_low_carry (
    .a({1'b0, value[9:0]}),
    .b({1'b0, addend}),
    .carry_in(carry_in),
    .carry(low_carry)
  );

  seu_carry_net #(.WIDTH(54)) u_increment_carry (
    .a(upper),
    .b(54'd0),
    .carry_in(1'b1),
    .carry(increment_carry)
  );

  seu_carry_net #(.WIDTH(54)) u_decrement_carry (
    .a(upper),
    .b({54{1'b1}}),
    .carry_in(1'b0),
    .carry(decrement_carry)
  );

  assign predicted_carry = low_carry[10];

  // carry parity of the upper bits of each byte, bits 10 to 15 for byte 1
  logic [7:1] increment_parity;
  logic [7:1] decrement_parity;
  logic [7:1] upper_parity;

  assign increment_parity[1] = ^increment_carry[5:0];
  assign decrement_parity[1] = ^decrement_carry[5:0];
  for (genvar i = 2; i < 8; i++) begin : g_upper
    assign increment_parity[i] = ^increment_carry[8*i-10 +: 8];
    assign decrement_parity[i] = ^decrement_carry[8*i-10 +: 8];
  end

  // with a negative addend and a carry out, every upper bit has a carry in: six in byte 1, eight above
  always_comb begin
    case ({sign, predicted_carry})
      2'b01: upper_parity = increment_parity;
      2'b10: upper_parity = decrement_parity;
      2'b11: upper_parity = 7'd0;
      default: upper_parity = 7'd0;
    endcase
  end

  // the addend's upper bytes are all zeros or all ones, and six copies of the sign in byte 1 cancel
  assign sum_parity[0] = value_parity[0] ^ (^addend[7:0]) ^ (^low_carry[7:0]);
  assign sum_parity[1] = value_parity[1] ^ (^addend[9:8]) ^ (^low_carry[9:8]) ^ upper_parity[1];
  for (genvar i = 2; i < 8; i++) begin : g_parity
    assign sum_parity[i] = value_parity[i] ^ upper_parity[i];
  end

  // carry check
  // The carry that picks the upper bits must equal the predicted one, and the carries that the adders used,
  // recovered as sum ^ a ^ b, must equal the networks' carries bit for bit.
  assign carry_error = (low_sum[10] != predicted_carry)
                    || (|(low_sum[9:0] ^ value[9:0] ^ addend ^ low_carry[9:0]))
                    || (|(upper_increment ^ upper ^ increment_carry))
                    || (|(upper_decrement ^ ~upper ^ decrement_carry));

endmodule
