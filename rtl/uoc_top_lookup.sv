module uoc_top_lookup
  import uoc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     ports_open,

  input  logic                     lookup_valid,
  output logic                     lookup_ready,
  input  logic [47:0]              lookup_addr,
  input  logic                     fill_valid,
  output logic                     fill_ready,
  output logic                     fill_take,

  input  logic                     credit_return,
  input  logic                     cache_enable,
  input  logic [PREDICTORS-1:0]    hint_enable,

  output logic [3:0]               bank_valid,
  output logic [BANK_SET_BITS-1:0] bank_set,
  output logic [TAG_BITS-1:0]      bank_tag,

  output logic                     token_valid,
  output logic [7:0]               token_set,
  output logic [PREDICTORS-1:0]    token_hint_enable
);

  // nine credits cover the loop: taken at edge 0, dequeued at 7, counted at 8, taken again at 9
  localparam int CREDIT_BITS = $clog2(OPS_QUEUE_DEPTH + 1);

  logic                   lookup_take;
  logic                   fill_offer;
  logic                   bubble;
  logic [CREDIT_BITS-1:0] credits;
  logic [CREDIT_BITS-1:0] credits_next;
  logic [CREDIT_BITS-1:0] credits_less;
  logic [CREDIT_BITS-1:0] credits_more;
  logic                   credit_left;
  logic [3:0]             bank_select;

  assign lookup_take = lookup_valid & lookup_ready;
  assign fill_take = fill_valid & fill_ready;

  // ops credits
  assign credits_less = credits - 1'b1;
  assign credits_more = credits + 1'b1;
  assign credits_next = lookup_take == credit_return ? credits : lookup_take ? credits_less : credits_more;

  // credits_next is nonzero. A lookup is only taken with a credit in hand, so the late
  // lookup_valid can enter in the last gate.
  assign credit_left = credits > CREDIT_BITS'(1) || credit_return || (!lookup_take && credits != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_BITS'(OPS_QUEUE_DEPTH);
    end else begin
      credits <= credits_next;
    end
  end

  // slot control
  // A fill is offered only after fill_valid was seen, and never in the cycle after a bubble,
  // so that both ports held valid give fill, bubble, lookup.
  assign fill_offer = fill_valid & !fill_take & !bubble;

  always_ff @(posedge clk) begin
    if (!ports_open) begin
      lookup_ready <= 1'b0;
      fill_ready <= 1'b0;
      bubble <= 1'b0;
    end else begin
      lookup_ready <= !fill_take && !fill_offer && credit_left;
      fill_ready <= fill_offer;
      bubble <= fill_take;
    end
  end

  // lookup input register
  assign bank_select = 4'b0001 << lookup_addr[6:5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_valid <= '0;
      token_valid <= 1'b0;
    end else begin
      bank_valid <= bank_select & {4{lookup_take & cache_enable}};
      token_valid <= lookup_take;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_take) begin
      bank_set <= lookup_addr[12:7];
      bank_tag <= {lookup_addr[47:13], lookup_addr[4:0]};
      token_set <= lookup_addr[12:5];
      token_hint_enable <= hint_enable;
    end
  end

  assert property (@(posedge clk) disable iff (!ports_open) !(lookup_ready && fill_ready));
  assert property (@(posedge clk) disable iff (!ports_open) lookup_take |-> credits != '0);

endmodule
