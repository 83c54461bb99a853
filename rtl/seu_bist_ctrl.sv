// March C- controller for one group of macros
//
// The run is (up w0) (up r0 w1) (up r1 w0) (down r0 w1) (down r1 w0) (up r0), one operation a cycle, and
// leaves every word at 0. The command bus is registered here and again in each collar, and a read is
// compared in the cycle after the macro samples it, so done is held back three cycles after the last
// command until every collar's fail record has settled.

module seu_bist_ctrl #(
  parameter int DEPTH = 256,
  parameter int AW    = 8
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          start,
  output logic          busy,
  output logic          done,
  output logic          bist_cmd_valid,
  output logic          bist_cmd_write,
  output logic          bist_cmd_data,
  output logic          bist_clear,
  output logic [AW-1:0] bist_cmd_addr
);

  localparam logic [AW-1:0] LAST_ADDRESS = AW'(DEPTH - 1);
  localparam logic [2:0]    LAST_ELEMENT = 3'd5;

  logic          running;
  logic [2:0]    element;
  logic [AW-1:0] address;
  logic          second_op;
  logic [1:0]    drain;

  logic start_run;
  logic two_ops;
  logic descending;
  logic op_done;
  logic element_done;
  logic run_done;

  assign start_run = start && !busy;
  assign busy = running || (drain != 2'd0);

  // element decode
  assign two_ops = (element != 3'd0) && (element != LAST_ELEMENT);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign op_done = !two_ops || second_op;
  assign element_done = op_done && (descending ? (address == '0) : (address == LAST_ADDRESS));
  assign run_done = element_done && (element == LAST_ELEMENT);

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      element <= 3'd0;
      address <= '0;
      second_op <= 1'b0;
      drain <= 2'd0;
      done <= 1'b0;
    end else begin
      done <= (drain == 2'd1);
      if (drain != 2'd0) begin
        drain <= drain - 2'd1;
      end

      if (start_run) begin
        running <= 1'b1;
        element <= 3'd0;
        address <= '0;
        second_op <= 1'b0;
      end else if (running) begin
        second_op <= two_ops && !second_op;
        if (run_done) begin
          running <= 1'b0;
          drain <= 2'd3;
        end else if (element_done) begin
          element <= element + 3'd1;
          // elements 3 and 4 run downwards
          if ((element == 3'd2) || (element == 3'd3)) begin
            address <= LAST_ADDRESS;
          end else begin
            address <= '0;
          end
        end else if (op_done) begin
          if (descending) begin
            address <= address - 1'b1;
          end else begin
            address <= address + 1'b1;
          end
        end
      end
    end
  end

  // command bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_cmd_valid <= 1'b0;
      bist_cmd_write <= 1'b0;
      bist_cmd_data <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_cmd_valid <= running;
      bist_cmd_write <= running && ((element == 3'd0) || second_op);
      // w1 in elements 1 and 3, r1 in elements 2 and 4
      if (second_op) begin
        bist_cmd_data <= element[0];
      end else begin
        bist_cmd_data <= (element == 3'd2) || (element == 3'd4);
      end
      bist_clear <= start_run;
    end
  end

  always_ff @(posedge clk) begin
    bist_cmd_addr <= address;
  end

endmodule
