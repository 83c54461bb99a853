// Simulation model of the fakeregfile_32x46 macro, pins as in its LEF
module fakeregfile_32x46 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [4:0]  waddr_in,
  input  logic [45:0] wdata_in,
  input  logic [45:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [4:0]  raddr_in,
  output logic [45:0] rdata_out
);

  logic [45:0] mem [0:31];

  // Bit-masked write. An unknown enable or address spoils the words it may
  // have touched.
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && !$isunknown(waddr_in)) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end else if (wen_in !== 1'b0) begin
      for (int w = 0; w < 32; w++) begin
        if ($isunknown(waddr_in) || waddr_in == w[4:0]) begin
          mem[w] <= 'x;
        end
      end
    end
  end

  // Synchronous read of the old word, held while ren_in is low
  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      rdata_out <= $isunknown(raddr_in) ? 'x : mem[raddr_in];
    end else if (ren_in !== 1'b0) begin
      rdata_out <= 'x;
    end
  end

endmodule
