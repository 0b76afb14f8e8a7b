module uoc_top_config (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       write,
  input  logic [3:0] number,
  input  logic [4:0] data,
  output logic       cache_enable,
  output logic       train_enable,
  output logic [2:0] hint_enable,
  output logic       flush
);

  localparam logic [3:0] CTRL = 4'd0;
  localparam logic [3:0] FLUSH = 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cache_enable <= 1'b1;
      train_enable <= 1'b1;
      hint_enable <= 3'b111;
    end else if (write && number == CTRL) begin
      cache_enable <= data[0];
      train_enable <= data[1];
      hint_enable <= data[4:2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush <= 1'b0;
    end else begin
      flush <= write && number == FLUSH;
    end
  end

endmodule
