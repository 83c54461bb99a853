// Two-beat window and byte rotator of one operand
//
// The older raw beat of the window is either held here or arrives now, and the newer one arrives now from
// the input register or from a ring read. Shifting the pair down by the operand's byte offset puts the
// operand's first byte of the aligned beat in lane 0.

module seu_align (
  input  logic         clk,
  input  logic [287:0] input_beat,
  input  logic [287:0] ring_beat,
  input  logic [7:0]   from_ring,
  input  logic [7:0]   use_held,
  input  logic         load_held,
  input  logic [39:0]  offset,
  output logic [287:0] aligned
);

  logic [287:0] arriving;
  logic [287:0] held;
  logic [287:0] older;
  logic [575:0] shift [6];

  // each select comes as eight copies, one for every eighth of the data
  for (genvar part = 0; part < 8; part++) begin : g_part
    assign arriving[36*part +: 36] = from_ring[part] ? ring_beat[36*part +: 36] : input_beat[36*part +: 36];
    assign older[36*part +: 36] = use_held[part] ? held[36*part +: 36] : arriving[36*part +: 36];
  end

  always_ff @(posedge clk) begin
    if (load_held) begin
      held <= arriving;
    end
  end

  // funnel shift in five steps of 1, 2, 4, 8 and 16 lanes
  assign shift[0] = {arriving, older};
  for (genvar step = 0; step < 5; step++) begin : g_step
    logic [575:0] moved;
    assign moved = shift[step] >> (9 * (1 << step));
    for (genvar part = 0; part < 8; part++) begin : g_part
      assign shift[step+1][72*part +: 72] = offset[5*part + step] ? moved[72*part +: 72] : shift[step][72*part +: 72];
    end
  end

  assign aligned = shift[5][287:0];

endmodule
