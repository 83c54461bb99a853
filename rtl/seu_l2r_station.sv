// L2 return pass-through station

module seu_l2r_station (
  input  logic         clk,
  input  logic [299:0] d,
  output logic [299:0] q
);

  always_ff @(posedge clk) begin
    q <= d;
  end

endmodule
