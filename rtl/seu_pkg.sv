// Shared constants and helpers of the SEU core

package seu_pkg;

  // operation codes on iss_op
  localparam logic [1:0] OP_CUSE = 2'd0;
  localparam logic [1:0] OP_TR   = 2'd1;
  localparam logic [1:0] OP_TRT  = 2'd2;
  localparam logic [1:0] OP_SRST = 2'd3;

  // check numbers of ERR_INJ, ERR_LOG and MCHK_LOG
  localparam logic [3:0] CHECK_RESULT        = 4'd7;
  localparam logic [3:0] CHECK_STORE         = 4'd8;
  localparam logic [3:0] CHECK_TABLE         = 4'd9;

  // a failing beat is replayed seven times, the eighth failure is a machine check
  localparam logic [2:0] LAST_RETRY = 3'd7;

  // odd parity bit of a byte
  function automatic logic odd_parity(input logic [7:0] value);
    return ~^value;
  endfunction

  // odd parity bits of a 64-bit field, one a byte
  function automatic logic [7:0] field_parity(input logic [63:0] value);
    logic [7:0] result;
    for (int i = 0; i < 8; i++) begin
      result[i] = ~^value[8*i +: 8];
    end
    return result;
  endfunction

endpackage
