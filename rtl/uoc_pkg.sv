package uoc_pkg;

  // sizes
  localparam int WRITE_BUFFER_DEPTH = 24;
  localparam int OPS_QUEUE_DEPTH = 9;
  localparam int LINE_TABLE_DEPTH = 16;
  localparam int LINE_AGE_LIMIT = 4;

  // line format
  localparam int OPS_PER_LINE = 6;
  localparam int OP_BITS = 64;
  localparam int HINT_BITS = 16;
  localparam int PREDICTORS = 3;
  localparam int TAG_BITS = 40;
  localparam int BANK_SET_BITS = 6;
  localparam int DELTA_BITS = OPS_PER_LINE * PREDICTORS * 4;

  typedef logic [3:0] pair_t;

  // confidence after a {clear, count} pair
  function automatic logic [2:0] apply_pair(input logic [2:0] confidence, input pair_t pair);
    logic [3:0] sum;
    sum = {1'b0, confidence} + {1'b0, pair[2:0]};
    if (pair[3]) begin
      return pair[2:0];
    end
    return sum[3] ? 3'd7 : sum[2:0];
  endfunction

  // pair b taken after pair a
  function automatic pair_t merge_pair(input pair_t older, input pair_t newer);
    logic [3:0] sum;
    sum = {1'b0, older[2:0]} + {1'b0, newer[2:0]};
    if (newer[3]) begin
      return newer;
    end
    return {older[3], sum[3] ? 3'd7 : sum[2:0]};
  endfunction

  function automatic logic [DELTA_BITS-1:0] merge_delta(input logic [DELTA_BITS-1:0] older,
                                                        input logic [DELTA_BITS-1:0] newer);
    logic [DELTA_BITS-1:0] result;
    for (int field = 0; field < OPS_PER_LINE * PREDICTORS; field++) begin
      result[4*field +: 4] = merge_pair(older[4*field +: 4], newer[4*field +: 4]);
    end
    return result;
  endfunction

  // hints of one line after a delta
  function automatic logic [OPS_PER_LINE*HINT_BITS-1:0] apply_delta(
      input logic [OPS_PER_LINE*HINT_BITS-1:0] hints, input logic [DELTA_BITS-1:0] delta);
    logic [OPS_PER_LINE*HINT_BITS-1:0] result;
    result = hints;
    for (int op = 0; op < OPS_PER_LINE; op++) begin
      for (int predictor = 0; predictor < PREDICTORS; predictor++) begin
        result[HINT_BITS*op + 3*predictor +: 3] =
            apply_pair(hints[HINT_BITS*op + 3*predictor +: 3], delta[4*(PREDICTORS*op + predictor) +: 4]);
      end
    end
    return result;
  endfunction

endpackage
