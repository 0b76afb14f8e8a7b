module uoc_top_steer
  import uoc_pkg::*;
(
  input  logic                                               clk,
  input  logic                                               rst_n,
  input  logic                                               scan_en,

  input  logic                                               token_valid,
  input  logic [7:0]                                         token_set,
  input  logic [PREDICTORS-1:0]                              token_hint_enable,

  input  logic [3:0]                                         resp_hit,
  input  logic [3:0][1:0]                                    resp_way,
  input  logic [3:0][2:0]                                    resp_count,
  input  logic [3:0][OPS_PER_LINE*(OP_BITS+HINT_BITS)-1:0]   resp_data,

  output logic                                               entry_write,
  output logic                                               entry_hit,
  output logic [7:0]                                         entry_set,
  output logic [1:0]                                         entry_way,
  output logic [2:0]                                         entry_count,
  output logic [OPS_PER_LINE*(OP_BITS+HINT_BITS)-1:0]        entry_data
);

  localparam int STAGES = 5;
  localparam int OP_WIDTH = OP_BITS + HINT_BITS;
  localparam int DATA_BITS = OPS_PER_LINE * OP_WIDTH;
  localparam int SLICES = 4;
  localparam int SLICE_BITS = DATA_BITS / SLICES;

  logic [STAGES-1:0]     stage_valid;
  logic [SLICES-1:0]     north_load;
  logic [SLICES-1:0]     south_load;
  logic [STAGES-1:0][7:0]            stage_set;
  logic [STAGES-1:0][PREDICTORS-1:0] stage_hint_enable;
  logic                  north_hit;
  logic [1:0]            north_way;
  logic [2:0]            north_count;
  logic [DATA_BITS-1:0]  north_data;
  logic                  south_hit;
  logic [1:0]            south_way;
  logic [2:0]            south_count;
  logic [DATA_BITS-1:0]  south_data;
  logic [DATA_BITS-1:0]  line_data;
  logic [DATA_BITS-1:0]  hint_mask;

  // token, edges 1 to 5
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], token_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (token_valid) begin
      stage_set[0] <= token_set;
      stage_hint_enable[0] <= token_hint_enable;
    end
    for (int stage = 1; stage < STAGES; stage++) begin
      if (stage_valid[stage-1]) begin
        stage_set[stage] <= stage_set[stage-1];
        stage_hint_enable[stage] <= stage_hint_enable[stage-1];
      end
    end
  end

  // pair load copies, edge 4
  // Each slice of a pair register loads from its own copy of the stage-4 valid, placed beside it,
  // because one register driving both pairs had its enable cross the die.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      north_load <= '0;
      south_load <= '0;
    end else begin
      north_load <= {SLICES{stage_valid[STAGES-3]}};
      south_load <= {SLICES{stage_valid[STAGES-3]}};
    end
  end

  // pair registers at the ends of the spine, edge 5
  // Every bank drives zeros unless it returns a hit, so a pair is an OR. Each slice is clocked
  // through a gate that its load copy opens, so that a register's input is the OR alone, which
  // stands in the spine beside the two bank pins that it joins and sends one wire to the strip.
  logic [SLICES-1:0] north_clk;
  logic [SLICES-1:0] south_clk;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_pair_gate
    uoc_clock_gate u_north_gate (
      .clk(clk),
      .enable(north_load[slice]),
      .test_enable(scan_en),
      .gated_clk(north_clk[slice])
    );
    uoc_clock_gate u_south_gate (
      .clk(clk),
      .enable(south_load[slice]),
      .test_enable(scan_en),
      .gated_clk(south_clk[slice])
    );

    always_ff @(posedge north_clk[slice]) begin
      north_data[SLICE_BITS*slice +: SLICE_BITS] <=
          resp_data[0][SLICE_BITS*slice +: SLICE_BITS] | resp_data[1][SLICE_BITS*slice +: SLICE_BITS];
    end

    always_ff @(posedge south_clk[slice]) begin
      south_data[SLICE_BITS*slice +: SLICE_BITS] <=
          resp_data[2][SLICE_BITS*slice +: SLICE_BITS] | resp_data[3][SLICE_BITS*slice +: SLICE_BITS];
    end
  end

  always_ff @(posedge north_clk[0]) begin
    north_hit <= resp_hit[0] | resp_hit[1];
    north_way <= resp_way[0] | resp_way[1];
    north_count <= resp_count[0] | resp_count[1];
  end

  always_ff @(posedge south_clk[0]) begin
    south_hit <= resp_hit[2] | resp_hit[3];
    south_way <= resp_way[2] | resp_way[3];
    south_count <= resp_count[2] | resp_count[3];
  end

  assert property (@(posedge clk) disable iff (!rst_n)
                   north_load == {SLICES{stage_valid[STAGES-2]}} && south_load == {SLICES{stage_valid[STAGES-2]}});

  // last OR and hint masks, written to the queue at edge 6
  assign entry_write = stage_valid[STAGES-1];
  assign entry_hit = north_hit | south_hit;
  assign entry_set = stage_set[STAGES-1] & {8{entry_hit}};
  assign entry_way = north_way | south_way;
  assign entry_count = north_count | south_count;
  assign line_data = north_data | south_data;

  // The op bits of unused slots are zero already, because the fill path stores them as zeros.
  // Their hints are not, since the bank writes a load-table index into every slot.
  always_comb begin
    for (int op = 0; op < OPS_PER_LINE; op++) begin
      hint_mask[OP_WIDTH*op +: OP_BITS] = '1;
      for (int predictor = 0; predictor < PREDICTORS; predictor++) begin
        hint_mask[OP_WIDTH*op + OP_BITS + 3*predictor +: 3] =
            {3{entry_count > 3'(op) && stage_hint_enable[STAGES-1][predictor]}};
      end
      hint_mask[OP_WIDTH*op + OP_BITS + 3*PREDICTORS +: HINT_BITS - 3*PREDICTORS] =
          {(HINT_BITS - 3*PREDICTORS){entry_count > 3'(op)}};
    end
  end

  assign entry_data = line_data & hint_mask;

endmodule
