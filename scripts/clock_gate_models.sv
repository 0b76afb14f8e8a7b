// The clock gate cell is left open, since the proof takes the gated registers' clock as free
// running and its enable as the condition. A memory is reduced to a register that changes at
// every edge with ce_in high, so the proof shows that no memory is read or written while the
// gate is closed.
(* blackbox *)
module ICGx2_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
endmodule

module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= ~rd_out;
    end
  end

endmodule

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= ~rd_out;
    end
  end

endmodule

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= ~rd_out;
    end
  end

endmodule

module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= ~rd_out;
    end
  end

endmodule
