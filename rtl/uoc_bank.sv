module uoc_bank
  import uoc_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,

  input  logic                                    lookup_valid,
  input  logic [BANK_SET_BITS-1:0]                lookup_set,
  input  logic [TAG_BITS-1:0]                     lookup_tag,

  input  logic                                    fill_valid,
  input  logic [BANK_SET_BITS-1:0]                fill_set,
  input  logic [TAG_BITS-1:0]                     fill_tag,
  input  logic [2:0]                              fill_count,
  input  logic [6:0]                              fill_index,
  input  logic [OPS_PER_LINE*OP_BITS-1:0]         fill_data,

  input  logic                                    cfg_flush,

  input  logic                                    upd_valid,
  input  logic [BANK_SET_BITS-1:0]                upd_set,
  input  logic [1:0]                              upd_way,
  input  logic [DELTA_BITS-1:0]                   upd_delta,
  output logic                                    upd_credit,

  output logic                                    resp_hit,
  output logic [1:0]                              resp_way,
  output logic [2:0]                              resp_count,
  output logic [OPS_PER_LINE*(OP_BITS+HINT_BITS)-1:0] resp_data,

  input  logic                                    scan_en,
  input  logic [3:0]                              scan_in,
  output logic [3:0]                              scan_out
);

  localparam int WAYS = 4;
  localparam int SETS = 1 << BANK_SET_BITS;
  localparam int ENTRY_BITS = 64;
  localparam int LINE_HINT_BITS = OPS_PER_LINE * HINT_BITS;
  localparam int DATA_MACROS = OPS_PER_LINE / 2;

  assign scan_out = '0;

  // input stage, on the free clock
  logic                     rst_n_q;
  logic                     in_lookup;
  logic                     in_fill;
  logic                     in_flush;
  logic                     in_update;
  logic [BANK_SET_BITS-1:0] in_set;
  logic [TAG_BITS-1:0]      in_tag;
  logic [2:0]               in_count;
  logic [6:0]               in_index;
  logic [BANK_SET_BITS-1:0] in_update_set;
  logic [1:0]               in_update_way;
  logic [DELTA_BITS-1:0]    in_update_delta;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      in_lookup <= 1'b0;
      in_fill <= 1'b0;
      in_flush <= 1'b0;
      in_update <= 1'b0;
    end
    else begin
      in_lookup <= lookup_valid;
      in_fill <= fill_valid;
      in_flush <= cfg_flush;
      in_update <= upd_valid;
    end
  end

  // Lookups and fills share one set and tag register, since the top sends at most one of
  // them to a bank in a cycle.
  always_ff @(posedge clk) begin
    if (lookup_valid || fill_valid) begin
      in_set <= fill_valid ? fill_set : lookup_set;
      in_tag <= fill_valid ? fill_tag : lookup_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_valid) begin
      in_count <= fill_count;
      in_index <= fill_index;
    end
  end

  always_ff @(posedge clk) begin
    if (upd_valid) begin
      in_update_set <= upd_set;
      in_update_way <= upd_way;
      in_update_delta <= upd_delta;
    end
  end

  // partition clock gate
  logic gated_clk;
  logic gate_enable;
  logic compare_lookup;
  logic compare_fill;
  logic compare_flush;
  logic read_hit;
  logic buffer_busy;

  // The gate is open whenever a register behind it can change: a valid input, a valid stage,
  // a response to clear, a busy write buffer, or reset.
  assign gate_enable = in_lookup || in_fill || in_flush || in_update
      || compare_lookup || compare_fill || compare_flush || read_hit || resp_hit
      || buffer_busy || !rst_n_q;

  uoc_clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // line state
  logic [WAYS-1:0] line_valid [SETS];
  logic [1:0]      replace_pointer [SETS];

  logic [WAYS-1:0] set_valid;
  logic [1:0]      set_pointer;
  logic [WAYS-1:0] set_victim;

  assign set_valid = line_valid[in_set];
  assign set_pointer = replace_pointer[in_set];

  // victim: lowest invalid way, else the pointer's way
  always_comb begin
    set_victim = '0;
    if (!set_valid[0]) begin
      set_victim[0] = 1'b1;
    end
    else if (!set_valid[1]) begin
      set_victim[1] = 1'b1;
    end
    else if (!set_valid[2]) begin
      set_victim[2] = 1'b1;
    end
    else if (!set_valid[3]) begin
      set_victim[3] = 1'b1;
    end
    else begin
      set_victim[set_pointer] = 1'b1;
    end
  end

  // compare stage registers
  logic [BANK_SET_BITS-1:0]        compare_set;
  logic [TAG_BITS-1:0]             compare_tag;
  logic [2:0]                      compare_count;
  logic [6:0]                      compare_index;
  logic [WAYS-1:0]                 compare_valid;
  logic [WAYS-1:0]                 compare_victim;
  logic [OPS_PER_LINE*OP_BITS-1:0] fill_ops;

  always_ff @(posedge gated_clk) begin
    if (!rst_n_q) begin
      compare_lookup <= 1'b0;
      compare_fill <= 1'b0;
      compare_flush <= 1'b0;
    end
    else begin
      compare_lookup <= in_lookup;
      compare_fill <= in_fill;
      compare_flush <= in_flush;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (in_lookup || in_fill) begin
      compare_set <= in_set;
      compare_tag <= in_tag;
      compare_valid <= set_valid;
      compare_victim <= set_victim;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (in_fill) begin
      compare_count <= in_count;
      compare_index <= in_index;
    end
  end

  // fill data reaches the ports one cycle after its fill
  always_ff @(posedge gated_clk) begin
    if (in_fill) begin
      fill_ops <= fill_data;
    end
  end

  // tag memory
  logic                         tag_enable;
  logic                         tag_write;
  logic [BANK_SET_BITS-1:0]     tag_address;
  logic [WAYS*ENTRY_BITS-1:0]   tag_write_data;
  logic [WAYS*ENTRY_BITS-1:0]   tag_read_data;

  assign tag_enable = in_lookup || in_fill || compare_fill;
  assign tag_write = compare_fill;
  assign tag_address = compare_fill ? compare_set : in_set;

  uoc_sram_64x256 u_tag (
    .clk(gated_clk),
    .enable(tag_enable),
    .write(tag_write),
    .address(tag_address),
    .write_data(tag_write_data),
    .read_data(tag_read_data)
  );

  // tag compare
  logic [WAYS-1:0] way_hit;
  logic            any_hit;
  logic [1:0]      hit_way;
  logic [2:0]      hit_count;
  logic [WAYS-1:0] fill_select;
  logic [1:0]      line_way;

  always_comb begin
    hit_count = '0;
    for (int way = 0; way < WAYS; way++) begin
      way_hit[way] = compare_valid[way] && tag_read_data[ENTRY_BITS*way +: TAG_BITS] == compare_tag;
      hit_count |= way_hit[way] ? tag_read_data[ENTRY_BITS*way + TAG_BITS +: 3] : '0;
    end
  end

  assign any_hit = |way_hit;
  assign hit_way = {way_hit[2] || way_hit[3], way_hit[1] || way_hit[3]};

  // A fill rewrites the way of a present line, so a line is never held twice.
  assign fill_select = any_hit ? way_hit : compare_victim;
  assign line_way = {fill_select[2] || fill_select[3], fill_select[1] || fill_select[3]};

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      tag_write_data[ENTRY_BITS*way +: ENTRY_BITS] = fill_select[way]
          ? {{(ENTRY_BITS-TAG_BITS-3){1'b0}}, compare_count, compare_tag}
          : tag_read_data[ENTRY_BITS*way +: ENTRY_BITS];
    end
  end

  // valid bits and replacement pointers
  logic [1:0] victim_way;

  assign victim_way[0] = compare_victim[1] || compare_victim[3];
  assign victim_way[1] = compare_victim[2] || compare_victim[3];

  always_ff @(posedge gated_clk) begin
    if (!rst_n_q || compare_flush) begin
      for (int set = 0; set < SETS; set++) begin
        line_valid[set] <= '0;
      end
    end
    else if (compare_fill && !any_hit) begin
      line_valid[compare_set] <= line_valid[compare_set] | compare_victim;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n_q) begin
      for (int set = 0; set < SETS; set++) begin
        replace_pointer[set] <= '0;
      end
    end
    else if (compare_fill && !any_hit) begin
      replace_pointer[compare_set] <= victim_way + 2'd1;
    end
  end

  // data memories
  logic                 data_enable;
  logic [OP_BITS*2-1:0] data_read [DATA_MACROS];

  assign data_enable = compare_lookup || compare_fill;

  uoc_sram_256x128 u_data0 (
    .clk(gated_clk),
    .enable(data_enable),
    .write(compare_fill),
    .address({compare_set, line_way}),
    .write_data(fill_ops[0 +: 2*OP_BITS]),
    .read_data(data_read[0])
  );

  uoc_sram_256x128 u_data1 (
    .clk(gated_clk),
    .enable(data_enable),
    .write(compare_fill),
    .address({compare_set, line_way}),
    .write_data(fill_ops[2*OP_BITS +: 2*OP_BITS]),
    .read_data(data_read[1])
  );

  uoc_sram_256x128 u_data2 (
    .clk(gated_clk),
    .enable(data_enable),
    .write(compare_fill),
    .address({compare_set, line_way}),
    .write_data(fill_ops[4*OP_BITS +: 2*OP_BITS]),
    .read_data(data_read[2])
  );

  // hint port, given to the write buffer only when no lookup or fill is in the compare stage
  logic                       buffer_enable;
  logic                       buffer_write;
  logic [BANK_SET_BITS+1:0]   buffer_address;
  logic [LINE_HINT_BITS-1:0]  buffer_write_data;
  logic                       pipeline_port;
  logic [LINE_HINT_BITS-1:0]  initial_hints;
  logic                       hint_enable;
  logic                       hint_write;
  logic [BANK_SET_BITS+1:0]   hint_address;
  logic [LINE_HINT_BITS-1:0]  hint_write_data;
  logic [LINE_HINT_BITS-1:0]  hint_read_data;

  always_comb begin
    for (int op = 0; op < OPS_PER_LINE; op++) begin
      initial_hints[HINT_BITS*op +: HINT_BITS] = {compare_index ^ 7'(op), 9'b0};
    end
  end

  assign pipeline_port = compare_lookup || compare_fill;
  assign hint_enable = pipeline_port || buffer_enable;
  assign hint_write = compare_fill || buffer_write;
  assign hint_address = pipeline_port ? {compare_set, line_way} : buffer_address;
  assign hint_write_data = compare_fill ? initial_hints : buffer_write_data;

  uoc_sram_256x64 u_hint_lo (
    .clk(gated_clk),
    .enable(hint_enable),
    .write(hint_write),
    .address(hint_address),
    .write_data(hint_write_data[0 +: 4*HINT_BITS]),
    .read_data(hint_read_data[0 +: 4*HINT_BITS])
  );

  uoc_sram_256x32 u_hint_hi (
    .clk(gated_clk),
    .enable(hint_enable),
    .write(hint_write),
    .address(hint_address),
    .write_data(hint_write_data[4*HINT_BITS +: 2*HINT_BITS]),
    .read_data(hint_read_data[4*HINT_BITS +: 2*HINT_BITS])
  );

  // read stage registers
  logic [BANK_SET_BITS-1:0] read_set;
  logic [1:0]               read_way;
  logic [2:0]               read_count;

  always_ff @(posedge gated_clk) begin
    if (!rst_n_q) begin
      read_hit <= 1'b0;
    end
    else begin
      read_hit <= compare_lookup && any_hit;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (compare_lookup) begin
      read_set <= compare_set;
      read_way <= hit_way;
      read_count <= hit_count;
    end
  end

  // write buffer
  logic [DELTA_BITS-1:0] through_delta;

  uoc_write_buffer u_write_buffer (
    .clk(gated_clk),
    .rst_n(rst_n_q),
    .upd_valid(in_update),
    .upd_set(in_update_set),
    .upd_way(in_update_way),
    .upd_delta(in_update_delta),
    .port_free(!(compare_lookup || compare_fill || compare_flush)),
    .flush(compare_flush),
    .fill(compare_fill),
    .fill_set(compare_set),
    .fill_way(fill_select),
    .hint_enable(buffer_enable),
    .hint_write(buffer_write),
    .hint_address(buffer_address),
    .hint_write_data(buffer_write_data),
    .hint_read_data(hint_read_data),
    .through_set(read_set),
    .through_way(read_way),
    .through_delta(through_delta),
    .upd_credit(upd_credit),
    .busy(buffer_busy)
  );

  // read-through and response
  logic [LINE_HINT_BITS-1:0]                   line_hints;
  logic [OPS_PER_LINE*(OP_BITS+HINT_BITS)-1:0] line_out;

  assign line_hints = apply_delta(hint_read_data, through_delta);

  always_comb begin
    for (int op = 0; op < OPS_PER_LINE; op++) begin
      line_out[(OP_BITS+HINT_BITS)*op +: OP_BITS+HINT_BITS] =
          {line_hints[HINT_BITS*op +: HINT_BITS], data_read[op/2][OP_BITS*(op%2) +: OP_BITS]};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n_q) begin
      resp_hit <= 1'b0;
      resp_way <= '0;
      resp_count <= '0;
    end
    else begin
      resp_hit <= read_hit;
      resp_way <= read_hit ? read_way : '0;
      resp_count <= read_hit ? read_count : '0;
    end
  end

  // The response data is cleared in reset as well, because the top ORs the four banks and
  // a stale word would corrupt another bank's hit.
  always_ff @(posedge gated_clk) begin
    if (!rst_n_q) begin
      resp_data <= '0;
    end
    else if (read_hit || resp_hit) begin
      resp_data <= read_hit ? line_out : '0;
    end
  end

  // checks
  one_request_per_cycle: assert property (
      @(posedge clk) disable iff (rst_n_q !== 1'b1)
      $onehot0({lookup_valid, fill_valid, cfg_flush}));

  bubble_after_fill: assert property (
      @(posedge clk) disable iff (rst_n_q !== 1'b1)
      compare_fill |-> !(in_lookup || in_fill || in_flush));

  line_held_once: assert property (
      @(posedge clk) disable iff (rst_n_q !== 1'b1)
      compare_lookup || compare_fill |-> $onehot0(way_hit));

endmodule
