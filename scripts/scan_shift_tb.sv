// Scan shift through every chain of the stitched netlist, whose top the file list names as SEU_TOP

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int Chains = 32;
  localparam int MostFlops = 600;
  localparam int PatternBits = 100;
  localparam realtime Period = 10ns;

  logic              clock = 1'b0;
  logic [Chains-1:0] scan_in = '0;
  wire  [Chains-1:0] scan_out;

  // Shift mode: both clocks at 100 MHz, every clock gate open, resets held
  `SEU_TOP dut (
    .core_clk    (clock),
    .ahb_hclk    (clock),
    .core_rst_n  (1'b0),
    .ahb_hresetn (1'b0),
    .bist_mode   (1'b0),
    .bist_start  (1'b0),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(Period / 2) clock = ~clock;

  // Chain lengths and inversions from the netlist, one line a chain
  int length [Chains];
  int inverted [Chains];
  int longest;
  int flops;

  initial begin
    string path;
    int file;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "FAIL scan_shift_sim: no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "FAIL scan_shift_sim: cannot open %s", path);
    end
    longest = 0;
    flops = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      int inversions;
      if ($fscanf(file, "%d %d", length[chain], inversions) != 2 || length[chain] < 1
          || length[chain] > MostFlops) begin
        $fatal(1, "FAIL scan_shift_sim: line %0d of %s does not hold a chain of 1 to %0d flops", chain + 1, path,
               MostFlops);
      end
      inverted[chain] = inversions % 2;
      longest = length[chain] > longest ? length[chain] : longest;
      flops += length[chain];
    end
    $fclose(file);
  end

  // Shift a random pattern in from the first edge on. The bit taken at edge t leaves the last flop of a
  // chain of n flops at edge t+n-1, so it is compared after that edge, complemented where the chain inverts.
  bit [Chains-1:0] sent [MostFlops + PatternBits];
  int mismatches [Chains];
  int compared;

  initial begin
    int errors;
    process::self().srandom(1);
    compared = 0;
    #1;
    for (int edge_index = 0; edge_index < longest + PatternBits; edge_index++) begin
      sent[edge_index] = $urandom;
      scan_in = sent[edge_index];
      @(posedge clock);
      @(negedge clock);
      for (int chain = 0; chain < Chains; chain++) begin
        int first;
        bit expected;
        first = edge_index - length[chain] + 1;
        if (first >= 0) begin
          compared++;
          expected = sent[first][chain] ^ inverted[chain][0];
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0) begin
              $display("chain %0d (%0d flops): after edge %0d scan_out is %b, expected %b", chain, length[chain],
                       edge_index, scan_out[chain], expected);
            end
            mismatches[chain]++;
          end
        end
      end
    end

    errors = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      errors += mismatches[chain] > 0;
    end
    if (errors > 0) begin
      $error("FAIL scan_shift_sim: %0d of %0d chains shift wrongly, %0d bits compared", errors, Chains, compared);
    end else begin
      $display("PASS scan_shift_sim: %0d chains of %0d flops (longest %0d) shift at least %0d pattern bits each, %0d bits compared",
               Chains, flops, longest, PatternBits, compared);
    end
    $finish;
  end

endmodule
