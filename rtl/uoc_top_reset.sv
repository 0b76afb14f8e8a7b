module uoc_top_reset (
  input  logic clk,
  input  logic rst_n,
  output logic rst_n_q,
  output logic channel_rst_n,
  output logic ports_open
);

  logic rst_n_q2;

  // rst_n_q2 matches the copy that each partition registers from rst_n_q
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
    rst_n_q2 <= rst_n_q;
  end

  // A partition runs one edge longer into a reset than the top, so the registers between
  // partitions cover both windows, and no credit or update sent before the reset lands after it.
  assign channel_rst_n = rst_n_q & rst_n_q2;

  assign ports_open = rst_n & rst_n_q & rst_n_q2;

endmodule
