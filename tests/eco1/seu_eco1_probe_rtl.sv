// Probes into the RTL of the SEU for the first-failure testbench: register accesses, failure reports and gated
// clock edges, by core_clk edge. Netlist runs read seu_eco1_probe_none.sv instead.
`timescale 1ns/1ps

`ifdef SEU_CORE
`define ECO1_CORE seu_eco1_tb.dut.`SEU_CORE
`else
`define ECO1_CORE seu_eco1_tb.dut
`endif

module seu_eco1_probe (
  input logic core_clk
);

  import seu_tb_pkg::*;

  localparam logic [9:0] WORD_ERR_FIRST = 10'h00A;
  localparam logic [9:0] WORD_MCHK_FIRST = 10'h00B;

  bit     available = 1'b1;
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

  // Sampled mid-cycle, so each entry names the rising edge that acts on the value
  always @(negedge core_clk) begin
    if (`ECO1_CORE.err_valid === 1'b1) begin
      err_edges.push_back(cycle + 1);
    end
    if (`ECO1_CORE.mchk_valid === 1'b1) begin
      mchk_edges.push_back(cycle + 1);
    end
    if (`ECO1_CORE.reg_valid === 1'b1 && `ECO1_CORE.reg_write === 1'b1) begin
      if (`ECO1_CORE.reg_addr === WORD_ERR_FIRST) begin
        err_first_writes.push_back(cycle + 1);
      end
      if (`ECO1_CORE.reg_addr === WORD_MCHK_FIRST) begin
        mchk_first_writes.push_back(cycle + 1);
      end
    end
  end

  // Edges of every group's gated clock, lanes and store entries included
  always @(posedge `ECO1_CORE.regs_clk) begin
    regs_edges++;
    gated_edges++;
  end

  always @(posedge `ECO1_CORE.control_clk) gated_edges++;
  always @(posedge `ECO1_CORE.intake1_clk) gated_edges++;
  always @(posedge `ECO1_CORE.intake2_clk) gated_edges++;
  always @(posedge `ECO1_CORE.scan_clk) gated_edges++;
  always @(posedge `ECO1_CORE.progress_clk) gated_edges++;
  always @(posedge `ECO1_CORE.store_front_clk) gated_edges++;
  always @(posedge `ECO1_CORE.store_head_clk) gated_edges++;
  always @(posedge `ECO1_CORE.bist_clk) gated_edges++;

  for (genvar lane = 0; lane < seu_model_pkg::LANES; lane++) begin : g_lane
    always @(posedge `ECO1_CORE.lane_clk[lane]) gated_edges++;
  end

  for (genvar entry = 0; entry < 9; entry++) begin : g_entry
    always @(posedge `ECO1_CORE.store_entry_clk[entry]) gated_edges++;
  end

endmodule
