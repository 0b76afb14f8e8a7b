package uoc_model_pkg;

  localparam int SETS = 256;
  localparam int WAYS = 4;
  localparam int SLOTS = 6;
  localparam int PREDICTORS = 3;

  typedef struct packed {
    logic         hit;
    logic [7:0]   set;
    logic [1:0]   way;
    logic [2:0]   count;
    logic [479:0] ops;
  } response_t;

  class uoc_model;

    bit        valid [SETS][WAYS];
    bit [47:0] address [SETS][WAYS];
    bit [2:0]  count [SETS][WAYS];
    bit [63:0] op [SETS][WAYS][SLOTS];
    bit [2:0]  confidence [SETS][WAYS][SLOTS][PREDICTORS];
    bit        known [SETS][WAYS];
    bit [1:0]  pointer [SETS];

    bit        cache_enable;
    bit        train_enable;
    bit [2:0]  hint_enable;

    function new();
      reset();
    endfunction

    // memory contents survive a reset, but no line is valid
    function void reset();
      for (int set = 0; set < SETS; set++) begin
        pointer[set] = 0;
        for (int way = 0; way < WAYS; way++) begin
          valid[set][way] = 0;
          known[set][way] = 1;
        end
      end
      cache_enable = 1;
      train_enable = 1;
      hint_enable = 3'b111;
    endfunction

    function void flush();
      for (int set = 0; set < SETS; set++) begin
        for (int way = 0; way < WAYS; way++) begin
          valid[set][way] = 0;
        end
      end
    endfunction

    function bit find(input bit [47:0] addr, output bit [7:0] set, output bit [1:0] way);
      set = addr[12:5];
      way = 0;
      for (int candidate = 0; candidate < WAYS; candidate++) begin
        if (valid[set][candidate] && address[set][candidate] == addr) begin
          way = candidate[1:0];
          return 1;
        end
      end
      return 0;
    endfunction

    // returns 1 with the set and way when a line was written
    function bit fill(input bit [1:0] kind, input bit [47:0] addr, input bit [2:0] ops_count,
                      input bit [383:0] data, output bit [7:0] set, output bit [1:0] way);
      bit present;
      bit placed;
      set = addr[12:5];
      way = 0;

      // configuration writes
      if (kind == 2'd1) begin
        if (addr[3:0] == 4'd0) begin
          cache_enable = data[0];
          train_enable = data[1];
          hint_enable = data[4:2];
        end
        else if (addr[3:0] == 4'd1) begin
          flush();
        end
        return 0;
      end
      if (kind != 2'd0) begin
        return 0;
      end
      if (!cache_enable || ops_count == 3'd0 || ops_count == 3'd7) begin
        return 0;
      end

      // way choice
      present = find(addr, set, way);
      if (!present) begin
        placed = 0;
        for (int candidate = 0; candidate < WAYS; candidate++) begin
          if (!placed && !valid[set][candidate]) begin
            way = candidate[1:0];
            placed = 1;
          end
        end
        if (!placed) begin
          way = pointer[set];
        end
        pointer[set] = way + 2'd1;
      end

      valid[set][way] = 1;
      address[set][way] = addr;
      count[set][way] = ops_count;
      known[set][way] = 1;
      for (int slot = 0; slot < SLOTS; slot++) begin
        op[set][way][slot] = (slot < ops_count) ? data[64*slot +: 64] : 64'd0;
        for (int predictor = 0; predictor < PREDICTORS; predictor++) begin
          confidence[set][way][slot][predictor] = 0;
        end
      end
      return 1;
    endfunction

    function response_t lookup(input bit [47:0] addr);
      response_t response;
      bit [7:0] set;
      bit [1:0] way;
      bit [15:0] hint;
      response = '0;
      if (!cache_enable || !find(addr, set, way)) begin
        return response;
      end
      response.hit = 1;
      response.set = set;
      response.way = way;
      response.count = count[set][way];
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot < count[set][way]) begin
          hint[15:9] = address[set][way][11:5] ^ slot[6:0];
          for (int predictor = 0; predictor < PREDICTORS; predictor++) begin
            hint[3*predictor +: 3] = hint_enable[predictor] ? confidence[set][way][slot][predictor] : 3'd0;
          end
          response.ops[80*slot +: 80] = {hint, op[set][way][slot]};
        end
      end
      return response;
    endfunction

    // returns 1 with the set and way when the record trains a confidence
    function bit record(input bit [15:0] bits, output bit [7:0] set, output bit [1:0] way);
      int slot;
      int predictor;
      set = bits[15:8];
      way = bits[7:6];
      slot = bits[5:3];
      predictor = bits[2:1];
      if (!train_enable || slot >= SLOTS || predictor >= PREDICTORS) begin
        return 0;
      end
      if (!bits[0]) begin
        confidence[set][way][slot][predictor] = 0;
      end
      else if (confidence[set][way][slot][predictor] != 3'd7) begin
        confidence[set][way][slot][predictor] = confidence[set][way][slot][predictor] + 3'd1;
      end
      return 1;
    endfunction

    // the bench calls this where the order of a record and a fill is free
    function void forget(input bit [7:0] set, input bit [1:0] way);
      known[set][way] = 0;
    endfunction

    function void set_confidence(input bit [7:0] set, input bit [1:0] way, input int slot,
                                 input int predictor, input bit [2:0] value);
      confidence[set][way][slot][predictor] = value;
    endfunction

  endclass

endpackage
