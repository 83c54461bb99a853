// Two-beat window and byte rotator of one operand
//
// The older raw beat of the window is either held here or arrives now, and the newer one arrives now from
// the input register or from a ring read. Shifting the pair down by the operand's byte offset puts the
// operand's first byte of the aligned beat in lane 0.

module seu_align #(
  parameter int LANES = 32,
  localparam int LANE_BITS = $clog2(LANES)
) (
  input  logic                   clk,
  input  logic [9*LANES-1:0]     input_beat,
  input  logic [9*LANES-1:0]     ring_beat,
  input  logic [7:0]             from_ring,
  input  logic [7:0]             use_held,
  input  logic                   load_held,
  input  logic [8*LANE_BITS-1:0] offset,
  output logic [9*LANES-1:0]     aligned
);

  // an eighth of a beat, and of the pair
  localparam int PART = 9 * LANES / 8;
  localparam int PAIR_PART = 2 * PART;

  logic [9*LANES-1:0]  arriving;
  logic [9*LANES-1:0]  held;
  logic [9*LANES-1:0]  older;
  logic [18*LANES-1:0] shift [LANE_BITS+1];

  // each select comes as eight copies, one for every eighth of the data
  for (genvar part = 0; part < 8; part++) begin : g_part
    assign arriving[PART*part +: PART] = from_ring[part] ? ring_beat[PART*part +: PART] : input_beat[PART*part +: PART];
    assign older[PART*part +: PART] = use_held[part] ? held[PART*part +: PART] : arriving[PART*part +: PART];
  end

  always_ff @(posedge clk) begin
    if (load_held) begin
      held <= arriving;
    end
  end

  // funnel shift in steps of 1, 2, 4, 8 and 16 lanes, the last left out at 16 lanes
  assign shift[0] = {arriving, older};
  for (genvar step = 0; step < LANE_BITS; step++) begin : g_step
    logic [18*LANES-1:0] moved;
    assign moved = shift[step] >> (9 * (1 << step));
    for (genvar part = 0; part < 8; part++) begin : g_part
      assign shift[step+1][PAIR_PART*part +: PAIR_PART] = offset[LANE_BITS*part + step] ? moved[PAIR_PART*part +: PAIR_PART]
                                                                                      : shift[step][PAIR_PART*part +: PAIR_PART];
    end
  end

  assign aligned = shift[LANE_BITS][9*LANES-1:0];

endmodule
