`timescale 1ns/1ps
module reset_tb;

  localparam int RESET_CYCLES = 8;
  localparam int CHECKED_CYCLES = 24;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         lookup_ready;
  logic         ops_valid;
  logic         ops_hit;
  logic [7:0]   ops_set;
  logic [1:0]   ops_way;
  logic [2:0]   ops_count;
  logic [479:0] ops_data;
  logic         fill_ready;
  logic [31:0]  perf_drop_count;
  logic [3:0]   scan_out;

  // Every input is idle and ops_ready stays low, so nothing but the reset can clear a register.
  uoc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .lookup_valid(1'b0),
    .lookup_ready(lookup_ready),
    .lookup_addr(48'b0),
    .ops_valid(ops_valid),
    .ops_ready(1'b0),
    .ops_hit(ops_hit),
    .ops_set(ops_set),
    .ops_way(ops_way),
    .ops_count(ops_count),
    .ops_data(ops_data),
    .fill_valid(1'b0),
    .fill_ready(fill_ready),
    .fill_type(2'b0),
    .fill_addr(48'b0),
    .fill_count(3'b0),
    .fill_data(384'b0),
    .retire_valid(8'b0),
    .retire_record(128'b0),
    .perf_drop_count(perf_drop_count),
    .scan_en(1'b0),
    .scan_in(4'b0),
    .scan_out(scan_out)
  );

  always #0.5555 clk = !clk;

  int unknown_cycles = 0;
  string first_unknown = "";

  task automatic check_outputs(input int cycle);
    string names = "";
    if ($isunknown(lookup_ready)) names = {names, " lookup_ready"};
    if ($isunknown(fill_ready)) names = {names, " fill_ready"};
    if ($isunknown(ops_valid)) names = {names, " ops_valid"};
    if ($isunknown(ops_hit)) names = {names, " ops_hit"};
    if ($isunknown(ops_set)) names = {names, " ops_set"};
    if ($isunknown(ops_way)) names = {names, " ops_way"};
    if ($isunknown(ops_count)) names = {names, " ops_count"};
    // the ops are data, judged only while ops_valid qualifies them
    if (ops_valid === 1'b1 && $isunknown(ops_data)) names = {names, " ops_data"};
    if ($isunknown(perf_drop_count)) names = {names, " perf_drop_count"};
    if ($isunknown(scan_out)) names = {names, " scan_out"};
    if (names != "") begin
      unknown_cycles++;
      if (first_unknown == "") begin
        first_unknown = $sformatf("cycle %0d after reset:%s", cycle, names);
      end
    end
  endtask

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    #0.1 rst_n = 1'b1;
    for (int cycle = 1; cycle <= CHECKED_CYCLES; cycle++) begin
      @(posedge clk);
      #0.1 check_outputs(cycle);
    end
    if (unknown_cycles == 0) begin
      $display("PASS reset uoc_top: no control output unknown in %0d cycles after %0d reset cycles from an unknown start",
          CHECKED_CYCLES, RESET_CYCLES);
    end
    else begin
      $display("FAIL reset uoc_top: outputs unknown in %0d of %0d cycles, first at %s",
          unknown_cycles, CHECKED_CYCLES, first_unknown);
      $error("unknown outputs after reset");
    end
    $finish;
  end

endmodule
