// Clock gate of one group: the kit's integrated clock gate, with the test enable on scan_en

module seu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic open,
  input  logic scan_en,
  output logic gated_clk
);

  // The enable is an OR of registers and the open term is the registered reset or BIST mode, so the gate's
  // latch sees only flop outputs. The cell is instantiated, because synthesis builds no gate of its own.
  ICGx2_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(enable || open),
    .SE(scan_en),
    .GCLK(gated_clk)
  );

endmodule
