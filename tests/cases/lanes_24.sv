// The SEU at 24 lanes, a width that elaboration must refuse

module seu_lanes_24;

  seu #(
    .LANES(24)
  ) u_seu ();

endmodule
