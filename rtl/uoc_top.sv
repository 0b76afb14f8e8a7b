module uoc_top
  import uoc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         lookup_valid,
  output logic         lookup_ready,
  input  logic [47:0]  lookup_addr,

  output logic         ops_valid,
  input  logic         ops_ready,
  output logic         ops_hit,
  output logic [7:0]   ops_set,
  output logic [1:0]   ops_way,
  output logic [2:0]   ops_count,
  output logic [479:0] ops_data,

  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [1:0]   fill_type,
  input  logic [47:0]  fill_addr,
  input  logic [2:0]   fill_count,
  input  logic [383:0] fill_data,

  input  logic [7:0]   retire_valid,
  input  logic [127:0] retire_record,
  output logic [31:0]  perf_drop_count,

  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int LINE_BITS = OPS_PER_LINE * (OP_BITS + HINT_BITS);
  localparam int FILL_BITS = OPS_PER_LINE * OP_BITS;

  logic                          rst_n_q;
  logic                          channel_rst_n;
  logic                          ports_open;

  logic                          fill_take;
  logic                          credit_return;
  logic                          cache_enable;
  logic                          train_enable;
  logic [PREDICTORS-1:0]         hint_enable;
  logic                          config_write;
  logic                          cfg_flush;

  logic [3:0]                    lookup_bank_valid;
  logic [BANK_SET_BITS-1:0]      lookup_bank_set;
  logic [TAG_BITS-1:0]           lookup_bank_tag;
  logic                          token_valid;
  logic [7:0]                    token_set;
  logic [PREDICTORS-1:0]         token_hint_enable;

  logic [3:0]                    fill_bank_valid;
  logic [BANK_SET_BITS-1:0]      fill_bank_set;
  logic [TAG_BITS-1:0]           fill_bank_tag;
  logic [2:0]                    fill_bank_count;
  logic [6:0]                    fill_bank_index;
  logic [FILL_BITS-1:0]          fill_bank_data;

  logic [3:0]                    resp_hit;
  logic [3:0][1:0]               resp_way;
  logic [3:0][2:0]               resp_count;
  logic [3:0][LINE_BITS-1:0]     resp_data;

  logic                          entry_write;
  logic                          entry_hit;
  logic [7:0]                    entry_set;
  logic [1:0]                    entry_way;
  logic [2:0]                    entry_count;
  logic [LINE_BITS-1:0]          entry_data;

  logic [3:0]                    train_update_valid;
  logic [1:0][BANK_SET_BITS-1:0] train_update_set;
  logic [1:0][1:0]               train_update_way;
  logic [1:0][DELTA_BITS-1:0]    train_update_delta;
  logic [3:0]                    train_credit;
  logic [3:0]                    bank_update_valid;
  logic [1:0][BANK_SET_BITS-1:0] bank_update_set;
  logic [1:0][1:0]               bank_update_way;
  logic [1:0][DELTA_BITS-1:0]    bank_update_delta;
  logic [3:0]                    bank_credit;

  logic [4:0][3:0]               partition_scan_unused;

  // reset and configuration
  uoc_top_reset u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .rst_n_q(rst_n_q),
    .channel_rst_n(channel_rst_n),
    .ports_open(ports_open)
  );

  uoc_top_config u_config (
    .clk(clk),
    .rst_n(rst_n_q),
    .write(config_write),
    .number(fill_addr[3:0]),
    .data(fill_data[4:0]),
    .cache_enable(cache_enable),
    .train_enable(train_enable),
    .hint_enable(hint_enable),
    .flush(cfg_flush)
  );

  // north strip
  uoc_top_lookup u_lookup (
    .clk(clk),
    .rst_n(rst_n_q),
    .ports_open(ports_open),
    .lookup_valid(lookup_valid),
    .lookup_ready(lookup_ready),
    .lookup_addr(lookup_addr),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_take(fill_take),
    .credit_return(credit_return),
    .cache_enable(cache_enable),
    .hint_enable(hint_enable),
    .bank_valid(lookup_bank_valid),
    .bank_set(lookup_bank_set),
    .bank_tag(lookup_bank_tag),
    .token_valid(token_valid),
    .token_set(token_set),
    .token_hint_enable(token_hint_enable)
  );

  // west column
  uoc_top_fill u_fill (
    .clk(clk),
    .rst_n(rst_n_q),
    .fill_take(fill_take),
    .fill_type(fill_type),
    .fill_addr(fill_addr),
    .fill_count(fill_count),
    .fill_data(fill_data),
    .cache_enable(cache_enable),
    .config_write(config_write),
    .bank_valid(fill_bank_valid),
    .bank_set(fill_bank_set),
    .bank_tag(fill_bank_tag),
    .bank_count(fill_bank_count),
    .bank_index(fill_bank_index),
    .bank_data(fill_bank_data)
  );

  // banks
  uoc_bank u_bank0 (
    .clk(clk),
    .rst_n(rst_n_q),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(partition_scan_unused[0]),
    .lookup_valid(lookup_bank_valid[0]),
    .lookup_set(lookup_bank_set),
    .lookup_tag(lookup_bank_tag),
    .fill_valid(fill_bank_valid[0]),
    .fill_set(fill_bank_set),
    .fill_tag(fill_bank_tag),
    .fill_count(fill_bank_count),
    .fill_index(fill_bank_index),
    .fill_data(fill_bank_data),
    .cfg_flush(cfg_flush),
    .upd_valid(bank_update_valid[0]),
    .upd_set(bank_update_set[0]),
    .upd_way(bank_update_way[0]),
    .upd_delta(bank_update_delta[0]),
    .upd_credit(bank_credit[0]),
    .resp_hit(resp_hit[0]),
    .resp_way(resp_way[0]),
    .resp_count(resp_count[0]),
    .resp_data(resp_data[0])
  );

  uoc_bank u_bank1 (
    .clk(clk),
    .rst_n(rst_n_q),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(partition_scan_unused[1]),
    .lookup_valid(lookup_bank_valid[1]),
    .lookup_set(lookup_bank_set),
    .lookup_tag(lookup_bank_tag),
    .fill_valid(fill_bank_valid[1]),
    .fill_set(fill_bank_set),
    .fill_tag(fill_bank_tag),
    .fill_count(fill_bank_count),
    .fill_index(fill_bank_index),
    .fill_data(fill_bank_data),
    .cfg_flush(cfg_flush),
    .upd_valid(bank_update_valid[1]),
    .upd_set(bank_update_set[0]),
    .upd_way(bank_update_way[0]),
    .upd_delta(bank_update_delta[0]),
    .upd_credit(bank_credit[1]),
    .resp_hit(resp_hit[1]),
    .resp_way(resp_way[1]),
    .resp_count(resp_count[1]),
    .resp_data(resp_data[1])
  );

  uoc_bank u_bank2 (
    .clk(clk),
    .rst_n(rst_n_q),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(partition_scan_unused[2]),
    .lookup_valid(lookup_bank_valid[2]),
    .lookup_set(lookup_bank_set),
    .lookup_tag(lookup_bank_tag),
    .fill_valid(fill_bank_valid[2]),
    .fill_set(fill_bank_set),
    .fill_tag(fill_bank_tag),
    .fill_count(fill_bank_count),
    .fill_index(fill_bank_index),
    .fill_data(fill_bank_data),
    .cfg_flush(cfg_flush),
    .upd_valid(bank_update_valid[2]),
    .upd_set(bank_update_set[1]),
    .upd_way(bank_update_way[1]),
    .upd_delta(bank_update_delta[1]),
    .upd_credit(bank_credit[2]),
    .resp_hit(resp_hit[2]),
    .resp_way(resp_way[2]),
    .resp_count(resp_count[2]),
    .resp_data(resp_data[2])
  );

  uoc_bank u_bank3 (
    .clk(clk),
    .rst_n(rst_n_q),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(partition_scan_unused[3]),
    .lookup_valid(lookup_bank_valid[3]),
    .lookup_set(lookup_bank_set),
    .lookup_tag(lookup_bank_tag),
    .fill_valid(fill_bank_valid[3]),
    .fill_set(fill_bank_set),
    .fill_tag(fill_bank_tag),
    .fill_count(fill_bank_count),
    .fill_index(fill_bank_index),
    .fill_data(fill_bank_data),
    .cfg_flush(cfg_flush),
    .upd_valid(bank_update_valid[3]),
    .upd_set(bank_update_set[1]),
    .upd_way(bank_update_way[1]),
    .upd_delta(bank_update_delta[1]),
    .upd_credit(bank_credit[3]),
    .resp_hit(resp_hit[3]),
    .resp_way(resp_way[3]),
    .resp_count(resp_count[3]),
    .resp_data(resp_data[3])
  );

  // training and its channel registers
  uoc_train u_train (
    .clk(clk),
    .rst_n(rst_n_q),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(partition_scan_unused[4]),
    .upd_record_valid(retire_valid),
    .upd_record(retire_record),
    .upd_valid(train_update_valid),
    .upd_set(train_update_set),
    .upd_way(train_update_way),
    .upd_delta(train_update_delta),
    .upd_credit(train_credit),
    .cfg_train_enable(train_enable),
    .perf_drop_count(perf_drop_count)
  );

  uoc_top_update u_update (
    .clk(clk),
    .rst_n(channel_rst_n),
    .train_valid(train_update_valid),
    .train_set(train_update_set),
    .train_way(train_update_way),
    .train_delta(train_update_delta),
    .train_credit(train_credit),
    .bank_valid(bank_update_valid),
    .bank_set(bank_update_set),
    .bank_way(bank_update_way),
    .bank_delta(bank_update_delta),
    .bank_credit(bank_credit)
  );

  // east column
  uoc_top_steer u_steer (
    .clk(clk),
    .rst_n(rst_n_q),
    .scan_en(scan_en),
    .token_valid(token_valid),
    .token_set(token_set),
    .token_hint_enable(token_hint_enable),
    .resp_hit(resp_hit),
    .resp_way(resp_way),
    .resp_count(resp_count),
    .resp_data(resp_data),
    .entry_write(entry_write),
    .entry_hit(entry_hit),
    .entry_set(entry_set),
    .entry_way(entry_way),
    .entry_count(entry_count),
    .entry_data(entry_data)
  );

  uoc_top_ops_queue u_ops_queue (
    .clk(clk),
    .rst_n(rst_n_q),
    .early_rst_n(rst_n),
    .scan_en(scan_en),
    .write(entry_write),
    .entry({entry_hit, entry_set, entry_way, entry_count, entry_data}),
    .ops_valid(ops_valid),
    .ops_ready(ops_ready),
    .head({ops_hit, ops_set, ops_way, ops_count, ops_data}),
    .credit_return(credit_return)
  );

  // The chains are stitched in the layout, and scan_out stays low until then.
  assign scan_out = '0;

endmodule
