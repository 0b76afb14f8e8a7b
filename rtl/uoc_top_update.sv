module uoc_top_update
  import uoc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [3:0]                    train_valid,
  input  logic [1:0][BANK_SET_BITS-1:0] train_set,
  input  logic [1:0][1:0]               train_way,
  input  logic [1:0][DELTA_BITS-1:0]    train_delta,
  output logic [3:0]                    train_credit,

  output logic [3:0]                    bank_valid,
  output logic [1:0][BANK_SET_BITS-1:0] bank_set,
  output logic [1:0][1:0]               bank_way,
  output logic [1:0][DELTA_BITS-1:0]    bank_delta,
  input  logic [3:0]                    bank_credit
);

  // channel mouth registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_valid <= '0;
      train_credit <= '0;
    end else begin
      bank_valid <= train_valid;
      train_credit <= bank_credit;
    end
  end

  // one lane for each bank pair
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (train_valid[2*lane] || train_valid[2*lane+1]) begin
        bank_set[lane] <= train_set[lane];
        bank_way[lane] <= train_way[lane];
        bank_delta[lane] <= train_delta[lane];
      end
    end
  end

endmodule
