module uoc_train
  import uoc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   upd_record_valid,
  input  logic [127:0] upd_record,
  output logic [3:0]   upd_valid,
  output logic [11:0]  upd_set,
  output logic [3:0]   upd_way,
  output logic [143:0] upd_delta,
  input  logic [3:0]   upd_credit,
  input  logic         cfg_train_enable,
  output logic [31:0]  perf_drop_count,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]   scan_out
);

  localparam int LANES = 8;
  localparam int BANKS = 4;

  assign scan_out = '0;

  // input stage on the free clock
  // Records are cut at this register while either reset copy is low. Together with the reset
  // of everything behind it, records sampled at the top's port during reset and at the two
  // edges after it are ignored and not counted.
  logic                   rst_n_q;
  logic [LANES-1:0]       record_valid_q;
  logic [LANES-1:0][15:0] record_q;
  logic                   enable_q;
  logic [BANKS-1:0]       credit_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
    record_valid_q <= upd_record_valid & {LANES{rst_n && rst_n_q}};
    enable_q <= cfg_train_enable;
    credit_q <= upd_credit;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_record
    always_ff @(posedge clk) begin
      if (upd_record_valid[lane]) begin
        record_q[lane] <= upd_record[16*lane+:16];
      end
    end
  end

  // partition clock gate
  // The credit counters sit behind the gate, so a returned credit opens it for one edge.
  logic gated_clk;
  logic clock_enable;
  logic busy;

  assign clock_enable = !rst_n || !rst_n_q || |record_valid_q || |credit_q || busy;

  uoc_clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // merge within the cycle and place in the table
  logic [LANES-1:0]                    record_used;
  logic [LANES-1:0][9:0]               record_key;
  logic [LANES-1:0]                    lead_valid;
  logic [LANES-1:0][9:0]               lead_key;
  logic [LANES-1:0]                    lead_tail;
  logic [LANES-1:0]                    lead_alone;
  logic [LANES-1:0][LANES-1:0]         lead_member;
  logic [LANES-1:0][DELTA_BITS-1:0]    lead_delta;
  logic [LANES-1:0]                    dropped;
  logic [BANKS-1:0]                    send_valid;
  logic [BANKS-1:0][BANK_SET_BITS-1:0] send_set;
  logic [BANKS-1:0][1:0]               send_way;
  logic [BANKS-1:0][DELTA_BITS-1:0]    send_delta;
  logic                                table_busy;

  assign record_used = record_valid_q & {LANES{enable_q}};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_key
    assign record_key[lane] = record_q[lane][15:6];
  end

  uoc_train_merge #(
    .LANES(LANES)
  ) u_merge (
    .clk(gated_clk),
    .rst_n(rst_n_q),
    .record_valid(record_used),
    .record(record_q),
    .lead_valid(lead_valid),
    .lead_key(lead_key),
    .lead_tail(lead_tail),
    .lead_alone(lead_alone),
    .lead_member(lead_member),
    .lead_delta(lead_delta)
  );

  // lane phase
  // Banks 0 and 1 share update lane 0, and banks 2 and 3 lane 1. An entry picked at one edge
  // leaves at the next, so even banks pick when the phase is 1 and send at edges where it is 0.
  // The phase runs on the free clock, since it changes at every edge.
  logic             lane_phase;
  logic [BANKS-1:0] pick_enable;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      lane_phase <= 1'b0;
    end
    else begin
      lane_phase <= !lane_phase;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_pick
    assign pick_enable[b] = lane_phase != b[0];
  end

  uoc_line_table #(
    .LANES(LANES),
    .BANKS(BANKS)
  ) u_table (
    .clk(gated_clk),
    .rst_n(rst_n_q),
    .record_any(|record_used),
    .record_key(record_key),
    .lead_valid(lead_valid),
    .lead_key(lead_key),
    .lead_tail(lead_tail),
    .lead_alone(lead_alone),
    .lead_member(lead_member),
    .lead_delta(lead_delta),
    .dropped(dropped),
    .pick_enable(pick_enable),
    .send_valid(send_valid),
    .send_set(send_set),
    .send_way(send_way),
    .send_delta(send_delta),
    .busy(table_busy)
  );

  // credits and update lanes
  // An entry that leaves the table on its bank's lane is sent when a credit is held or arrives
  // in the same cycle, and is otherwise dropped and counted.
  logic [BANKS-1:0][4:0] credits;
  logic [BANKS-1:0]      credit_held;
  logic [BANKS-1:0]      send;
  logic [BANKS-1:0]      update_dropped;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign credit_held[b] = credits[b] != 5'd0 || credit_q[b];
    assign send[b] = send_valid[b] && credit_held[b];
    assign update_dropped[b] = send_valid[b] && !credit_held[b];

    always_ff @(posedge gated_clk) begin
      if (!rst_n_q) begin
        credits[b] <= 5'(WRITE_BUFFER_DEPTH);
      end else begin
        credits[b] <= credits[b] + {4'b0000, credit_q[b]} - {4'b0000, send[b]};
      end
    end

    credit_limit: assert property (@(posedge clk) disable iff (rst_n_q !== 1'b1)
        credits[b] <= 5'(WRITE_BUFFER_DEPTH));
    credit_overflow: assert property (@(posedge clk) disable iff (rst_n_q !== 1'b1)
        !(credit_q[b] && !send[b] && credits[b] == 5'(WRITE_BUFFER_DEPTH)));
    credit_underflow: assert property (@(posedge clk) disable iff (rst_n_q !== 1'b1)
        !(send[b] && !credit_q[b] && credits[b] == 5'd0));
  end

  // shared lanes
  for (genvar lane = 0; lane < BANKS / 2; lane++) begin : g_lane
    always_ff @(posedge gated_clk) begin
      if (send[2*lane] || send[2*lane+1]) begin
        upd_set[6*lane+:6] <= send[2*lane] ? send_set[2*lane] : send_set[2*lane+1];
        upd_way[2*lane+:2] <= send[2*lane] ? send_way[2*lane] : send_way[2*lane+1];
        upd_delta[DELTA_BITS*lane+:DELTA_BITS] <= send[2*lane] ? send_delta[2*lane] : send_delta[2*lane+1];
      end
    end

    lane_shared: assert property (@(posedge clk) disable iff (rst_n_q !== 1'b1)
        !(send[2*lane] && send[2*lane+1]));
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n_q) begin
      upd_valid <= '0;
    end else begin
      upd_valid <= send;
    end
  end

  // drop count
  // Drops are summed one edge after they happen and added one edge later, to keep the table's
  // allocation path and the 32-bit add in separate cycles. The count is a top port, so it clears
  // from the incoming reset copy as well, one edge before the rest of the partition.
  logic [LANES-1:0]      records_dropped;
  logic [BANKS-1:0]      update_dropped_q;
  logic [3:0]            drop_amount;
  logic [3:0]            drop_amount_q;

  always_ff @(posedge gated_clk) begin
    if (!rst_n_q) begin
      records_dropped <= '0;
      update_dropped_q <= '0;
      drop_amount_q <= '0;
    end else begin
      records_dropped <= dropped;
      update_dropped_q <= update_dropped;
      drop_amount_q <= drop_amount;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n || !rst_n_q) begin
      perf_drop_count <= '0;
    end else begin
      perf_drop_count <= perf_drop_count + {28'd0, drop_amount_q};
    end
  end

  always_comb begin
    drop_amount = '0;
    for (int j = 0; j < LANES; j++) begin
      drop_amount = drop_amount + {3'b000, records_dropped[j]};
    end
    for (int b = 0; b < BANKS; b++) begin
      drop_amount = drop_amount + {3'b000, update_dropped_q[b]};
    end
  end

  assign busy = table_busy || |lead_valid || |upd_valid || |records_dropped || |update_dropped_q
      || drop_amount_q != 4'd0;

endmodule
