// One translate lane: aligned-byte registers, table macro behind its collar, comparators and parity checks
//
// The aligned operand 1 byte addresses the table macro directly, and the looked-up context keeps its stored
// parity. A table load reads a word and writes it back in the next cycle with one context replaced, all
// lanes in step. Each comparator is built twice, in instances of its own, for the cross-check.

module seu_lane (
  input  logic        clk,
  input  logic        bist_clk,
  input  logic        rst_n,
  input  logic        bist_mode,

  // aligned bytes, {parity, byte}
  input  logic [8:0]  op1_in,
  input  logic [8:0]  op2_in,
  input  logic        hold_op1,
  input  logic        hold_op2,
  input  logic        load_table_address,
  input  logic [7:0]  table_address,

  // table access
  input  logic        lookup,
  input  logic        table_read,
  input  logic        table_write,
  input  logic [1:0]  table_context,
  input  logic [8:0]  table_entry,
  input  logic [7:0]  terminator,

  // edge 3 results
  output logic [8:0]  op2_aligned,
  output logic        equal_a,
  output logic        equal_b,
  output logic        terminator_a,
  output logic        terminator_b,
  output logic        function_a,
  output logic        function_b,
  output logic        op1_parity_error,
  output logic        op2_parity_error,
  output logic        stored_parity_error,
  output logic [8:0]  function_byte,

  // BIST broadcast and fail record
  input  logic        bist_cmd_valid,
  input  logic        bist_cmd_write,
  input  logic        bist_cmd_data,
  input  logic        bist_clear,
  input  logic [7:0]  bist_cmd_addr,
  input  logic        bist_inject,
  output logic        bist_fail,
  output logic [7:0]  bist_fail_count,
  output logic [7:0]  bist_fail_addr
);

  logic [8:0]  op1_byte;
  logic [8:0]  op2_byte;
  logic [8:0]  op1_delayed;
  logic [8:0]  op2_delayed;
  logic [31:0] table_word;
  logic [31:0] write_word;
  logic [8:0]  looked_up;

  // aligned-byte registers (edge 1), loaded every cycle but during a table load. The beat token says
  // whether they hold a launched beat.
  always_ff @(posedge clk) begin
    if (load_table_address) begin
      op1_byte <= {1'b0, table_address};
    end else if (!hold_op1) begin
      op1_byte <= op1_in;
    end
    if (!hold_op2) begin
      op2_byte <= op2_in;
    end
  end

  assign op2_aligned = op2_byte;

  // read-modify-write data of a table load
  always_comb begin
    write_word = table_word;
    case (table_context)
      2'd0: write_word[8:0] = table_entry;
      2'd1: write_word[17:9] = table_entry;
      default: write_word[26:18] = table_entry;
    endcase
  end

  seu_collar_sp u_collar (
    .clk(clk),
    .bist_clk(bist_clk),
    .rst_n(rst_n),
    .bist_mode(bist_mode),
    .func_ce(lookup || table_read || table_write),
    .func_we(table_write),
    .func_addr(op1_byte[7:0]),
    .func_wdata(write_word),
    .func_rdata(table_word),
    .bist_cmd_valid(bist_cmd_valid),
    .bist_cmd_write(bist_cmd_write),
    .bist_cmd_data(bist_cmd_data),
    .bist_clear(bist_clear),
    .bist_cmd_addr(bist_cmd_addr),
    .bist_inject(bist_inject),
    .fail(bist_fail),
    .fail_count(bist_fail_count),
    .fail_addr(bist_fail_addr)
  );

  // operand bytes follow the macro read (edge 2)
  always_ff @(posedge clk) begin
    op1_delayed <= op1_byte;
    op2_delayed <= op2_byte;
  end

  // context select
  always_comb begin
    case (table_context)
      2'd0: looked_up = table_word[8:0];
      2'd1: looked_up = table_word[17:9];
      default: looked_up = table_word[26:18];
    endcase
  end

  // duplicated comparators (edge 3)
  seu_lane_cmp u_cmp_a (
    .clk(clk),
    .op1_byte(op1_delayed[7:0]),
    .op2_byte(op2_delayed[7:0]),
    .terminator(terminator),
    .function_byte(looked_up[7:0]),
    .equal(equal_a),
    .terminator_hit(terminator_a),
    .function_nonzero(function_a)
  );

  seu_lane_cmp u_cmp_b (
    .clk(clk),
    .op1_byte(op1_delayed[7:0]),
    .op2_byte(op2_delayed[7:0]),
    .terminator(terminator),
    .function_byte(looked_up[7:0]),
    .equal(equal_b),
    .terminator_hit(terminator_b),
    .function_nonzero(function_b)
  );

  // parity checks (edge 3)
  always_ff @(posedge clk) begin
    op1_parity_error <= ~^op1_delayed;
    op2_parity_error <= ~^op2_delayed;
    stored_parity_error <= ~^looked_up;
    function_byte <= looked_up;
  end

endmodule
