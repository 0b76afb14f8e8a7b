module uoc_write_buffer
  import uoc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic                              upd_valid,
  input  logic [BANK_SET_BITS-1:0]          upd_set,
  input  logic [1:0]                        upd_way,
  input  logic [DELTA_BITS-1:0]             upd_delta,

  input  logic                              port_free,
  input  logic                              flush,
  input  logic                              fill,
  input  logic [BANK_SET_BITS-1:0]          fill_set,
  input  logic [3:0]                        fill_way,

  output logic                              hint_enable,
  output logic                              hint_write,
  output logic [BANK_SET_BITS+1:0]          hint_address,
  output logic [OPS_PER_LINE*HINT_BITS-1:0] hint_write_data,
  input  logic [OPS_PER_LINE*HINT_BITS-1:0] hint_read_data,

  input  logic [BANK_SET_BITS-1:0]          through_set,
  input  logic [1:0]                        through_way,
  output logic [DELTA_BITS-1:0]             through_delta,

  output logic                              upd_credit,
  output logic                              busy
);

  localparam int DEPTH = WRITE_BUFFER_DEPTH;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int LINE_HINT_BITS = OPS_PER_LINE * HINT_BITS;

  typedef enum logic [1:0] {
    APPLY_IDLE,
    APPLY_READ,
    APPLY_HELD
  } apply_state_t;

  function automatic logic [COUNT_BITS-1:0] count_ones(input logic [DEPTH-1:0] bits);
    logic [COUNT_BITS-1:0] total;
    total = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      total = total + COUNT_BITS'(bits[entry]);
    end
    return total;
  endfunction

  logic [DEPTH-1:0]         entry_valid;
  logic [BANK_SET_BITS-1:0] entry_set [DEPTH];
  logic [1:0]               entry_way [DEPTH];
  logic [DELTA_BITS-1:0]    entry_delta [DEPTH];

  apply_state_t              apply_state;
  logic [DEPTH-1:0]          active;
  logic [LINE_HINT_BITS-1:0] held_hints;
  logic [COUNT_BITS-1:0]     credits_owed;

  // key matches
  logic [DEPTH-1:0] update_match;
  logic [DEPTH-1:0] fill_match;
  logic [DEPTH-1:0] through_match;

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      update_match[entry] = entry_valid[entry]
          && entry_set[entry] == upd_set && entry_way[entry] == upd_way;
      fill_match[entry] = entry_valid[entry]
          && entry_set[entry] == fill_set && fill_way[entry_way[entry]];
      through_match[entry] = entry_valid[entry]
          && entry_set[entry] == through_set && entry_way[entry] == through_way;
    end
  end

  // cancels
  logic [DEPTH-1:0]         cancel;
  logic [BANK_SET_BITS-1:0] active_set;
  logic [1:0]               active_way;
  logic                     active_cancel;

  // The active entry's own key is compared, to keep the tag compare's way off a wide OR.
  assign cancel = flush ? entry_valid : (fill ? fill_match : '0);
  assign active_cancel = flush || (fill && active_set == fill_set && fill_way[active_way]);

  // next entry to read, chosen a cycle ahead in round robin after the last one applied
  logic [DEPTH-1:0] candidates;
  logic [DEPTH-1:0] above_active;
  logic [DEPTH-1:0] later_candidates;
  logic [DEPTH-1:0] chosen;
  logic [DEPTH-1:0] next_entry;

  assign candidates = apply_state == APPLY_IDLE ? entry_valid : entry_valid & ~active;
  assign above_active = ~((active << 1) - 1'b1);
  assign later_candidates = candidates & above_active;
  assign chosen = |later_candidates
      ? later_candidates & (~later_candidates + 1'b1)
      : candidates & (~candidates + 1'b1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_entry <= '0;
    end
    else begin
      next_entry <= chosen;
    end
  end

  // hint port requests
  logic             read_go;
  logic             write_go;
  logic [DEPTH-1:0] write_now;
  logic [DEPTH-1:0] address_source;

  assign read_go = apply_state == APPLY_IDLE && port_free && |(next_entry & entry_valid);
  assign write_go = apply_state == APPLY_HELD && port_free;
  assign write_now = write_go ? active : '0;
  assign address_source = apply_state == APPLY_HELD ? active : next_entry;

  logic [DELTA_BITS-1:0] active_delta;

  always_comb begin
    hint_address = '0;
    active_set = '0;
    active_way = '0;
    active_delta = '0;
    through_delta = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      hint_address |= address_source[entry] ? {entry_set[entry], entry_way[entry]} : '0;
      active_set |= active[entry] ? entry_set[entry] : '0;
      active_way |= active[entry] ? entry_way[entry] : '0;
      active_delta |= active[entry] ? entry_delta[entry] : '0;
      through_delta |= through_match[entry] ? entry_delta[entry] : '0;
    end
  end

  assign hint_enable = read_go || write_go;
  assign hint_write = write_go;
  assign hint_write_data = apply_delta(held_hints, active_delta);

  // An update to the entry being written in this cycle takes a new entry, because the write
  // already carries the entry's old delta. So does an update to an entry cancelled in this
  // cycle, so that it trains the new line.
  logic [DEPTH-1:0] merge;
  logic [DEPTH-1:0] free;
  logic [DEPTH-1:0] first_free;
  logic             merge_cancelled;
  logic             take_free;
  logic [DEPTH-1:0] allocate;

  assign merge = upd_valid ? update_match & ~write_now : '0;
  assign free = ~entry_valid;
  assign first_free = free & (~free + 1'b1);
  assign merge_cancelled = flush || (fill && upd_set == fill_set && fill_way[upd_way]);
  assign take_free = upd_valid && (!(|merge) || merge_cancelled);
  assign allocate = take_free ? first_free : '0;

  // entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end
    else begin
      entry_valid <= (entry_valid & ~cancel & ~write_now) | allocate;
    end
  end

  // The first free entry takes every update, even one that merges elsewhere, so that only its
  // valid bit waits for the key match and the cancel.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    always_ff @(posedge clk) begin
      if (upd_valid && first_free[entry]) begin
        entry_set[entry] <= upd_set;
        entry_way[entry] <= upd_way;
      end
    end

    always_ff @(posedge clk) begin
      if ((upd_valid && first_free[entry]) || merge[entry]) begin
        entry_delta[entry] <= merge[entry] ? merge_delta(entry_delta[entry], upd_delta) : upd_delta;
      end
    end
  end

  // apply sequence: read, hold, write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_state <= APPLY_IDLE;
    end
    else if (active_cancel) begin
      apply_state <= APPLY_IDLE;
    end
    else if (read_go) begin
      apply_state <= APPLY_READ;
    end
    else if (apply_state == APPLY_READ) begin
      apply_state <= APPLY_HELD;
    end
    else if (write_go) begin
      apply_state <= APPLY_IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= '0;
    end
    else if (read_go) begin
      active <= next_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (apply_state == APPLY_READ) begin
      held_hints <= hint_read_data;
    end
  end

  // credits owed: one per merge, per entry written and per entry cancelled
  logic                  fill_credit;
  logic                  fill_credit_q;
  logic [COUNT_BITS-1:0] credits_added;
  logic                  credit_return;

  // A fill's cancel is counted one cycle late, because its way comes from the tag compare.
  assign fill_credit = |(cancel & ~merge) && !flush;
  assign credits_added = COUNT_BITS'(fill_credit_q)
      + (flush ? count_ones(entry_valid) : COUNT_BITS'(write_go) + COUNT_BITS'(|merge));
  assign credit_return = credits_owed != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_credit_q <= 1'b0;
      credits_owed <= '0;
      upd_credit <= 1'b0;
    end
    else begin
      fill_credit_q <= fill_credit;
      credits_owed <= credits_owed + credits_added - COUNT_BITS'(credit_return);
      upd_credit <= credit_return;
    end
  end

  // The apply state counts as busy on its own, so that the bank's gate provably covers it
  // from any state and not only from those that reset reaches.
  assign busy = |entry_valid || apply_state != APPLY_IDLE || fill_credit_q || credit_return
      || upd_credit;

  // checks
  function automatic logic keys_unique();
    for (int first = 0; first < DEPTH; first++) begin
      for (int second = first + 1; second < DEPTH; second++) begin
        if (entry_valid[first] && entry_valid[second]
            && entry_set[first] == entry_set[second] && entry_way[first] == entry_way[second]) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  occupied_and_owed_within_depth: assert property (
      @(posedge clk) disable iff (rst_n !== 1'b1)
      {1'b0, count_ones(entry_valid)} + {1'b0, credits_owed} + (COUNT_BITS + 1)'(fill_credit_q)
          <= (COUNT_BITS + 1)'(DEPTH));

  update_finds_free_entry: assert property (
      @(posedge clk) disable iff (rst_n !== 1'b1)
      upd_valid |-> !(&entry_valid));

  one_entry_per_line: assert property (
      @(posedge clk) disable iff (rst_n !== 1'b1)
      keys_unique());

  port_taken_by_fill_and_flush: assert property (
      @(posedge clk) disable iff (rst_n !== 1'b1)
      fill || flush |-> !port_free);

endmodule
