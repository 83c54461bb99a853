// The SEU at 8 lanes, a width that elaboration must refuse

module seu_lanes_8;

  seu #(
    .LANES(8)
  ) u_seu ();

endmodule
