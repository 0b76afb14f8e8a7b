module uoc_top_update
  import uoc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [3:0]                    train_valid,
  input  logic [3:0][BANK_SET_BITS-1:0] train_set,
  input  logic [3:0][1:0]               train_way,
  input  logic [3:0][DELTA_BITS-1:0]    train_delta,
  output logic [3:0]                    train_credit,

  output logic [3:0]                    bank_valid,
  output logic [3:0][BANK_SET_BITS-1:0] bank_set,
  output logic [3:0][1:0]               bank_way,
  output logic [3:0][DELTA_BITS-1:0]    bank_delta,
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

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (train_valid[bank]) begin
        bank_set[bank] <= train_set[bank];
        bank_way[bank] <= train_way[bank];
        bank_delta[bank] <= train_delta[bank];
      end
    end
  end

endmodule
