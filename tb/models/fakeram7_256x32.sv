// Simulation model of the fakeram7_256x32 macro, pins as in its LEF
module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  logic [31:0] mem [0:255];

  // A write replaces the word. The read port registers the old word, also on
  // a write, and holds its value while ce_in is low. An unknown control or
  // address spoils the words it may have touched.
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if ($isunknown(addr_in)) begin
        rd_out <= 'x;
        if (we_in !== 1'b0) begin
          for (int w = 0; w < 256; w++) begin
            mem[w] <= 'x;
          end
        end
      end else begin
        rd_out <= mem[addr_in];
        if (we_in === 1'b1) begin
          mem[addr_in] <= wd_in;
        end else if (we_in !== 1'b0) begin
          mem[addr_in] <= 'x;
        end
      end
    end else if (ce_in !== 1'b0) begin
      rd_out <= 'x;
      for (int w = 0; w < 256; w++) begin
        mem[w] <= 'x;
      end
    end
  end

endmodule
