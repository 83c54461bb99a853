// No probes: a netlist keeps none of the RTL's internal names, so the checks that need them are skipped
`timescale 1ns/1ps

module seu_eco1_probe (
  input logic core_clk
);

  bit     available = 1'b0;
  longint err_edges[$];
  longint mchk_edges[$];
  longint err_first_writes[$];
  longint mchk_first_writes[$];
  longint gated_edges = 0;
  longint regs_edges = 0;

  function automatic void clear_lists();
    err_edges.delete();
    mchk_edges.delete();
    err_first_writes.delete();
    mchk_first_writes.delete();
  endfunction

endmodule
