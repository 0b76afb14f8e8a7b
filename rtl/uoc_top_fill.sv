module uoc_top_fill
  import uoc_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic                             fill_take,
  input  logic [1:0]                       fill_type,
  input  logic [47:0]                      fill_addr,
  input  logic [2:0]                       fill_count,
  input  logic [OPS_PER_LINE*OP_BITS-1:0]  fill_data,
  input  logic                             cache_enable,

  output logic                             config_write,

  output logic [3:0]                       bank_valid,
  output logic [BANK_SET_BITS-1:0]         bank_set,
  output logic [TAG_BITS-1:0]              bank_tag,
  output logic [2:0]                       bank_count,
  output logic [6:0]                       bank_index,
  output logic [OPS_PER_LINE*OP_BITS-1:0]  bank_data
);

  localparam logic [1:0] LINE = 2'd0;
  localparam logic [1:0] CONFIG = 2'd1;

  logic                            count_legal;
  logic                            line_take;
  logic [3:0]                      bank_select;
  logic [OPS_PER_LINE*OP_BITS-1:0] data_q;
  logic [OPS_PER_LINE*OP_BITS-1:0] kept_data;

  // type decode
  assign count_legal = fill_count != 3'd0 && fill_count != 3'd7;
  assign line_take = fill_take && fill_type == LINE && count_legal && cache_enable;
  assign config_write = fill_take && fill_type == CONFIG;

  // fill input register
  assign bank_select = 4'b0001 << fill_addr[6:5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_valid <= '0;
    end else begin
      bank_valid <= bank_select & {4{line_take}};
    end
  end

  always_ff @(posedge clk) begin
    if (line_take) begin
      bank_set <= fill_addr[12:7];
      bank_tag <= {fill_addr[47:13], fill_addr[4:0]};
      bank_count <= fill_count;
      bank_index <= fill_addr[11:5];
      data_q <= fill_data;
    end
  end

  // data stage, one edge behind fill_valid
  always_comb begin
    for (int op = 0; op < OPS_PER_LINE; op++) begin
      kept_data[OP_BITS*op +: OP_BITS] = bank_count > 3'(op) ? data_q[OP_BITS*op +: OP_BITS] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (|bank_valid) begin
      bank_data <= kept_data;
    end
  end

endmodule
