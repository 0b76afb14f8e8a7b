module uoc_line_table
  import uoc_pkg::*;
#(
  parameter int LANES = 8,
  parameter int BANKS = 4
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                record_any,
  input  logic [LANES-1:0][9:0]               record_key,
  input  logic [LANES-1:0]                    lead_valid,
  input  logic [LANES-1:0][9:0]               lead_key,
  input  logic [LANES-1:0]                    lead_tail,
  input  logic [LANES-1:0]                    lead_alone,
  input  logic [LANES-1:0][LANES-1:0]         lead_member,
  input  logic [LANES-1:0][DELTA_BITS-1:0]    lead_delta,
  output logic [LANES-1:0]                    dropped,
  input  logic [BANKS-1:0]                    pick_enable,
  output logic [BANKS-1:0]                    send_valid,
  output logic [BANKS-1:0][BANK_SET_BITS-1:0] send_set,
  output logic [BANKS-1:0][1:0]               send_way,
  output logic [BANKS-1:0][DELTA_BITS-1:0]    send_delta,
  output logic                                busy
);

  localparam int ENTRIES = LINE_TABLE_DEPTH;

  function automatic int width_for(input int count);
    int width;
    width = 1;
    while ((1 << width) < count) begin
      width++;
    end
    return width;
  endfunction

  localparam int AGE_BITS = width_for(LINE_AGE_LIMIT);

  logic [ENTRIES-1:0]                 entry_valid;
  logic [ENTRIES-1:0]                 entry_open;
  logic [ENTRIES-1:0][9:0]            entry_key;
  logic [ENTRIES-1:0][DELTA_BITS-1:0] entry_delta;
  logic [ENTRIES-1:0][LANES-1:0]      select_q;
  logic [ENTRIES-1:0]                 merge_q;
  logic [ENTRIES-1:0]                 pending;
  logic [BANKS-1:0][ENTRIES-1:0]      pick_q;
  logic [AGE_BITS-1:0]                age;
  logic [BANKS-1:0][3:0]              pointer;

  // stage 1: key compare
  // Records are compared with the table's keys one edge ahead of placement. A key written at
  // that edge belongs to a leader of the batch ahead, so the records are compared with those
  // leaders' keys too, and placement takes that result for the entries that batch placed.
  logic [LANES-1:0][ENTRIES-1:0] entry_equal_q;
  logic [LANES-1:0][LANES-1:0]   lead_equal_q;

  always_ff @(posedge clk) begin
    if (record_any) begin
      for (int k = 0; k < LANES; k++) begin
        for (int i = 0; i < ENTRIES; i++) begin
          entry_equal_q[k][i] <= record_key[k] == entry_key[i];
        end
        for (int m = 0; m < LANES; m++) begin
          lead_equal_q[k][m] <= record_key[k] == lead_key[m];
        end
      end
    end
  end

  // An entry's key and state change at the edge that places the leaders, and its delta one edge
  // later. It is not sent while that merge is pending, so an update always carries every record
  // placed in it.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      pending[i] = select_q[i] != '0;
    end
  end

  // send choice
  // Each bank's next closed entry is picked one edge ahead, in round-robin order, and leaves at
  // the next edge. An entry may be picked while a merge is pending on it, since the merge writes
  // its delta at the edge of the pick, and no record merges into an entry at the edge that picks
  // it, so a picked entry always leaves.
  logic [BANKS-1:0][ENTRIES-1:0] candidate;
  logic [BANKS-1:0][ENTRIES-1:0] grant;
  logic [ENTRIES-1:0]            granted;
  logic [ENTRIES-1:0]            picked;
  logic [ENTRIES-1:0]            sending;

  always_comb begin
    picked = '0;
    granted = '0;
    for (int b = 0; b < BANKS; b++) begin
      picked = picked | pick_q[b];
      granted = granted | grant[b];
    end
    sending = picked & ~pending;
  end

  always_comb begin
    logic [ENTRIES-1:0] upper;
    logic [ENTRIES-1:0] pool;
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        candidate[b][i] = pick_enable[b] && entry_valid[i] && !entry_open[i]
            && !picked[i] && entry_key[i][3:2] == 2'(b);
      end
      upper = candidate[b] & ({ENTRIES{1'b1}} << pointer[b]);
      pool = |upper ? upper : candidate[b];
      grant[b] = pool & (~pool + 1'b1);
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      send_valid[b] = |(pick_q[b] & ~pending);
      send_set[b] = '0;
      send_way[b] = '0;
      send_delta[b] = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        if (pick_q[b][i]) begin
          send_set[b] = send_set[b] | entry_key[i][9:4];
          send_way[b] = send_way[b] | entry_key[i][1:0];
          send_delta[b] = send_delta[b] | entry_delta[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_q <= '0;
      pointer <= '0;
    end else begin
      pick_q <= grant;
      for (int b = 0; b < BANKS; b++) begin
        for (int i = 0; i < ENTRIES; i++) begin
          if (grant[b][i]) begin
            pointer[b] <= 4'(i + 1);
          end
        end
      end
    end
  end

  // stage 2: match by line
  // An entry that is picked at this edge or leaves at it takes no more records, so a leader of
  // its line allocates a new entry instead. A line therefore has at most one entry that is not
  // leaving, and its updates leave in program order.
  logic [LANES-1:0][ENTRIES-1:0] hit;
  logic [LANES-1:0]              allocating;

  always_comb begin
    logic same;
    for (int k = 0; k < LANES; k++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        same = pending[i] ? |(select_q[i] & lead_equal_q[k]) : entry_equal_q[k][i];
        hit[k][i] = lead_valid[k] && entry_valid[i] && !sending[i] && !granted[i] && same;
      end
      allocating[k] = lead_valid[k] && hit[k] == '0;
    end
  end

  // allocation
  // The n-th allocating leader in lane order takes the n-th free entry, so every free entry is
  // used before a record is dropped. The one-hot n-th free entries come from registers alone.
  logic [ENTRIES-1:0]            free;
  logic [LANES-1:0][ENTRIES-1:0] nth_free;
  logic [LANES-1:0]              short_of;
  logic [LANES-1:0][LANES-1:0]   rank;
  logic [LANES-1:0][ENTRIES-1:0] take;
  logic [LANES-1:0]              failed;

  always_comb begin
    logic [4:0] count;
    free = ~entry_valid;
    count = '0;
    nth_free = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      for (int n = 0; n < LANES; n++) begin
        nth_free[n][i] = free[i] && count == 5'(n);
      end
      count = count + {4'b0000, free[i]};
    end
    for (int n = 0; n < LANES; n++) begin
      short_of[n] = count <= 5'(n);
    end
  end

  always_comb begin
    logic [LANES-1:0] position;
    position = {{(LANES - 1){1'b0}}, 1'b1};
    for (int k = 0; k < LANES; k++) begin
      rank[k] = position;
      if (allocating[k]) begin
        position = position << 1;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        take[k][i] = 1'b0;
        for (int n = 0; n < LANES; n++) begin
          take[k][i] = take[k][i] || (rank[k][n] && nth_free[n][i]);
        end
        take[k][i] = take[k][i] && allocating[k];
      end
      failed[k] = allocating[k] && |(rank[k] & short_of);
    end
  end

  // every record of a failed leader's line is dropped
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      dropped[j] = 1'b0;
      for (int k = 0; k < LANES; k++) begin
        dropped[j] = dropped[j] || (failed[k] && lead_member[k][j]);
      end
    end
  end

  // placement
  logic [ENTRIES-1:0][LANES-1:0] select;
  logic [ENTRIES-1:0]            merging;
  logic [ENTRIES-1:0]            taken;
  logic [ENTRIES-1:0]            opens;
  logic [ENTRIES-1:0]            stays_open;
  logic [ENTRIES-1:0][9:0]       taken_key;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      merging[i] = 1'b0;
      taken[i] = 1'b0;
      taken_key[i] = '0;
      for (int k = 0; k < LANES; k++) begin
        select[i][k] = hit[k][i] || take[k][i];
        merging[i] = merging[i] || hit[k][i];
        taken[i] = taken[i] || take[k][i];
        if (take[k][i]) begin
          taken_key[i] = taken_key[i] | lead_key[k];
        end
      end
      opens[i] = |(select[i] & lead_tail);
      stays_open[i] = |(select[i] & lead_alone);
    end
  end

  // open entry and age
  // Records are in program order by lane. A new entry is open after the cycle if no later
  // record of the cycle names another line, and an open entry stays open only if every record
  // of the cycle names its line; a record that merges into a closed entry leaves it closed. So
  // an entry closes when a later record names another line, or after LINE_AGE_LIMIT cycles with
  // no record at all.
  logic any_lead;
  logic expire;

  assign any_lead = |lead_valid;
  assign expire = !any_lead && |entry_open && age == AGE_BITS'(LINE_AGE_LIMIT - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_open <= '0;
      select_q <= '0;
      age <= '0;
    end else begin
      entry_valid <= (entry_valid & ~sending) | taken;
      select_q <= select;
      if (any_lead) begin
        entry_open <= (entry_open & stays_open) | (taken & opens);
        age <= '0;
      end else if (expire) begin
        entry_open <= '0;
        age <= '0;
      end else if (|entry_open) begin
        age <= age + 1'b1;
      end
    end
  end

  // stage 3: delta merge
  logic [ENTRIES-1:0][DELTA_BITS-1:0] incoming_delta;
  logic [ENTRIES-1:0][DELTA_BITS-1:0] base_delta;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      incoming_delta[i] = '0;
      for (int k = 0; k < LANES; k++) begin
        if (select_q[i][k]) begin
          incoming_delta[i] = incoming_delta[i] | lead_delta[k];
        end
      end
      base_delta[i] = merge_q[i] ? entry_delta[i] : '0;
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (taken[i]) begin
        entry_key[i] <= taken_key[i];
      end
      if (select[i] != '0) begin
        merge_q[i] <= merging[i];
      end
      if (pending[i]) begin
        entry_delta[i] <= merge_delta(base_delta[i], incoming_delta[i]);
      end
    end
  end

  // every state bit that can change with no input is in busy, so the partition gate closes
  // only when the whole table holds
  assign busy = |entry_valid || |entry_open || |select_q || |pick_q;

endmodule
