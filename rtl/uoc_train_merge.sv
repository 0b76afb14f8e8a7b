module uoc_train_merge
  import uoc_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [LANES-1:0]                    record_valid,
  input  logic [LANES-1:0][15:0]              record,
  output logic [LANES-1:0]                    lead_valid,
  output logic [LANES-1:0][9:0]               lead_key,
  output logic [LANES-1:0]                    lead_tail,
  output logic [LANES-1:0]                    lead_alone,
  output logic [LANES-1:0][LANES-1:0]         lead_member,
  output logic [LANES-1:0][DELTA_BITS-1:0]    lead_delta
);

  localparam int FIELDS = OPS_PER_LINE * PREDICTORS;

  logic [LANES-1:0]             used;
  logic [LANES-1:0][9:0]        key;
  logic [LANES-1:0][2:0]        slot;
  logic [LANES-1:0][1:0]        predictor;
  logic [LANES-1:0][FIELDS-1:0] field;
  logic [LANES-1:0]             leader;

  // record fields
  for (genvar lane = 0; lane < LANES; lane++) begin : g_decode
    assign key[lane] = record[lane][15:6];
    assign slot[lane] = record[lane][5:3];
    assign predictor[lane] = record[lane][2:1];
    assign used[lane] = record_valid[lane] && slot[lane] < 3'(OPS_PER_LINE) && predictor[lane] < 2'(PREDICTORS);

    for (genvar f = 0; f < FIELDS; f++) begin : g_field
      assign field[lane][f] = slot[lane] == 3'(f / PREDICTORS) && predictor[lane] == 2'(f % PREDICTORS);
    end
  end

  // lanes of one line
  // A leader is the first lane of its line in the cycle, and only a leader carries the merged
  // delta onward.
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      leader[k] = used[k];
      for (int j = 0; j < k; j++) begin
        if (used[j] && key[j] == key[k]) begin
          leader[k] = 1'b0;
        end
      end
    end
  end

  // stage 1 register
  // lead_member[k][j] marks the lanes j of leader k's line. Only the later lanes are stored,
  // because a leader always belongs to its own line and never to an earlier lane's.
  logic [LANES-1:0][FIELDS-1:0] field_q;
  logic [LANES-1:0]             outcome_q;
  logic [LANES-1:0]             used_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lead_valid <= '0;
    end else begin
      lead_valid <= leader;
    end
  end

  always_ff @(posedge clk) begin
    if (|used) begin
      used_q <= used;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lead
    always_ff @(posedge clk) begin
      if (leader[lane]) begin
        lead_key[lane] <= key[lane];
      end
      if (used[lane]) begin
        field_q[lane] <= field[lane];
        outcome_q[lane] <= record[lane][0];
      end
    end

    for (genvar later = 0; later < LANES; later++) begin : g_member
      if (later > lane) begin : g_later
        logic member_q;
        always_ff @(posedge clk) begin
          if (leader[lane]) begin
            member_q <= used[later] && key[later] == key[lane];
          end
        end
        assign lead_member[lane][later] = member_q;
      end else begin : g_fixed
        assign lead_member[lane][later] = later == lane;
      end
    end

    // Records are in program order by lane. lead_tail: no record after the leader names another
    // line, so the line's entry is open after the cycle if it is new. lead_alone: every record
    // of the cycle names the leader's line, so an open entry of that line stays open.
    assign lead_tail[lane] = (used_q & ~lead_member[lane]) >> lane == '0;
    assign lead_alone[lane] = (used_q & ~lead_member[lane]) == '0;
  end

  // merged pairs of each leader
  // The fold over lanes is written flat: clear is any wrong outcome, and count is the number of
  // correct outcomes with no wrong one after them, so the depth is an OR tree and a bit count.
  logic [LANES-1:0][DELTA_BITS-1:0] delta;

  always_comb begin
    logic [LANES-1:0] hit;
    logic [LANES-1:0] wrong;
    logic [LANES-1:0] counted;
    logic [3:0]       total;
    for (int k = 0; k < LANES; k++) begin
      for (int f = 0; f < FIELDS; f++) begin
        for (int j = 0; j < LANES; j++) begin
          hit[j] = lead_member[k][j] && field_q[j][f];
          wrong[j] = hit[j] && !outcome_q[j];
        end
        total = '0;
        for (int j = 0; j < LANES; j++) begin
          counted[j] = hit[j] && outcome_q[j];
          for (int later = j + 1; later < LANES; later++) begin
            if (wrong[later]) begin
              counted[j] = 1'b0;
            end
          end
          total = total + {3'b000, counted[j]};
        end
        delta[k][4*f+3] = |wrong;
        delta[k][4*f+:3] = total[3] ? 3'd7 : total[2:0];
      end
    end
  end

  // stage 2 register
  // The table places the leaders at this edge and merges these deltas one edge later. A leader
  // in lane k has at most LANES - k records, so its counts are stored only as wide as that.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_delta
    localparam int COUNT_BITS = LANES - lane >= 4 ? 3 : LANES - lane >= 2 ? 2 : 1;

    logic [FIELDS-1:0]                 clear_q;
    logic [FIELDS-1:0][COUNT_BITS-1:0] count_q;

    always_ff @(posedge clk) begin
      if (lead_valid[lane]) begin
        for (int f = 0; f < FIELDS; f++) begin
          clear_q[f] <= delta[lane][4*f+3];
          count_q[f] <= delta[lane][4*f+:COUNT_BITS];
        end
      end
    end

    for (genvar f = 0; f < FIELDS; f++) begin : g_pair
      assign lead_delta[lane][4*f+:4] = {clear_q[f], 3'(count_q[f])};
    end
  end

endmodule
