// random numbers, the same in every simulator
class bench_random;

  longint unsigned state;

  function new(longint seed);
    state = 64'h2545_f491_4f6c_dd1d ^ (seed * 64'h9e37_79b9_7f4a_7c15);
    void'(next());
  endfunction

  function longint unsigned next();
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state;
  endfunction

  function int below(int limit);
    longint unsigned value;
    value = next();
    return int'((value >> 11) % longint'(limit));
  endfunction

  function logic [63:0] word();
    return next();
  endfunction

  function logic [383:0] ops();
    logic [383:0] value;
    for (int slot = 0; slot < 6; slot++) begin
      value[64*slot +: 64] = next();
    end
    return value;
  endfunction

  // address of a line from its set and a tag number
  function logic [47:0] line_addr(int set, int tag);
    logic [47:0] addr;
    logic [63:0] mix;
    mix = 64'h9e37_79b9_7f4a_7c15 * longint'(tag + 1);
    addr[47:13] = mix[63:29];
    addr[12:5] = set[7:0];
    addr[4:0] = mix[4:0] ^ tag[4:0];
    return addr;
  endfunction

endclass

module uoc_tb;

  import uoc_model_pkg::*;

  typedef struct packed {
    logic [1:0]   kind;
    logic [47:0]  addr;
    logic [2:0]   count;
    logic [383:0] data;
  } fill_t;

  typedef struct packed {
    logic [7:0]   valid;
    logic [127:0] records;
    logic [7:0]   apply;
  } retire_t;

  typedef struct {
    response_t   response;
    response_t   mask;
    longint      accept_edge;
    int          probe;
    bit          seen;
    bit          late_reported;
    response_t   first_observed;
  } expected_t;

  typedef struct {
    logic [47:0] addr;
    int          probe;
  } lookup_t;

  // ports
  logic         clk;
  logic         rst_n;
  logic         lookup_valid;
  logic         lookup_ready;
  logic [47:0]  lookup_addr;
  logic         ops_valid;
  logic         ops_ready;
  logic         ops_hit;
  logic [7:0]   ops_set;
  logic [1:0]   ops_way;
  logic [2:0]   ops_count;
  logic [479:0] ops_data;
  logic         fill_valid;
  logic         fill_ready;
  logic [1:0]   fill_type;
  logic [47:0]  fill_addr;
  logic [2:0]   fill_count;
  logic [383:0] fill_data;
  logic [7:0]   retire_valid;
  logic [127:0] retire_record;
  logic [31:0]  perf_drop_count;
  logic         scan_en;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;

  uoc_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .lookup_valid    (lookup_valid),
    .lookup_ready    (lookup_ready),
    .lookup_addr     (lookup_addr),
    .ops_valid       (ops_valid),
    .ops_ready       (ops_ready),
    .ops_hit         (ops_hit),
    .ops_set         (ops_set),
    .ops_way         (ops_way),
    .ops_count       (ops_count),
    .ops_data        (ops_data),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fill_type       (fill_type),
    .fill_addr       (fill_addr),
    .fill_count      (fill_count),
    .fill_data       (fill_data),
    .retire_valid    (retire_valid),
    .retire_record   (retire_record),
    .perf_drop_count (perf_drop_count),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // settings
  string       test_name;
  longint      seed;
  real         period_ns;
  longint      high_ps;
  longint      low_ps;
  longint      edge_limit;
  uoc_model    model;

  // bench state
  longint      edge_index;
  longint      error_count;
  bit          judging;
  bit          in_reset;
  longint      first_reset_edge;
  longint      release_edge;
  longint      reset_count;
  bit          lookup_taken_now;
  bit          fill_taken_now;
  bit          trace;
  bit          reset_on_lookup;
  bit          reset_on_fill;
  longint      last_lookup_accept_edge;
  longint      last_fill_accept_edge;
  longint      first_lookup_after_reset;
  longint      first_fill_after_reset;
  longint      first_transfer_after_reset;
  bit          drop_count_valid;

  bit          seen_lookup_ready;
  bit          seen_fill_ready;
  bit          seen_ops_valid;
  response_t   observed;
  logic [31:0] seen_drop_count;

  lookup_t     lookup_queue[$];
  int          lookup_gap_percent;
  longint      lookup_first_edge;
  int          lookup_probe;
  logic [47:0] stream[$];
  int          stream_index;
  bit          stream_enable;
  int          lookup_wait_limit;

  fill_t       fill_queue[$];
  int          fill_gap_percent;
  longint      fill_first_edge;
  bit          fill_waiting;
  longint      last_fill_transfer_edge;
  longint      fill_reset_mark;
  longint      lookup_reset_mark;

  retire_t     retire_queue[$];
  logic [7:0]  retire_apply;
  int          ops_ready_percent;
  bit          ops_ready_hold_low;

  expected_t   expected[$];
  longint      head_free_edge;
  int          max_latency;
  longint      responses_taken;
  longint      lookups_taken;
  longint      fills_taken;
  longint      exact_hits;
  longint      loose_hits;
  longint      misses;

  longint      last_record_edge [256][4];
  longint      last_fill_edge [256][4];
  longint      ctrl_write_edge;
  bit          prior_train_enable;
  bit          drops_predicted;

  response_t   probe_result [4096];
  bit          probe_done [4096];
  longint      probe_edge [4096];
  int          probe_count;


  // Confidences are compared only where the model can know them: the line's last record is more
  // than TRAIN_WINDOW edges old, no fill of its way came within the window of a record, and the
  // drop count has not moved since. Training latency, credits and drops are left free otherwise.
  localparam longint TRAIN_WINDOW = 64;
  localparam longint FILL_WINDOW = 16;
  localparam int QUEUE_DEPTH = 9;
  localparam int WRITE_BUFFER_DEPTH = uoc_pkg::WRITE_BUFFER_DEPTH;

  // An entry is applied in a few cycles once its bank is free, so a full buffer has drained and
  // returned its credits well within this.
  localparam int DRAIN_CYCLES = 8 * WRITE_BUFFER_DEPTH;

  // A closed line entry's update is seen by every lookup accepted this many edges after the
  // edge at which the entry closed, unless it is dropped (Interface, Training).
  localparam longint UPDATE_SEEN_CYCLES = 35;
  localparam int LINE_AGE = uoc_pkg::LINE_AGE_LIMIT;
  localparam int LONE_SPACING = ((LINE_AGE + int'(UPDATE_SEEN_CYCLES)) / 2) * 2 + 5;
  // records of each line in the paired cases: at most 108, six to each of the 18 confidences,
  // so that none reaches 7 and their sum counts the records applied
  localparam int PAIRED_RECORDS = 100;

  bench_random rng;

  function automatic int random_below(int limit);
    return rng.below(limit);
  endfunction

  function automatic bit chance(int percent);
    return rng.below(100) < percent;
  endfunction

  function automatic logic [63:0] random_word();
    return rng.word();
  endfunction

  function automatic logic [383:0] random_ops();
    return rng.ops();
  endfunction

  function automatic logic [47:0] line_addr(int set, int tag);
    return rng.line_addr(set, tag);
  endfunction

  function automatic logic [15:0] record_bits(int set, int way, int slot, int predictor, bit outcome);
    return {set[7:0], way[1:0], slot[2:0], predictor[1:0], outcome};
  endfunction

  // reporting
  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40) begin
      $display("BENCH FAIL edge %0d: %s", edge_index, message);
    end
  endfunction

  task automatic finish_run();
    $display("%0d lookups: %0d misses, %0d hits with exact hints, %0d with loose confidences; %0d fills; %0d resets",
             lookups_taken, misses, exact_hits, loose_hits, fills_taken, reset_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %0d errors in test %s", error_count, test_name);
    end
    $finish;
  endtask

  // clock
  initial begin
    clk = 1'b0;
    forever begin
      #(low_ps * 1ps);
      clk = 1'b1;
      #(high_ps * 1ps);
      clk = 1'b0;
    end
  end

  // stimulus sources
  task automatic drive_sources();
    if (!lookup_valid) begin
      if (lookup_queue.size() > 0 && !chance(lookup_gap_percent)) begin
        lookup_t next;
        next = lookup_queue.pop_front();
        lookup_valid = 1'b1;
        lookup_addr = next.addr;
        lookup_probe = next.probe;
        lookup_first_edge = edge_index + 1;
      end
      else if (lookup_queue.size() == 0 && stream_enable && stream.size() > 0) begin
        lookup_valid = 1'b1;
        lookup_addr = stream[stream_index];
        lookup_probe = -1;
        lookup_first_edge = edge_index + 1;
        stream_index = (stream_index + 1) % stream.size();
      end
    end

    if (!fill_valid && fill_queue.size() > 0 && !chance(fill_gap_percent)) begin
      fill_t next;
      next = fill_queue.pop_front();
      fill_valid = 1'b1;
      fill_type = next.kind;
      fill_addr = next.addr;
      fill_count = next.count;
      fill_data = next.data;
      fill_first_edge = edge_index + 1;
    end

    if (retire_queue.size() > 0) begin
      retire_t next;
      next = retire_queue.pop_front();
      retire_valid = next.valid;
      retire_record = next.records;
      retire_apply = next.apply;
    end
    else begin
      retire_valid = 8'd0;
      retire_record = 128'd0;
      retire_apply = 8'd0;
    end

    ops_ready = ops_ready_hold_low ? 1'b0 : chance(ops_ready_percent);
  endtask

  function automatic bit counted_record_edge(longint at_edge);
    if (release_edge < 0) begin
      return 1;
    end
    return at_edge >= release_edge + 2;
  endfunction

  task automatic forget_recent(longint at_edge);
    for (int set = 0; set < 256; set++) begin
      for (int way = 0; way < 4; way++) begin
        if (last_record_edge[set][way] >= at_edge - TRAIN_WINDOW) begin
          model.forget(set[7:0], way[1:0]);
        end
      end
    end
  endtask

  task automatic clear_windows();
    for (int set = 0; set < 256; set++) begin
      for (int way = 0; way < 4; way++) begin
        last_record_edge[set][way] = -1000000;
        last_fill_edge[set][way] = -1000000;
      end
    end
  endtask

  // records of one edge, oldest lane first
  task automatic account_records(longint at_edge);
    bit [7:0] set;
    bit [1:0] way;
    logic [15:0] bits;
    int slot;
    int predictor;
    for (int lane = 0; lane < 8; lane++) begin
      if (retire_valid[lane]) begin
        bits = retire_record[16*lane +: 16];
        set = bits[15:8];
        way = bits[7:6];
        slot = bits[5:3];
        predictor = bits[2:1];
        if (slot < 6 && predictor < 3) begin
          if (at_edge == ctrl_write_edge + 1 && prior_train_enable != model.train_enable) begin
            model.forget(set, way);
            last_record_edge[set][way] = at_edge;
          end
          else if (model.train_enable) begin
            if (retire_apply[lane]) begin
              void'(model.record(bits, set, way));
            end
            last_record_edge[set][way] = at_edge;
            if (at_edge - last_fill_edge[set][way] <= FILL_WINDOW) begin
              model.forget(set, way);
            end
          end
        end
      end
    end
  endtask

  task automatic account_lookup(longint at_edge);
    expected_t entry;
    bit [7:0] set;
    bit [1:0] way;
    entry.response = model.lookup(lookup_addr);
    entry.mask = '1;
    entry.accept_edge = at_edge;
    entry.probe = lookup_probe;
    if (lookup_probe >= 0) begin
      probe_edge[lookup_probe] = at_edge;
    end
    entry.seen = 0;
    entry.late_reported = 0;
    entry.first_observed = '0;
    set = entry.response.set;
    way = entry.response.way;
    if (!entry.response.hit) begin
      misses++;
    end
    else if (model.known[set][way] && at_edge - last_record_edge[set][way] > TRAIN_WINDOW && lookup_probe < 0) begin
      exact_hits++;
    end
    else begin
      loose_hits++;

      // confidences are loose while an update may or may not have reached the bank
      for (int slot = 0; slot < 6; slot++) begin
        if (slot < entry.response.count) begin
          entry.mask.ops[80*slot+64 +: 9] = 9'd0;
        end
      end
    end
    expected.push_back(entry);
    lookups_taken++;
    last_lookup_accept_edge = at_edge;
    if (first_lookup_after_reset < 0) begin
      first_lookup_after_reset = at_edge;
    end
    if (first_transfer_after_reset < 0) begin
      first_transfer_after_reset = at_edge;
    end
    if (expected.size() > QUEUE_DEPTH) begin
      fail($sformatf("lookup taken with %0d responses owed, more than the queue holds", expected.size() - 1));
    end
    if (lookup_wait_limit > 0 && lookup_first_edge > lookup_reset_mark && at_edge - lookup_first_edge > lookup_wait_limit) begin
      fail($sformatf("lookup waited %0d cycles", at_edge - lookup_first_edge));
    end
  endtask

  task automatic account_fill(longint at_edge);
    bit [7:0] set;
    bit [1:0] way;
    bit wrote;
    prior_train_enable = model.train_enable;
    wrote = model.fill(fill_type, fill_addr, fill_count, fill_data, set, way);
    if (fill_type == 2'd1 && fill_addr[3:0] == 4'd0) begin
      ctrl_write_edge = at_edge;
    end
    if (wrote) begin
      last_fill_edge[set][way] = at_edge;
      if (at_edge - last_record_edge[set][way] <= TRAIN_WINDOW) begin
        model.forget(set, way);
      end
    end
    last_fill_transfer_edge = at_edge;
    last_fill_accept_edge = at_edge;
    if (first_fill_after_reset < 0) begin
      first_fill_after_reset = at_edge;
    end
    if (first_transfer_after_reset < 0) begin
      first_transfer_after_reset = at_edge;
    end
    fills_taken++;
    if (fill_first_edge > fill_reset_mark && at_edge - fill_first_edge > 4) begin
      fail($sformatf("fill waited %0d cycles", at_edge - fill_first_edge));
    end
  endtask

  // transfers at the coming edge, in acceptance order
  task automatic prepare_edge();
    longint at_edge;
    bit lookup_go;
    bit fill_go;
    bit ops_go;
    at_edge = edge_index + 1;

    drive_sources();
    if ((reset_on_lookup && lookup_valid && seen_lookup_ready) || (reset_on_fill && fill_valid && seen_fill_ready)) begin
      rst_n = 1'b0;
      reset_on_lookup = 0;
      reset_on_fill = 0;
    end
    lookup_go = judging && lookup_valid && seen_lookup_ready;
    fill_go = judging && fill_valid && seen_fill_ready;
    ops_go = judging && seen_ops_valid && ops_ready;
    if (lookup_go && fill_go) begin
      fail("lookup and fill taken at one edge");
    end

    if (ops_go && expected.size() > 0) begin
      expected_t head;
      head = expected.pop_front();
      if (head.probe >= 0) begin
        probe_result[head.probe] = observed;
        probe_done[head.probe] = 1;
      end
      head_free_edge = at_edge;
      responses_taken++;
    end

    if (!rst_n) begin
      if (!in_reset) begin
        in_reset = 1;
        first_reset_edge = at_edge;
        reset_count++;
      end
      expected.delete();
      model.reset();
      clear_windows();
      head_free_edge = -1000000;
      ctrl_write_edge = -1000000;
      lookup_reset_mark = at_edge;
      fill_reset_mark = at_edge;
      first_lookup_after_reset = -1;
      first_fill_after_reset = -1;
      first_transfer_after_reset = -1;
    end
    else begin
      if (in_reset) begin
        in_reset = 0;
        release_edge = at_edge;
      end
      if (judging && counted_record_edge(at_edge)) begin
        account_records(at_edge);
      end
      if (lookup_go) begin
        account_lookup(at_edge);
      end
      if (fill_go) begin
        account_fill(at_edge);
      end
    end

    lookup_taken_now = lookup_go;
    fill_taken_now = fill_go;
    if (fill_go) begin
      fill_waiting = 0;
    end
    else if (fill_valid) begin
      fill_waiting = 1;
    end

  endtask

  // checks of the outputs after each edge
  task automatic capture();
    response_t now;
    now = {ops_hit, ops_set, ops_way, ops_count, ops_data};
    if (trace) begin
      $display("edge %0d rst_n %b lookup %b/%b %h fill %b/%b type %0d %h ops %b/%b hit %b set %0d way %0d count %0d retire %h drops %0d",
               edge_index, rst_n, lookup_valid, lookup_ready, lookup_addr, fill_valid, fill_ready, fill_type, fill_addr,
               ops_valid, ops_ready, ops_hit, ops_set, ops_way, ops_count, retire_valid, perf_drop_count);
    end
    observed = now;
    seen_lookup_ready = lookup_ready === 1'b1;
    seen_fill_ready = fill_ready === 1'b1;
    seen_ops_valid = ops_valid === 1'b1;
    if (!judging) begin
      return;
    end

    // handshake outputs
    if ($isunknown({lookup_ready, fill_ready, ops_valid})) begin
      fail("lookup_ready, fill_ready or ops_valid unknown after reset");
    end
    if (lookup_ready === 1'b1 && fill_ready === 1'b1) begin
      fail("lookup_ready and fill_ready high together");
    end
    if (edge_index == last_fill_transfer_edge && (lookup_ready === 1'b1 || fill_ready === 1'b1)) begin
      fail("ready high in the bubble of a fill");
    end
    if (edge_index == last_fill_transfer_edge + 1 && fill_ready === 1'b1) begin
      fail("fill slot in the cycle after a bubble");
    end
    if (fill_ready === 1'b1 && !fill_waiting) begin
      fail("fill slot offered before fill_valid was seen");
    end

    // waits that the slot rules bound
    if (fill_valid && !fill_taken_now && fill_first_edge > fill_reset_mark && edge_index == fill_first_edge + 4) begin
      fail("fill not taken within four cycles");
    end
    if (lookup_wait_limit > 0 && lookup_valid && !lookup_taken_now && lookup_first_edge > lookup_reset_mark
        && edge_index == lookup_first_edge + lookup_wait_limit) begin
      fail($sformatf("lookup not taken within %0d cycles", lookup_wait_limit));
    end

    // reset timing
    if (in_reset || (release_edge >= 0 && edge_index <= release_edge + 1)) begin
      if (lookup_ready !== 1'b0 || fill_ready !== 1'b0) begin
        fail("ready high during reset or within two edges after it");
      end
      if (ops_valid !== 1'b0) begin
        fail("ops_valid high during reset");
      end
    end
    if (in_reset ? edge_index > first_reset_edge : (release_edge >= 0 && edge_index <= release_edge + 1)) begin
      if (perf_drop_count !== 32'd0) begin
        fail($sformatf("perf_drop_count %0h during reset", perf_drop_count));
      end
    end
    if (release_edge >= 0 && edge_index == release_edge + 2 && !fill_valid
        && lookup_ready !== 1'b1) begin
      fail("lookup_ready low in the first cycle it may be high after reset");
    end

    // drop count, cleared from the second edge of reset
    if (in_reset && edge_index == first_reset_edge) begin
      drop_count_valid = 0;
    end
    else if ($isunknown(perf_drop_count)) begin
      fail("perf_drop_count unknown");
    end
    else if (in_reset) begin
      drop_count_valid = 0;
    end
    else begin
      if (drop_count_valid && perf_drop_count < seen_drop_count) begin
        fail($sformatf("perf_drop_count fell from %0d to %0d", seen_drop_count, perf_drop_count));
      end
      if (drop_count_valid && perf_drop_count > seen_drop_count && !drops_predicted) begin
        forget_recent(edge_index);
      end
      seen_drop_count = perf_drop_count;
      drop_count_valid = 1;
    end

    // responses
    if (ops_valid === 1'b1) begin
      if (expected.size() == 0) begin
        fail("ops_valid with no response owed");
      end
      else begin
        expected_t head;
        int latency;
        head = expected[0];
        if (((now ^ head.response) & head.mask) !== '0) begin
          fail($sformatf("response to lookup of edge %0d: hit %0b set %0d way %0d count %0d, expected hit %0b set %0d way %0d count %0d%s",
                         head.accept_edge, now.hit, now.set, now.way, now.count, head.response.hit,
                         head.response.set, head.response.way, head.response.count,
                         ((now.ops ^ head.response.ops) & head.mask.ops) !== '0 ? ", ops differ" : ""));
          for (int slot = 0; slot < 6; slot++) begin
            if (((now.ops[80*slot +: 80] ^ head.response.ops[80*slot +: 80]) & head.mask.ops[80*slot +: 80]) !== '0) begin
              $display("  op %0d seen %h expected %h", slot, now.ops[80*slot +: 80], head.response.ops[80*slot +: 80]);
            end
          end
        end
        if (!head.seen) begin
          latency = int'(edge_index - head.accept_edge);
          if (latency < 6) begin
            fail($sformatf("response after %0d cycles, before edge 6", latency));
          end
          else if (head_free_edge <= head.accept_edge + 6) begin
            if (latency != 6) begin
              fail($sformatf("response after %0d cycles with the port free, not 6", latency));
            end
            if (latency > max_latency) begin
              max_latency = latency;
            end
          end
          expected[0].seen = 1;
          expected[0].first_observed = now;
        end
        else if (now !== head.first_observed) begin
          fail("response changed while it waited for ops_ready");
        end
      end
    end
    else if (expected.size() > 0) begin
      if (!expected[0].late_reported && edge_index >= expected[0].accept_edge + 6
          && head_free_edge <= expected[0].accept_edge + 6) begin
        expected[0].late_reported = 1;
        fail($sformatf("no response by edge 6 of the lookup of edge %0d", expected[0].accept_edge));
      end
      if (edge_index > expected[0].accept_edge + 200 && edge_index > head_free_edge + 200) begin
        fail("response missing for 200 cycles");
        finish_run();
      end
    end
  endtask

  // the test thread acts at each falling edge, the engine a quarter cycle later
  event cycle_done;

  initial begin
    #1ps;
    forever begin
      prepare_edge();
      @(negedge clk);
      edge_index++;
      if (edge_index > edge_limit) begin
        fail("watchdog: the run took too long");
        finish_run();
      end
      if (!rst_n && !judging) begin
        judging = 1;
      end
      capture();
      if (lookup_taken_now) begin
        lookup_valid = 1'b0;
      end
      if (fill_taken_now) begin
        fill_valid = 1'b0;
      end
      ->cycle_done;
      #(low_ps / 2 * 1ps);
    end
  end

  task automatic tick();
    @(cycle_done);
  endtask

  // helpers for tests
  task automatic run(int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      tick();
    end
  endtask

  function automatic bit sources_idle();
    return !lookup_valid && lookup_queue.size() == 0 && !fill_valid && fill_queue.size() == 0
           && retire_queue.size() == 0 && !stream_enable;
  endfunction

  task automatic wait_quiet(int extra);
    longint start;
    start = edge_index;
    while (!sources_idle() || expected.size() > 0) begin
      tick();
      if (edge_index - start > 20000) begin
        fail("traffic did not drain");
        finish_run();
      end
    end
    run(extra);
  endtask

  task automatic lookup(logic [47:0] addr);
    lookup_t entry;
    entry.addr = addr;
    entry.probe = -1;
    lookup_queue.push_back(entry);
  endtask

  function automatic int probe(logic [47:0] addr);
    lookup_t entry;
    entry.addr = addr;
    entry.probe = probe_count;
    probe_done[probe_count] = 0;
    probe_count++;
    lookup_queue.push_back(entry);
    return entry.probe;
  endfunction

  task automatic fill_line(logic [47:0] addr, int count, logic [383:0] data);
    fill_t entry;
    entry.kind = 2'd0;
    entry.addr = addr;
    entry.count = count[2:0];
    entry.data = data;
    fill_queue.push_back(entry);
  endtask

  task automatic fill_raw(int kind, logic [47:0] addr, int count, logic [383:0] data);
    fill_t entry;
    entry.kind = kind[1:0];
    entry.addr = addr;
    entry.count = count[2:0];
    entry.data = data;
    fill_queue.push_back(entry);
  endtask

  task automatic write_register(int number, logic [31:0] value);
    fill_t entry;
    entry.kind = 2'd1;
    entry.addr = random_word();
    entry.addr[3:0] = number[3:0];
    entry.count = random_below(8);
    entry.data = random_ops();
    entry.data[31:0] = value;
    fill_queue.push_back(entry);
  endtask

  task automatic retire(logic [7:0] valid, logic [127:0] records, logic [7:0] apply);
    retire_t entry;
    entry.valid = valid;
    entry.records = records;
    entry.apply = apply;
    retire_queue.push_back(entry);
  endtask

  task automatic retire_one(logic [15:0] bits);
    retire(8'h01, {112'd0, bits}, 8'h01);
  endtask

  task automatic retire_drain();
    while (retire_queue.size() > 0) begin
      tick();
    end
  endtask

  task automatic retire_idle(int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      retire(8'h00, 128'd0, 8'h00);
    end
  endtask

  // One record for each of count lines of one bank (sets first_set, first_set + 4, ...), two
  // cycles apart to match the bank's update rate, so that the line table never fills. The model
  // applies the first taken records.
  task automatic updates_to_bank(int count, int taken, int first_set, int way, int slot, int predictor);
    for (int key = 0; key < count; key++) begin
      retire(8'h01, {112'd0, record_bits(first_set + 4 * key, way, slot, predictor, 1)}, key < taken ? 8'h01 : 8'h00);
      retire_idle(1);
    end
  endtask

  // From an empty line table, leaders take the free entries in lane order, so the target's line
  // takes the given entry behind one new line for each filler record, eight a cycle.
  task automatic retire_at_entry(int entry, logic [15:0] fillers[$], logic [15:0] target, logic [7:0] apply);
    logic [127:0] records;
    logic [7:0] lanes;
    lanes = '0;
    records = '0;
    for (int index = 0; index < entry; index++) begin
      records[16*(index % 8) +: 16] = fillers[index];
      lanes[index % 8] = 1'b1;
      if (index % 8 == 7) begin
        retire(lanes, records, apply);
        lanes = '0;
        records = '0;
      end
    end
    records[16*(entry % 8) +: 16] = target;
    lanes[entry % 8] = 1'b1;
    retire(lanes, records, apply);
  endtask

  task automatic retire_in_lane(int lane, logic [15:0] bits, logic [7:0] apply);
    logic [127:0] records;
    records = '0;
    records[16*lane +: 16] = bits;
    retire(8'h01 << lane, records, apply);
  endtask

  function automatic bit where(logic [47:0] addr, output int set, output int way);
    bit [7:0] found_set;
    bit [1:0] found_way;
    bit hit;
    hit = model.find(addr, found_set, found_way);
    set = found_set;
    way = found_way;
    return hit;
  endfunction

  function automatic logic [15:0] record_for(logic [47:0] addr, int slot, int predictor, bit outcome);
    int set;
    int way;
    if (!where(addr, set, way)) begin
      fail($sformatf("bench: record for %h, which the model does not hold", addr));
    end
    return record_bits(set, way, slot, predictor, outcome);
  endfunction

  task automatic expect_drops(logic [31:0] value, string where_text);
    if (perf_drop_count !== value) begin
      fail($sformatf("%s: perf_drop_count %0d, expected %0d", where_text, perf_drop_count, value));
    end
  endtask

  // a lookup of addr queued now will have its confidences compared
  function automatic void expect_exact(logic [47:0] addr, string what);
    int set;
    int way;
    if (!where(addr, set, way) || !model.known[set][way] || edge_index - last_record_edge[set][way] <= TRAIN_WINDOW) begin
      fail($sformatf("%s: confidences of %h not known to the model", what, addr));
    end
  endfunction

  function automatic int probe_confidence(int id, int slot, int predictor);
    return probe_result[id].ops[80*slot + 64 + 3*predictor +: 3];
  endfunction

  // sustained workload, then an idle window for power
  task automatic test_workload();
    logic [47:0] working[$];
    logic [127:0] records;
    longint load_start;
    longint load_end;
    longint idle_start;
    longint idle_end;
    longint start_responses;
    longint load_start_ns;
    longint load_end_ns;
    longint idle_start_ns;
    longint idle_end_ns;
    int window;
    int delivered;
    int set;
    int way;
    window = 4000;

    // warm-up fills over all four banks
    for (int line = 0; line < 64; line++) begin
      working.push_back(line_addr((line * 5) % 256, line));
      fill_line(working[line], 6, random_ops());
    end
    wait_quiet(8);

    // one lookup and eight records every cycle
    lookup_wait_limit = 0;
    for (int cycle = 0; cycle < window + 40; cycle++) begin
      lookup(working[cycle % 64]);
      void'(where(working[(cycle + 40) % 64], set, way));
      for (int lane = 0; lane < 8; lane++) begin
        records[16*lane +: 16] = record_bits(set, way, lane % 6, (lane + cycle / 7) % 3, random_below(8) != 0);
      end
      retire(8'hff, records, 8'hff);
      if (cycle == 40) begin
        load_start = edge_index;
        load_start_ns = longint'($realtime / 1ns);
        start_responses = responses_taken;
      end
      tick();
      if (lookup_queue.size() > 1) begin
        fail("lookup not taken in the cycle it was offered");
        lookup_queue.delete();
      end
    end
    load_end = edge_index;
    load_end_ns = longint'($realtime / 1ns);
    delivered = int'(responses_taken - start_responses);
    wait_quiet(0);

    // idle: clock running, nothing offered
    idle_start = edge_index;
    idle_start_ns = longint'($realtime / 1ns);
    run(1200);
    idle_end = edge_index;
    idle_end_ns = longint'($realtime / 1ns);

    // every line read back with its trained hints
    expect_drops(0, "workload");
    foreach (working[line]) begin
      lookup(working[line]);
    end
    wait_quiet(4);

    $display("FIGURE lines_per_kcycle %0d", longint'(delivered) * 1000 / (load_end - load_start));
    $display("FIGURE lookup_latency_cycles %0d", max_latency);
    $display("FIGURE load_start_ns %0d", load_start_ns);
    $display("FIGURE load_end_ns %0d", load_end_ns);
    $display("FIGURE idle_start_ns %0d", idle_start_ns);
    $display("FIGURE idle_end_ns %0d", idle_end_ns);
    if (delivered < load_end - load_start) begin
      fail($sformatf("%0d responses in a window of %0d cycles", delivered, load_end - load_start));
    end
    if (max_latency > 8) begin
      fail($sformatf("lookup latency %0d cycles", max_latency));
    end
  endtask

  // random traffic on every port
  task automatic test_random();
    logic [47:0] pool[$];
    logic [127:0] records;
    logic [7:0] lanes;
    int record_set;
    int record_way;
    int reset_at;
    int stall_left;
    int choice;
    int set;
    int way;
    int slot;
    int predictor;

    // eight sets, two in each bank, five lines each
    for (int group = 0; group < 8; group++) begin
      set = random_below(64) * 4 + group % 4;
      for (int tag = 0; tag < 4; tag++) begin
        pool.push_back(line_addr(set, 40 * group + tag));
      end
      pool.push_back(pool[pool.size() - 1] ^ 48'h1);
    end

    ops_ready_percent = 75;
    lookup_gap_percent = 30;
    fill_gap_percent = 30;
    reset_at = 2000 + random_below(4000);
    stall_left = 0;
    record_set = 0;
    record_way = 0;
    for (int cycle = 0; cycle < 8000; cycle++) begin
      if (cycle == reset_at) begin
        rst_n = 1'b0;
        run(1 + random_below(3));
        rst_n = 1'b1;
      end
      if (cycle % 500 == 250) begin
        stall_left = 20 + random_below(20);
      end
      ops_ready_hold_low = stall_left > 0;
      if (stall_left > 0) begin
        stall_left--;
      end

      // lookups, hits and misses
      if (lookup_queue.size() < 2 && chance(70)) begin
        if (chance(85)) begin
          lookup(pool[random_below(pool.size())]);
        end
        else begin
          lookup(line_addr(random_below(256), 1000 + random_below(1000)));
        end
      end

      // fills and configuration writes
      if (fill_queue.size() == 0 && chance(25)) begin
        choice = random_below(200);
        if (choice < 176) begin
          fill_line(pool[random_below(pool.size())], chance(90) ? 1 + random_below(6) : (chance(50) ? 0 : 7), random_ops());
        end
        else if (choice < 186) begin
          write_register(0, {27'd0, 3'(random_below(8)), chance(85), chance(90)});
        end
        else if (choice < 188) begin
          write_register(1, random_word());
        end
        else if (choice < 195) begin
          write_register(2 + random_below(14), random_word());
        end
        else begin
          fill_raw(2 + random_below(2), pool[random_below(pool.size())], random_below(8), random_ops());
        end
      end

      // records, in runs that name one line
      if (chance(50)) begin
        for (int lane = 0; lane < 8; lane++) begin
          if (chance(25)) begin
            if (chance(80) && where(pool[random_below(pool.size())], set, way)) begin
              record_set = set;
              record_way = way;
            end
            else begin
              record_set = random_below(256);
              record_way = random_below(4);
            end
          end
          slot = chance(50) ? random_below(2) : (chance(80) ? random_below(6) : 6 + random_below(2));
          predictor = chance(50) ? 0 : (chance(80) ? random_below(3) : 3);
          records[16*lane +: 16] = record_bits(record_set, record_way, slot, predictor, chance(88));
          lanes[lane] = chance(60);
        end
        retire(lanes, records, 8'hff);
      end
      tick();
    end

    // every pool line once more, with hints where the model knows them
    ops_ready_hold_low = 0;
    wait_quiet(80);
    write_register(0, 32'h1f);
    wait_quiet(80);
    foreach (pool[line]) begin
      lookup(pool[line]);
    end
    wait_quiet(4);
  endtask

  // fills, replacement and configuration
  task automatic test_fill_config();
    logic [47:0] lines[16];
    logic [47:0] other;
    logic [383:0] pattern;
    for (int line = 0; line < 16; line++) begin
      lines[line] = line_addr(37, 200 + line);
    end
    lookup_wait_limit = 3;

    // one line, its fields and near misses
    fill_line(lines[0], 6, '1);
    wait_quiet(2);
    lookup(lines[0]);
    lookup(lines[0] ^ 48'h1);
    lookup(lines[0] ^ 48'h10);
    lookup(lines[0] ^ (48'h1 << 47));
    lookup(lines[0] ^ (48'h1 << 13));
    lookup(lines[0] ^ (48'h1 << 5));
    lookup(lines[0] ^ (48'h1 << 12));
    wait_quiet(2);

    // four ways in order
    fill_line(lines[1], 1, random_ops());
    fill_line(lines[2], 2, random_ops());
    fill_line(lines[3], 3, random_ops());
    for (int line = 0; line < 4; line++) begin
      lookup(lines[line]);
    end
    wait_quiet(2);

    // replacement is a plain write of the new line over the old
    for (int slot = 0; slot < 6; slot++) begin
      pattern[64*slot +: 64] = 64'h0123_4567_89ab_cdef << slot;
    end
    fill_line(lines[4], 5, pattern);
    lookup(lines[4]);
    lookup(lines[0]);
    fill_line(lines[5], 6, ~pattern);
    lookup(lines[5]);
    lookup(lines[1]);
    wait_quiet(2);

    // a present line is rewritten in place and the pointer stays
    fill_line(lines[3], 6, random_ops());
    lookup(lines[3]);
    fill_line(lines[6], 4, random_ops());
    for (int line = 0; line < 7; line++) begin
      lookup(lines[line]);
    end
    fill_line(lines[3], 2, '1);
    lookup(lines[3]);
    wait_quiet(2);

    // every op count, ops above the count read as zeros
    for (int count = 1; count <= 6; count++) begin
      other = line_addr(100 + 9 * count, 300 + count);
      fill_line(other, count, '1);
      lookup(other);
      fill_line(other, 7 - count, random_ops());
      lookup(other);
    end
    wait_quiet(2);

    // counts 0 and 7 write nothing and leave the pointer
    fill_line(lines[7], 0, random_ops());
    fill_line(lines[5], 7, random_ops());
    fill_line(lines[8], 7, random_ops());
    lookup(lines[7]);
    lookup(lines[5]);
    lookup(lines[8]);
    fill_line(lines[9], 3, random_ops());
    for (int line = 0; line < 10; line++) begin
      lookup(lines[line]);
    end
    wait_quiet(2);

    // reserved fill types are taken with no effect
    fill_raw(2, lines[10], 3, random_ops());
    fill_raw(3, {lines[10][47:4], 4'd1}, 2, random_ops());
    fill_raw(2, {lines[10][47:4], 4'd0}, 2, '0);
    fill_raw(3, {lines[10][47:4], 4'd0}, 4, '0);
    lookup(lines[10]);
    lookup(lines[9]);
    wait_quiet(2);

    // other register numbers have no effect
    for (int number = 2; number < 16; number++) begin
      write_register(number, 32'h0);
    end
    for (int line = 0; line < 10; line++) begin
      lookup(lines[line]);
    end
    wait_quiet(2);

    // cache enable: lookups miss and fills are dropped while it is off
    write_register(0, 32'h1e);
    lookup(lines[9]);
    fill_line(lines[11], 6, random_ops());
    lookup(lines[11]);
    write_register(0, 32'hffff_ffff);
    lookup(lines[11]);
    for (int line = 0; line < 10; line++) begin
      lookup(lines[line]);
    end
    wait_quiet(2);

    // a lookup right behind a fill of its line, and one queued with it
    other = line_addr(61, 400);
    fill_line(other, 4, random_ops());
    lookup(other);
    lookup(other);
    wait_quiet(2);
    other = line_addr(62, 401);
    lookup(other);
    fill_line(other, 4, random_ops());
    lookup(other);
    wait_quiet(2);

    // flush, then the ways fill from 0 again
    write_register(1, 32'h0);
    for (int line = 0; line < 12; line++) begin
      lookup(lines[line]);
    end
    fill_line(lines[12], 6, random_ops());
    fill_line(lines[13], 6, random_ops());
    lookup(lines[12]);
    lookup(lines[13]);
    lookup(line_addr(61, 400));
    wait_quiet(2);

    // a fifth line after four fills takes the pointer's way
    fill_line(lines[14], 1, random_ops());
    fill_line(lines[15], 2, random_ops());
    fill_line(lines[0], 3, random_ops());
    fill_line(lines[1], 3, random_ops());
    for (int line = 0; line < 16; line++) begin
      lookup(lines[line]);
    end
    wait_quiet(2);

    // a config write with lookups in flight
    for (int line = 0; line < 16; line++) begin
      lookup(lines[line]);
      if (line == 5) begin
        write_register(0, 32'h1e);
      end
      if (line == 11) begin
        write_register(0, 32'h1f);
      end
    end
    wait_quiet(2);
  endtask

  function automatic logic [47:0] tag_addr(int set, logic [39:0] tag);
    return {tag[39:5], set[7:0], tag[4:0]};
  endfunction

  // Tags 0 to 3 are all zeros, all ones and the two alternating patterns. Tags 4 to 7 differ
  // from them in one bit, which walks over the 40 tag bits with the bank set.
  function automatic logic [39:0] set_tag(int set, int index);
    logic [39:0] tag;
    case (index % 4)
      0: tag = '0;
      1: tag = '1;
      2: tag = {10{4'h5}};
      default: tag = {10{4'ha}};
    endcase
    if (index >= 4) begin
      tag[(set / 4) % 40] = ~tag[(set / 4) % 40];
    end
    return tag;
  endfunction

  task automatic fill_sets(int index);
    for (int set = 0; set < 256; set++) begin
      fill_line(tag_addr(set, set_tag(set, index)), 1 + (set + index) % 6, random_ops());
    end
  endtask

  task automatic lookup_sets(int count);
    for (int set = 0; set < 256; set++) begin
      for (int index = 0; index < count; index++) begin
        lookup(tag_addr(set, set_tag(set, index)));
      end
    end
  endtask

  // every set of every bank past its four ways, with tags one bit apart
  task automatic test_sets();
    lookup_wait_limit = 3;

    // four ways filled, each tag write keeping the other three
    for (int index = 0; index < 4; index++) begin
      fill_sets(index);
    end
    wait_quiet(2);

    // the neighbours of ways 0 and 1 miss
    lookup_sets(6);
    wait_quiet(2);

    // they replace ways 0 and 1 in pointer order
    fill_sets(4);
    fill_sets(5);
    wait_quiet(2);
    lookup_sets(8);
    wait_quiet(2);

    // the pointer goes on through ways 2, 3 and 0
    fill_sets(6);
    fill_sets(7);
    fill_sets(0);
    wait_quiet(2);
    lookup_sets(8);
    wait_quiet(2);
  endtask

  // reset alone, in mid-traffic and at the ports' edges
  task automatic traffic(int cycles, int bank_mask, logic [47:0] lines[$]);
    int pick;
    int set;
    int way;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (lookup_queue.size() < 2) begin
        pick = random_below(lines.size());
        if (bank_mask[lines[pick][6:5]]) begin
          lookup(lines[pick]);
        end
      end
      if (fill_queue.size() == 0 && chance(15)) begin
        pick = random_below(lines.size());
        if (bank_mask[lines[pick][6:5]]) begin
          fill_line(lines[pick], 1 + random_below(6), random_ops());
        end
      end
      pick = random_below(lines.size());
      if (bank_mask[lines[pick][6:5]] && where(lines[pick], set, way)) begin
        retire(8'h03, {96'd0, record_bits(set, way, 1, 2, 1), record_bits(set, way, 0, 0, 1)}, 8'hff);
      end
      tick();
    end
  endtask

  task automatic hold_reset(int cycles);
    rst_n = 1'b0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      retire(8'hff, {8{record_bits(random_below(256), random_below(4), random_below(6), random_below(3), 1)}}, 8'hff);
      tick();
    end
    rst_n = 1'b1;
  endtask

  task automatic check_first_transfer(string port, longint accepted);
    if (accepted != release_edge + 3) begin
      fail($sformatf("%s offered through reset taken at edge R+%0d, not R+3", port, accepted - release_edge));
    end
  endtask

  // a busy bank 0 holds a full buffer of updates and drops the next
  task automatic check_credits(logic [47:0] busy, string where_text);
    longint start;
    fill_line(busy, 6, random_ops());
    wait_quiet(2);
    drops_predicted = 1;
    start = perf_drop_count;
    stream = {busy};
    stream_index = 0;
    stream_enable = 1;
    run(12);
    updates_to_bank(WRITE_BUFFER_DEPTH + 1, WRITE_BUFFER_DEPTH, 4, 1, 5, 2);
    run(2 * WRITE_BUFFER_DEPTH + 60);
    expect_drops(start + 1, where_text);
    stream_enable = 0;
    wait_quiet(DRAIN_CYCLES);
    drops_predicted = 0;
  endtask

  // A single reset edge at the transfer of a fill or lookup of addr, or delay edges after it.
  task automatic reset_behind(bit is_fill, logic [47:0] addr, int delay);
    if (is_fill) begin
      fill_line(addr, 6, random_ops());
    end
    else begin
      lookup(addr);
    end
    if (delay == 0) begin
      reset_on_fill = is_fill;
      reset_on_lookup = !is_fill;
      while (rst_n) begin
        tick();
      end
    end
    else begin
      while (fill_valid || fill_queue.size() > 0 || lookup_valid || lookup_queue.size() > 0) begin
        tick();
      end
      run(delay - 1);
      rst_n = 1'b0;
      tick();
    end
    rst_n = 1'b1;
  endtask

  task automatic test_reset();
    logic [47:0] lines[$];
    logic [47:0] busy;
    logic [47:0] target;
    logic [127:0] records;
    int set;
    int way;
    for (int line = 0; line < 32; line++) begin
      lines.push_back(line_addr(8 * line + line % 4, 600 + line));
      fill_line(lines[line], 1 + line % 6, random_ops());
    end
    wait_quiet(4);

    // one edge of reset in mid-traffic, both ports kept valid through it
    traffic(60, 4'b1111, lines);
    for (int line = 0; line < 3; line++) begin
      lookup(lines[line]);
      fill_line(lines[line + 3], 6, random_ops());
    end
    hold_reset(1);
    run(4);
    if (first_transfer_after_reset != release_edge + 3) begin
      fail($sformatf("first transfer after reset at edge R+%0d, not R+3", first_transfer_after_reset - release_edge));
    end
    traffic(40, 4'b1111, lines);
    wait_quiet(4);
    check_credits(lines[0], "credits after a reset in mid-traffic");

    // a lookup taken at the first reset edge gets no response
    foreach (lines[line]) begin
      fill_line(lines[line], 6, random_ops());
    end
    wait_quiet(2);
    for (int line = 0; line < 8; line++) begin
      lookup(lines[line]);
    end
    run(3);
    reset_on_lookup = 1;
    run(3);
    if (reset_on_lookup || rst_n) begin
      fail("bench: reset at a lookup transfer not reached");
    end
    hold_reset(2);
    run(4);
    check_first_transfer("lookup", first_lookup_after_reset);
    wait_quiet(2);
    check_credits(lines[0], "credits after a reset at a lookup transfer");

    // a configuration write taken at the first reset edge is discarded
    write_register(0, 32'h0);
    reset_on_fill = 1;
    run(8);
    if (reset_on_fill || rst_n) begin
      fail("bench: reset at a fill transfer not reached");
    end
    fill_line(lines[2], 3, random_ops());
    hold_reset(4);
    run(4);
    check_first_transfer("fill", first_fill_after_reset);
    lookup(lines[2]);
    lookup(lines[3]);
    wait_quiet(2);

    // bank 0 buffer full with drops counted, then bank 3 and training idle
    foreach (lines[line]) begin
      fill_line(lines[line], 6, random_ops());
    end
    wait_quiet(2);
    busy = lines[0];
    drops_predicted = 1;
    stream = {busy};
    stream_index = 0;
    stream_enable = 1;
    run(12);
    updates_to_bank(WRITE_BUFFER_DEPTH + 4, WRITE_BUFFER_DEPTH, 4, 3, 0, 0);
    run(2 * WRITE_BUFFER_DEPTH + 60);
    expect_drops(4, "four updates beyond a held full buffer");
    stream_enable = 0;
    wait_quiet(0);
    traffic(60, 4'b0111, lines);
    wait_quiet(0);
    run(50);

    // reset, then a lookup of an idle bank's line in the first cycle allowed
    rst_n = 1'b0;
    tick();
    lookup(lines[3]);
    lookup(lines[0]);
    hold_reset(2);
    run(4);
    check_first_transfer("lookup", first_lookup_after_reset);
    lookup(lines[7]);
    lookup(lines[4]);
    wait_quiet(2);

    // credits restored: a full buffer held in bank 0, the next update dropped
    expect_drops(0, "after reset");
    foreach (lines[line]) begin
      fill_line(lines[line], 6, random_ops());
    end
    wait_quiet(2);
    stream = {busy};
    stream_index = 0;
    stream_enable = 1;
    run(12);
    updates_to_bank(WRITE_BUFFER_DEPTH + 1, WRITE_BUFFER_DEPTH, 132, 2, 1, 1);
    run(2 * WRITE_BUFFER_DEPTH + 60);
    expect_drops(1, "one update beyond a held full buffer after reset");
    stream_enable = 0;
    wait_quiet(DRAIN_CYCLES);
    drops_predicted = 0;
    foreach (lines[line]) begin
      lookup(lines[line]);
    end
    wait_quiet(2);

    // records at the two edges after reset are ignored, so sixteen later ones fit the line table
    rst_n = 1'b0;
    tick();
    hold_reset(1);
    drops_predicted = 1;
    for (int edge_number = 0; edge_number < 4; edge_number++) begin
      for (int lane = 0; lane < 8; lane++) begin
        records[16*lane +: 16] = record_bits(4 * (8 * edge_number + lane + 1) + lane % 4, 2, 0, 0, 1);
      end
      retire(8'hff, records, 8'hff);
    end
    run(100);
    expect_drops(0, "records at the two edges after reset");
    drops_predicted = 0;

    // reset held long with only a lookup offered
    traffic(30, 4'b1111, lines);
    wait_quiet(0);
    rst_n = 1'b0;
    tick();
    lookup(lines[5]);
    hold_reset(5);
    run(4);
    check_first_transfer("lookup", first_lookup_after_reset);
    wait_quiet(2);

    // and with only a fill offered
    rst_n = 1'b0;
    tick();
    fill_line(lines[5], 2, random_ops());
    hold_reset(3);
    run(4);
    check_first_transfer("fill", first_fill_after_reset);
    lookup(lines[5]);
    wait_quiet(2);

    // one reset edge at each edge of a fill's and a lookup's way through the bank, in every bank
    for (int delay = 0; delay < 7; delay++) begin
      for (int bank = 0; bank < 4; bank++) begin
        target = line_addr(4 * (40 + delay) + bank, 1600 + 4 * delay + bank);
        reset_behind(1, target, delay);
        run(4);
        lookup(target);
        fill_line(target, 3, random_ops());
        wait_quiet(2);
        reset_behind(0, target, delay);
        run(4);
        lookup(target);
        wait_quiet(2);
      end
    end
  endtask

  // all entries but one, with counts of 4 to 7, held under a lookup stream of their bank
  task automatic held_entries(int bank, ref logic [47:0] held[$]);
    logic [47:0] busy;
    logic [15:0] pending_records[$];
    logic [7:0] valid_lanes;
    logic [127:0] records;
    longint drops_start;
    int set;
    int way;
    write_register(1, 32'h0);
    held.delete();
    busy = line_addr(bank, 900 + bank);
    for (int line = 0; line < WRITE_BUFFER_DEPTH - 1; line++) begin
      held.push_back(line_addr(4 * (line + 1) + bank, 1500 + line));
      fill_line(held[line], 6, random_ops());
    end
    fill_line(busy, 6, random_ops());
    wait_quiet(4);
    drops_start = perf_drop_count;
    drops_predicted = 1;
    stream = {busy};
    foreach (held[line]) begin
      stream.push_back(held[line]);
    end
    stream_index = 0;
    stream_enable = 1;
    run(12);
    foreach (held[line]) begin
      void'(where(held[line], set, way));
      for (int field = 0; field < 18; field++) begin
        for (int count = 0; count < 4 + (field + line + bank) % 4; count++) begin
          pending_records.push_back(record_bits(set, way, field / 3, field % 3, 1));
        end
      end
      while (pending_records.size() > 0) begin
        for (int lane = 0; lane < 8; lane++) begin
          records[16*lane +: 16] = pending_records.size() > 0 ? pending_records.pop_front() : 16'd0;
          valid_lanes[lane] = records[16*lane +: 16] != 16'd0;
        end
        retire(valid_lanes, records, 8'hff);
      end
    end
    while (retire_queue.size() > 0) begin
      tick();
    end
    run(60);
    for (int line = (bank + 2) % 3; line < WRITE_BUFFER_DEPTH - 1; line += 3) begin
      fill_line(held[line], 6, random_ops());
    end
    run(100);
    stream_enable = 0;
    wait_quiet(DRAIN_CYCLES);
    expect_drops(drops_start, "held entries, one short of a full buffer");
    foreach (held[line]) begin
      lookup(held[line]);
    end
    lookup(busy);
    wait_quiet(4);

    // cancelled entries gave their credits back, no more and no fewer
    stream = {busy};
    stream_index = 0;
    stream_enable = 1;
    run(12);
    updates_to_bank(WRITE_BUFFER_DEPTH + 1, WRITE_BUFFER_DEPTH, 80 + bank, 3, 0, 0);
    run(2 * WRITE_BUFFER_DEPTH + 60);
    expect_drops(drops_start + 1, "one update beyond a full buffer held after cancels");
    stream_enable = 0;
    wait_quiet(DRAIN_CYCLES);
    drops_predicted = 0;
  endtask

  // write buffer and line table overflow against the drop count
  task automatic test_overflow();
    logic [47:0] bank0[$];
    logic [47:0] bank1[$];
    logic [47:0] table_lines[$];
    logic [47:0] held[$];
    logic [127:0] records;
    logic [47:0] busy;
    logic [15:0] fillers[$];
    logic [15:0] target;
    int set;
    int way;
    int untrained;
    int first_probe;
    int trial;
    longint drops_start;

    busy = line_addr(0, 900);
    for (int line = 0; line < WRITE_BUFFER_DEPTH + 4; line++) begin
      bank0.push_back(line_addr(4 * (line + 1), 100 + line));
      bank1.push_back(line_addr(4 * line + 1, 150 + line));
    end
    fill_line(busy, 6, random_ops());
    foreach (bank0[line]) begin
      fill_line(bank0[line], 6, random_ops());
      fill_line(bank1[line], 6, random_ops());
    end
    wait_quiet(4);
    drops_predicted = 1;

    // bank 0 looked up every cycle, so its buffer never drains
    stream = {busy, bank0[0], bank0[1], bank0[9]};
    stream_index = 0;
    stream_enable = 1;
    run(12);

    // half the entries, then merges into one of them return their credits
    for (int line = 0; line < WRITE_BUFFER_DEPTH / 2; line++) begin
      retire_one(record_for(bank0[line], 0, 0, 1));
      retire_idle(1);
    end
    for (int repeat_count = 0; repeat_count < 12; repeat_count++) begin
      retire_one(record_for(bank0[0], 1, repeat_count % 3, repeat_count != 5));
      retire_idle(6);
    end
    run(160);
    expect_drops(0, "half the entries and twelve merges");

    // the other half fills the buffer, then every update is dropped
    for (int line = WRITE_BUFFER_DEPTH / 2; line < WRITE_BUFFER_DEPTH; line++) begin
      retire_one(record_for(bank0[line], 0, 1, 1));
      retire_idle(1);
    end
    run(80);
    expect_drops(0, "a full buffer");
    for (int line = WRITE_BUFFER_DEPTH; line < WRITE_BUFFER_DEPTH + 4; line++) begin
      retire(8'h01, {112'd0, record_for(bank0[line], 0, 0, 1)}, 8'h00);
      retire_idle(6);
    end
    retire(8'h01, {112'd0, record_for(bank0[0], 2, 2, 1)}, 8'h00);
    run(80);
    expect_drops(4 + 1, "updates with no credit");

    // a flush cancels the full buffer while the lookups go on
    write_register(1, 32'h0);
    run(40);
    stream_enable = 0;
    wait_quiet(DRAIN_CYCLES);

    // updates to a free bank are all taken
    fill_line(busy, 6, random_ops());
    foreach (bank0[line]) begin
      fill_line(bank0[line], 6, random_ops());
      fill_line(bank1[line], 6, random_ops());
    end
    wait_quiet(4);
    for (int line = 0; line < WRITE_BUFFER_DEPTH; line++) begin
      retire_one(record_for(bank1[line], 3, 0, 1));
      retire_idle(1);
    end
    run(80);
    expect_drops(5, "a buffer's worth of updates to a free bank after the flush");
    foreach (bank1[line]) begin
      lookup(bank1[line]);
    end
    wait_quiet(4);

    // and bank 0 has every credit back
    stream = {busy};
    stream_index = 0;
    stream_enable = 1;
    run(12);
    for (int line = 0; line < WRITE_BUFFER_DEPTH; line++) begin
      retire_one(record_for(bank0[line], 4, 2, 1));
      retire_idle(1);
    end
    run(80);
    expect_drops(5, "a full buffer held after the flush");
    retire(8'h01, {112'd0, record_for(bank0[WRITE_BUFFER_DEPTH], 4, 2, 1)}, 8'h00);
    run(80);
    expect_drops(6, "one update beyond a full buffer held after the flush");
    stream_enable = 0;
    wait_quiet(DRAIN_CYCLES);
    foreach (bank0[line]) begin
      lookup(bank0[line]);
    end
    wait_quiet(4);
    drops_predicted = 0;

    // all entries but one held in each bank, read through, some cancelled by rewrites
    for (int bank = 0; bank < 4; bank++) begin
      held_entries(bank, held);
    end
    busy = line_addr(0, 900);
    fill_line(busy, 6, random_ops());
    wait_quiet(2);

    // records two cycles apart stay one update, twelve apart make two, seen with one credit left
    drops_predicted = 1;
    stream = {busy};
    stream_index = 0;
    stream_enable = 1;
    run(12);
    updates_to_bank(WRITE_BUFFER_DEPTH - 1, WRITE_BUFFER_DEPTH - 1, 80, 3, 0, 0);
    run(80);
    drops_start = perf_drop_count;
    for (int count = 0; count < 3; count++) begin
      retire(8'h01, {112'd0, record_bits(4 * 50, 1, count, 0, 1)}, 8'h01);
      retire_idle(2);
    end
    retire_idle(20);
    for (int count = 0; count < 2; count++) begin
      retire(8'h01, {112'd0, record_bits(4 * 51, 1, count, 1, 1)}, 8'h00);
      retire_idle(12);
    end
    run(120);
    expect_drops(drops_start + 2, "one merged update and two separate ones with one credit");

    // With no credit left, records of one line in lanes 0 to last and again up to three idle
    // cycles later are one dropped update, since the line stays open until it ages out.
    for (int gap = 0; gap < 4; gap++) begin
      for (int last = 0; last < 8; last++) begin
        drops_start = perf_drop_count;
        for (int lane = 0; lane < 8; lane++) begin
          records[16*lane +: 16] = record_bits(4 * (52 + last), gap, lane % 6, lane / 6, 1);
        end
        retire(8'hff >> (7 - last), records, 8'h00);
        retire_idle(gap);
        retire(8'h01, {112'd0, record_bits(4 * (52 + last), gap, 5, 2, 1)}, 8'h00);
        run(40);
        expect_drops(drops_start + 1, $sformatf("records in lanes 0 to %0d and %0d cycles later, no credit", last, gap + 1));
      end
    end

    // The same with the line in every table entry and its second record in every lane, one or
    // two cycles behind, so that the entry is pending or placed. Each line is one dropped update.
    // The line alternates between two keys, so that the key that the trial before left in the
    // entry never matches.
    trial = 0;
    for (int entry = 0; entry < 16; entry++) begin
      for (int lane = 0; lane < 8; lane++) begin
        for (int gap = 0; gap < 2; gap++) begin
          drops_start = perf_drop_count;
          fillers.delete();
          for (int index = 0; index < entry; index++) begin
            fillers.push_back(record_bits(4 * (index + 1), 2, index % 6, index % 3, 1));
          end
          target = record_bits(4 * (20 + trial % 2), 3, lane % 6, gap, 1);
          retire_at_entry(entry, fillers, target, 8'h00);
          retire_idle(gap);
          retire_in_lane(lane, target, 8'h00);
          run(2 * entry + 30);
          expect_drops(drops_start + entry + 1,
                       $sformatf("line in entry %0d, again in lane %0d after %0d cycles, no credit", entry, lane, gap));
          trial++;
        end
      end
    end
    stream_enable = 0;
    wait_quiet(70);
    drops_predicted = 0;

    // line table overflow: eight new lines a cycle, each named once
    write_register(1, 32'h0);
    for (int line = 0; line < 128; line++) begin
      table_lines.push_back(line_addr(line, 3000 + line));
      fill_line(table_lines[line], 1, random_ops());
    end
    wait_quiet(70);
    drops_start = perf_drop_count;
    drops_predicted = 1;
    for (int cycle = 0; cycle < 16; cycle++) begin
      for (int lane = 0; lane < 8; lane++) begin
        records[16*lane +: 16] = record_for(table_lines[8 * cycle + lane], 0, lane % 3, 1);
      end
      retire(8'hff, records, 8'h00);
    end
    run(100);
    first_probe = probe_count;
    foreach (table_lines[line]) begin
      void'(probe(table_lines[line]));
    end
    wait_quiet(4);
    untrained = 0;
    for (int line = 0; line < 128; line++) begin
      case (probe_confidence(first_probe + line, 0, line % 8 % 3))
        0: untrained++;
        1: begin
          void'(where(table_lines[line], set, way));
          model.set_confidence(set[7:0], way[1:0], 0, line % 8 % 3, 3'd1);
        end
        default: fail($sformatf("line %0d confidence %0d after one record", line, probe_confidence(first_probe + line, 0, line % 8 % 3)));
      endcase
    end
    $display("line table overflow: %0d of 128 records dropped, drop count rose by %0d", untrained, perf_drop_count - drops_start);
    if (perf_drop_count - drops_start != untrained) begin
      fail($sformatf("drop count rose by %0d, but %0d records were lost", perf_drop_count - drops_start, untrained));
    end
    if (untrained == 0) begin
      fail("no record dropped at eight new lines a cycle");
    end
    drops_predicted = 0;
  endtask

  // hazards where requests meet
  task automatic test_hazards();
    logic [47:0] lines[$];
    logic [47:0] busy;
    logic [47:0] target;
    logic [47:0] hot;
    logic [127:0] records;
    longint lookups_start;
    longint fills_start;
    int set;
    int way;

    // back-to-back fills to one set under a full lookup stream
    lookup_wait_limit = 3;
    for (int line = 0; line < 8; line++) begin
      lines.push_back(line_addr(40, 500 + line));
    end
    for (int line = 0; line < 4; line++) begin
      fill_line(lines[line], 6, random_ops());
    end
    wait_quiet(2);
    stream = {lines[0], lines[1], lines[2], lines[3], lines[4], lines[5], lines[6], lines[7], line_addr(44, 520)};
    stream_index = 0;
    stream_enable = 1;
    run(10);
    for (int count = 0; count < 12; count++) begin
      fill_line(lines[(count + 4) % 8], 1 + count % 6, random_ops());
    end
    run(60);
    stream_enable = 0;
    wait_quiet(2);

    // both ports held valid: fill, bubble, lookup
    lookups_start = lookups_taken;
    fills_start = fills_taken;
    for (int cycle = 0; cycle < 300; cycle++) begin
      if (lookup_queue.size() < 2) begin
        lookup(line_addr(random_below(16) * 16 + random_below(4), 700 + random_below(3)));
      end
      if (fill_queue.size() < 2) begin
        fill_line(line_addr(random_below(16) * 16 + random_below(4), 700 + random_below(3)), 1 + random_below(6), random_ops());
      end
      tick();
    end
    if (lookups_taken - lookups_start < 99 || fills_taken - fills_start < 99 || fills_taken - fills_start > 101) begin
      fail($sformatf("both ports held for 300 cycles: %0d lookups and %0d fills, not one in three each",
                     lookups_taken - lookups_start, fills_taken - fills_start));
    end
    lookup_queue.delete();
    fill_queue.delete();
    wait_quiet(2);

    // flush or replacement under a held buffered write, the new line's hints checked
    busy = line_addr(84, 800);
    for (int phase = 0; phase < 24; phase++) begin
      target = line_addr(80, 810 + phase);
      write_register(1, 32'h0);
      fill_line(target, 6, random_ops());
      if (phase % 2 == 1) begin
        fill_line(line_addr(80, 851), 6, random_ops());
        fill_line(line_addr(80, 852), 6, random_ops());
        fill_line(line_addr(80, 853), 6, random_ops());
      end
      fill_line(busy, 6, random_ops());
      wait_quiet(4);
      void'(where(target, set, way));
      for (int lane = 0; lane < 8; lane++) begin
        records[16*lane +: 16] = record_bits(set, way, lane % 6, lane % 3, 1);
      end
      retire(8'hff, records, 8'hff);
      for (int cycle = 0; cycle < 80; cycle++) begin
        if (cycle != phase / 2 + 2) begin
          lookup(busy);
        end
        tick();
      end
      if (phase % 2 == 0) begin
        write_register(1, 32'h0);
      end
      fill_line(line_addr(80, 860 + phase), 6, random_ops());
      for (int cycle = 0; cycle < 30; cycle++) begin
        lookup(busy);
        tick();
      end
      wait_quiet(70);
      lookup(line_addr(80, 860 + phase));
      lookup(target);
      wait_quiet(2);
    end

    // a record for a replaced line trains the line now in its way
    for (int line = 0; line < 4; line++) begin
      fill_line(line_addr(120, 900 + line), 6, random_ops());
    end
    wait_quiet(2);
    void'(where(line_addr(120, 900), set, way));
    fill_line(line_addr(120, 904), 6, random_ops());
    wait_quiet(70);
    retire_one(record_bits(set, way, 5, 1, 1));
    wait_quiet(70);
    lookup(line_addr(120, 900));
    lookup(line_addr(120, 904));
    wait_quiet(2);

    // a hot line looked up every cycle reaches 7 from seven correct records
    hot = line_addr(130, 950);
    fill_line(hot, 6, random_ops());
    wait_quiet(2);
    stream = {hot};
    stream_index = 0;
    stream_enable = 1;
    run(10);
    void'(where(hot, set, way));
    retire(8'h7f, {16'd0, {7{record_bits(set, way, 2, 1, 1)}}}, 8'hff);
    run(80);
    retire_one(record_bits(set, way, 2, 1, 0));
    for (int count = 0; count < 7; count++) begin
      retire_one(record_bits(set, way, 2, 1, 1));
    end
    run(80);
    retire_one(record_bits(set, way, 2, 1, 0));
    for (int count = 0; count < 7; count++) begin
      retire_idle(6);
      retire_one(record_bits(set, way, 2, 1, 1));
    end
    run(80);
    for (int count = 0; count < 7; count++) begin
      retire_idle(6);
      retire_one(record_bits(set, way, 4, 0, count != 3));
    end
    run(80);
    retire(8'hff, {8{record_bits(set, way, 0, 2, 1)}}, 8'hff);
    retire(8'h03, {96'd0, {2{record_bits(set, way, 0, 2, 1)}}}, 8'hff);
    run(80);
    stream_enable = 0;
    wait_quiet(2);

    // the ops queue holds nine responses
    lookup_wait_limit = 0;
    ops_ready_hold_low = 1;
    lookups_start = lookups_taken;
    for (int count = 0; count < 20; count++) begin
      lookup(lines[count % 8]);
    end
    run(40);
    if (lookups_taken - lookups_start != 9) begin
      fail($sformatf("%0d lookups taken with ops_ready low, not 9", lookups_taken - lookups_start));
    end
    ops_ready_hold_low = 0;
    wait_quiet(2);
  endtask

  // many short lines
  task automatic test_short_lines();
    logic [47:0] lines[$];
    logic [47:0] filler_lines[$];
    logic [127:0] records;
    logic [15:0] fillers[$];
    logic [15:0] target;
    int set;
    int way;
    int line;
    int field;
    int untrained;
    int first_probe;
    longint drops_start;

    // Four lines of two ops a cycle, one in each bank, in bursts of three cycles, must drop nothing,
    // because twelve lines fit the sixteen table entries and three updates fit each bank's credits.
    for (int index = 0; index < 128; index++) begin
      lines.push_back(line_addr(index, 4000 + index));
      fill_line(lines[index], 2, random_ops());
    end
    wait_quiet(4);
    drops_predicted = 1;
    line = 0;
    for (int burst = 0; burst < 16; burst++) begin
      for (int cycle = 0; cycle < 3; cycle++) begin
        for (int pair = 0; pair < 4; pair++) begin
          void'(where(lines[line % 128], set, way));
          records[32*pair +: 16] = record_bits(set, way, 0, random_below(3), chance(85));
          records[32*pair+16 +: 16] = record_bits(set, way, 1, random_below(3), chance(85));
          line++;
        end
        retire(8'hff, records, 8'hff);
      end
      retire_idle(30);
    end
    wait_quiet(70);
    expect_drops(0, "short lines at four a cycle");
    foreach (lines[index]) begin
      lookup(lines[index]);
    end
    wait_quiet(4);
    drops_predicted = 0;

    // lines of one op, eight new lines a cycle
    write_register(1, 32'h0);
    lines.delete();
    for (int index = 0; index < 512; index++) begin
      lines.push_back(line_addr(index % 256, 5000 + index));
      fill_line(lines[index], 1, random_ops());
    end
    wait_quiet(70);
    drops_start = perf_drop_count;
    drops_predicted = 1;
    for (int cycle = 0; cycle < 64; cycle++) begin
      for (int lane = 0; lane < 8; lane++) begin
        records[16*lane +: 16] = record_for(lines[8 * cycle + lane], 0, 1, 1);
      end
      retire(8'hff, records, 8'h00);
    end
    run(140);
    first_probe = probe_count;
    foreach (lines[index]) begin
      void'(probe(lines[index]));
    end
    wait_quiet(4);
    untrained = 0;
    for (int index = 0; index < 512; index++) begin
      case (probe_confidence(first_probe + index, 0, 1))
        0: untrained++;
        1: begin
          void'(where(lines[index], set, way));
          model.set_confidence(set[7:0], way[1:0], 0, 1, 3'd1);
        end
        default: fail($sformatf("line %0d confidence %0d after one record", index, probe_confidence(first_probe + index, 0, 1)));
      endcase
    end
    $display("short lines: %0d of 512 records dropped, drop count rose by %0d", untrained, perf_drop_count - drops_start);
    if (perf_drop_count - drops_start != untrained) begin
      fail($sformatf("drop count rose by %0d, but %0d records were lost", perf_drop_count - drops_start, untrained));
    end
    drops_predicted = 0;

    // A line of bank 0 in every table entry, behind new lines of the other banks, and a second
    // record of it in every lane after 0 to 7 idle cycles. The second record meets the entry
    // pending, open, closed by age, leaving and gone, and each record must train the line once.
    // Entry n trains field n of 64 lines, so no confidence saturates.
    write_register(1, 32'h0);
    lines.delete();
    for (int index = 0; index < 64; index++) begin
      lines.push_back(line_addr(4 * index, 6000 + index));
      fill_line(lines[index], 6, random_ops());
    end
    for (int index = 0; index < 15; index++) begin
      filler_lines.push_back(line_addr(4 * index + 1 + index % 3, 6100 + index));
      fill_line(filler_lines[index], 6, random_ops());
    end
    wait_quiet(4);
    drops_start = perf_drop_count;
    drops_predicted = 1;
    for (int entry = 0; entry < 16; entry++) begin
      for (int lane = 0; lane < 8; lane++) begin
        for (int gap = 0; gap < 8; gap++) begin
          fillers.delete();
          for (int index = 0; index < entry; index++) begin
            field = (index + lane + gap) % 18;
            fillers.push_back(record_for(filler_lines[index], field / 3, field % 3, 1));
          end
          target = record_for(lines[8 * gap + lane], entry / 3, entry % 3, 1);
          retire_at_entry(entry, fillers, target, 8'hff);
          retire_idle(gap);
          retire_in_lane(lane, target, 8'hff);
          retire_idle(12);
        end
      end
      retire_drain();
    end
    wait_quiet(70);
    lookup_exact(lines, "second record in every lane");
    lookup_exact(filler_lines, "lines ahead in the table");
    wait_quiet(4);
    expect_drops(drops_start, "second record in every lane");
    drops_predicted = 0;
  endtask

  // one cycle of records for addr with mixed outcomes over random fields
  task automatic mixed_records(logic [47:0] addr);
    logic [127:0] records;
    int set;
    int way;
    void'(where(addr, set, way));
    for (int lane = 0; lane < 8; lane++) begin
      records[16*lane +: 16] = record_bits(set, way, random_below(6), random_below(3), chance(65));
    end
    retire(8'(1 + random_below(255)), records, 8'hff);
  endtask

  task automatic lookup_exact(logic [47:0] lines[$], string what);
    foreach (lines[line]) begin
      expect_exact(lines[line], what);
      lookup(lines[line]);
    end
  endtask

  // Updates merge into every entry of a buffer held by a lookup stream of its bank. The first 24
  // updates take entries 0 to 23 and every credit. Refills of the lines in entries 0 to 3 cancel
  // them, and their four credits carry three merges into each of entries 4 to 23. After a drain,
  // entries 0 to 3 take four lines that merge with the credits left. Every line is looked up
  // through its held entry and again from the hint memories.
  task automatic held_merges(int bank);
    logic [47:0] held[$];
    logic [47:0] fresh[$];
    logic [47:0] busy;
    longint drops_start;
    busy = line_addr(bank, 1400 + bank);
    fill_line(busy, 6, random_ops());
    for (int line = 0; line < WRITE_BUFFER_DEPTH + 4; line++) begin
      if (line < WRITE_BUFFER_DEPTH) begin
        held.push_back(line_addr(4 * (line + 1) + bank, 1404 + 4 * line + bank));
        fill_line(held[line], 6, random_ops());
      end
      else begin
        fresh.push_back(line_addr(4 * (line + 1) + bank, 1404 + 4 * line + bank));
        fill_line(fresh[line - WRITE_BUFFER_DEPTH], 6, random_ops());
      end
    end
    wait_quiet(20);
    drops_start = perf_drop_count;
    stream = {busy};
    stream_index = 0;
    stream_enable = 1;
    run(12);

    // every entry taken
    foreach (held[line]) begin
      mixed_records(held[line]);
      retire_idle(1);
    end
    retire_drain();
    run(80);
    for (int line = 0; line < 4; line++) begin
      fill_line(held[line], 6, random_ops());
    end
    run(20);

    // three merges into each of entries 4 to 23, paced by the four credits
    for (int round = 0; round < 3; round++) begin
      for (int line = 4; line < WRITE_BUFFER_DEPTH; line++) begin
        mixed_records(held[line]);
        retire_idle(3);
      end
    end
    retire_drain();
    run(100);
    lookup_exact(held, "held line read through its entry");
    run(20);
    stream_enable = 0;
    wait_quiet(70);
    lookup_exact(held, "held line after the drain");
    wait_quiet(2);

    // entries 0 to 3, each merged three times
    stream_enable = 1;
    run(12);
    for (int round = 0; round < 4; round++) begin
      foreach (fresh[line]) begin
        mixed_records(fresh[line]);
        retire_idle(1);
      end
    end
    retire_drain();
    run(100);
    lookup_exact(fresh, "fresh line read through its entry");
    run(20);
    stream_enable = 0;
    wait_quiet(70);
    lookup_exact(fresh, "fresh line after the drain");
    wait_quiet(2);
    expect_drops(drops_start, "updates merged in a held buffer");
  endtask

  // the confidence rule, masking and training enable

  // Training within the update bound while records keep coming. Record n of a line trains slot
  // n % 6 and predictor (n / 6) % 3 with a correct outcome, so that no confidence reaches 7 and
  // the sum of the line's 18 confidences counts the records applied to it. A lookup accepted at
  // edge L must count every record whose entry closed at L - UPDATE_SEEN_CYCLES or earlier, and
  // no record sampled after L.
  typedef struct {
    logic [47:0] addr;
    int          set;
    int          way;
    int          records;
    longint      close_edge[$];
    longint      record_edge[$];
    int          probes[$];
  } hot_line_t;

  function automatic logic [15:0] hot_record(ref hot_line_t line);
    int number;
    number = line.records;
    line.records++;
    return record_bits(line.set, line.way, number % 6, (number / 6) % 3, 1);
  endfunction

  function automatic int applied_records(int id);
    int sum;
    sum = 0;
    for (int slot = 0; slot < 6; slot++) begin
      for (int predictor = 0; predictor < 3; predictor++) begin
        sum += probe_confidence(id, slot, predictor);
      end
    end
    return sum;
  endfunction

  task automatic check_hot_line(ref hot_line_t line, input string what, inout longint worst);
    int applied;
    int due;
    int sampled;
    longint at;
    foreach (line.probes[index]) begin
      int id;
      id = line.probes[index];
      if (!probe_done[id]) begin
        fail($sformatf("%s: lookup %0d of %h was not answered", what, index, line.addr));
        continue;
      end
      if (probe_result[id].hit !== 1'b1) begin
        fail($sformatf("%s: lookup of %h missed", what, line.addr));
        continue;
      end
      at = probe_edge[id];
      applied = applied_records(id);
      due = 0;
      sampled = 0;
      foreach (line.close_edge[n]) begin
        if (line.close_edge[n] + UPDATE_SEEN_CYCLES <= at) begin
          due++;
        end
        if (line.record_edge[n] <= at) begin
          sampled++;
        end
      end
      if (applied < line.records && at - line.close_edge[applied] + 1 > worst) begin
        worst = at - line.close_edge[applied] + 1;
      end
      if (applied < due || applied > sampled) begin
        fail($sformatf("%s: lookup of %h at edge %0d counts %0d records, expected %0d to %0d",
                       what, line.addr, at, applied, due, sampled));
      end
    end
  endtask

  task automatic hot_line_fill(ref hot_line_t line, input int set, input int tag);
    line.addr = line_addr(set, tag);
    line.records = 0;
    line.close_edge.delete();
    line.record_edge.delete();
    line.probes.delete();
    fill_line(line.addr, 6, random_ops());
  endtask

  // Two lines of different banks, one record a cycle in turn: each record's entry closes at the
  // next edge, when the other line is named. Then one line with a record every fifth cycle, whose
  // entry closes by age each time. Both lines are looked up every third cycle throughout. The
  // last cases retire two lines in one cycle, in program order by lane.
  task automatic test_hot_lines();
    hot_line_t first;
    hot_line_t second;
    longint start;
    longint worst;
    int set;
    int way;
    logic [127:0] records;
    logic [7:0] lanes;

    worst = 0;
    hot_line_fill(first, 4 * random_below(64) + 3, 2000 + random_below(1000));
    hot_line_fill(second, 4 * random_below(64), 3000 + random_below(1000));
    wait_quiet(2);
    void'(where(first.addr, first.set, first.way));
    void'(where(second.addr, second.set, second.way));

    // the records go out one an edge, each at the edge after its push
    start = edge_index + 1;
    for (int cycle = 0; cycle < 200 + UPDATE_SEEN_CYCLES + 8; cycle++) begin
      if (cycle < 200) begin
        if (cycle % 2 == 0) begin
          retire_one(hot_record(first));
          first.record_edge.push_back(edge_index + 1);
          first.close_edge.push_back(edge_index + 2);
        end
        else begin
          retire_one(hot_record(second));
          second.record_edge.push_back(edge_index + 1);
          // the last record's entry closes by age
          second.close_edge.push_back(edge_index + (cycle == 199 ? 1 + LINE_AGE : 2));
        end
      end
      if (cycle % 3 == 0) begin
        if (cycle % 6 == 0) begin
          first.probes.push_back(probe(first.addr));
        end
        else begin
          second.probes.push_back(probe(second.addr));
        end
      end
      tick();
    end
    wait_quiet(2);
    check_hot_line(first, "two lines in turn", worst);
    check_hot_line(second, "two lines in turn", worst);

    // one line, a record every fifth cycle
    hot_line_fill(first, 4 * random_below(64) + 1, 4000 + random_below(1000));
    wait_quiet(2);
    void'(where(first.addr, first.set, first.way));
    for (int cycle = 0; cycle < 200 + UPDATE_SEEN_CYCLES + 8; cycle++) begin
      if (cycle < 200 && cycle % 5 == 0) begin
        retire_one(hot_record(first));
        first.record_edge.push_back(edge_index + 1);
        first.close_edge.push_back(edge_index + 1 + LINE_AGE);
      end
      if (cycle % 3 == 0) begin
        first.probes.push_back(probe(first.addr));
      end
      tick();
    end
    wait_quiet(2);
    check_hot_line(first, "one line every fifth cycle", worst);
    $display("FIGURE hot_line_loops_seen_cycles %0d", worst);
    worst = 0;

    // One record at a time, at either parity of the lanes' edges (an odd spacing), looked up at
    // every edge: the time from close to lookup with no other entry waiting.
    hot_line_fill(first, 4 * random_below(64) + 1, 6000 + random_below(1000));
    wait_quiet(2);
    void'(where(first.addr, first.set, first.way));
    for (int cycle = 0; cycle < 4 * LONE_SPACING; cycle++) begin
      if (cycle % LONE_SPACING == 0) begin
        retire_one(hot_record(first));
        first.record_edge.push_back(edge_index + 1);
        first.close_edge.push_back(edge_index + 1 + LINE_AGE);
      end
      first.probes.push_back(probe(first.addr));
      tick();
    end
    wait_quiet(2);
    check_hot_line(first, "one record at a time", worst);
    $display("FIGURE hot_line_alone_seen_cycles %0d", worst);
    worst = 0;

    // The longest wait: sixteen lines of bank 2, which has sent nothing yet, take the sixteen
    // entries in record order and close within three edges, and the last of them is sent last.
    // It is looked up at every edge.
    for (int line = 0; line < 15; line++) begin
      fill_line(line_addr(4 * line + 2, 5000 + line), 6, random_ops());
    end
    hot_line_fill(first, 4 * 15 + 2, 5015);
    wait_quiet(2);
    void'(where(first.addr, first.set, first.way));
    lanes = '0;
    records = '0;
    for (int line = 0; line < 15; line++) begin
      void'(where(line_addr(4 * line + 2, 5000 + line), set, way));
      records[16*(line % 8) +: 16] = record_bits(set, way, 0, 0, 1);
      lanes[line % 8] = 1'b1;
      if (line == 7) begin
        retire(lanes, records, 8'hff);
        lanes = '0;
        records = '0;
      end
    end
    records[16*7 +: 16] = hot_record(first);
    lanes[7] = 1'b1;
    retire(lanes, records, 8'hff);
    first.record_edge.push_back(edge_index + 2);
    // a record of another line closes it at the next edge
    retire_one(hot_record(second));
    first.close_edge.push_back(edge_index + 3);
    for (int cycle = 0; cycle < UPDATE_SEEN_CYCLES + 8; cycle++) begin
      first.probes.push_back(probe(first.addr));
      tick();
    end
    wait_quiet(2);
    check_hot_line(first, "sixteen lines of one bank", worst);
    $display("FIGURE hot_line_queued_seen_cycles %0d", worst);
    worst = 0;

    // Two lines retiring in one cycle, A in lane 0 and B in lane 1 of every edge. A's entry
    // closes at the edge of its record, since B's record is later in the same cycle, and B's at
    // the next edge, when A's record names another line. The last B entry closes by age.
    hot_line_fill(first, 4 * random_below(64) + 1, 7000 + random_below(1000));
    hot_line_fill(second, 4 * random_below(64) + 3, 8000 + random_below(1000));
    wait_quiet(2);
    void'(where(first.addr, first.set, first.way));
    void'(where(second.addr, second.set, second.way));
    for (int cycle = 0; cycle < PAIRED_RECORDS + UPDATE_SEEN_CYCLES + 8; cycle++) begin
      if (cycle < PAIRED_RECORDS) begin
        records = '0;
        records[15:0] = hot_record(first);
        records[31:16] = hot_record(second);
        retire(8'h03, records, 8'h03);
        first.record_edge.push_back(edge_index + 1);
        first.close_edge.push_back(edge_index + 1);
        second.record_edge.push_back(edge_index + 1);
        second.close_edge.push_back(edge_index + (cycle == PAIRED_RECORDS - 1 ? 1 + LINE_AGE : 2));
      end
      paired_probe(cycle, first, second);
      tick();
    end
    wait_quiet(2);
    check_hot_line(first, "two lines in lanes 0 and 1", worst);
    check_hot_line(second, "two lines in lanes 0 and 1", worst);

    // A, B, A in lanes 0 to 2 of every edge, both lines in one bank: B's record closes A's entry
    // and A's second record merges into it closed, and that record closes B's entry, so both
    // entries close at the edge of their records.
    hot_line_fill(first, 4 * random_below(64) + 2, 7000 + random_below(1000));
    hot_line_fill(second, 4 * random_below(64) + 2, 8000 + random_below(1000));
    wait_quiet(2);
    void'(where(first.addr, first.set, first.way));
    void'(where(second.addr, second.set, second.way));
    for (int cycle = 0; cycle < PAIRED_RECORDS / 2 + UPDATE_SEEN_CYCLES + 8; cycle++) begin
      if (cycle < PAIRED_RECORDS / 2) begin
        records = '0;
        records[15:0] = hot_record(first);
        records[31:16] = hot_record(second);
        records[47:32] = hot_record(first);
        retire(8'h07, records, 8'h07);
        for (int copy = 0; copy < 2; copy++) begin
          first.record_edge.push_back(edge_index + 1);
          first.close_edge.push_back(edge_index + 1);
        end
        second.record_edge.push_back(edge_index + 1);
        second.close_edge.push_back(edge_index + 1);
      end
      paired_probe(cycle, first, second);
      tick();
    end
    wait_quiet(2);
    check_hot_line(first, "A, B, A in lanes 0 to 2", worst);
    check_hot_line(second, "A, B, A in lanes 0 to 2", worst);

    // A in lane 0 and B in lane 1 at every fourth edge: B's entry closes four edges after its
    // record, by A's next record or by age, whichever the limit makes first.
    hot_line_fill(first, 4 * random_below(64), 7000 + random_below(1000));
    hot_line_fill(second, 4 * random_below(64) + 1, 8000 + random_below(1000));
    wait_quiet(2);
    void'(where(first.addr, first.set, first.way));
    void'(where(second.addr, second.set, second.way));
    for (int cycle = 0; cycle < 4 * PAIRED_RECORDS + UPDATE_SEEN_CYCLES + 8; cycle++) begin
      if (cycle < 4 * PAIRED_RECORDS && cycle % 4 == 0) begin
        records = '0;
        records[15:0] = hot_record(first);
        records[31:16] = hot_record(second);
        retire(8'h03, records, 8'h03);
        first.record_edge.push_back(edge_index + 1);
        first.close_edge.push_back(edge_index + 1);
        second.record_edge.push_back(edge_index + 1);
        second.close_edge.push_back(edge_index + 1 + (LINE_AGE < 4 ? LINE_AGE : 4));
      end
      paired_probe(cycle, first, second);
      tick();
    end
    wait_quiet(2);
    check_hot_line(first, "two lines in lanes 0 and 1 every fourth edge", worst);
    check_hot_line(second, "two lines in lanes 0 and 1 every fourth edge", worst);
    $display("FIGURE hot_line_paired_seen_cycles %0d", worst);
  endtask

  // a lookup at every other edge, of the two lines in turn
  task automatic paired_probe(int cycle, ref hot_line_t first, ref hot_line_t second);
    if (cycle % 4 == 0) begin
      first.probes.push_back(probe(first.addr));
    end
    else if (cycle % 4 == 2) begin
      second.probes.push_back(probe(second.addr));
    end
  endtask

  task automatic test_confidence();
    logic [47:0] lines[4];
    logic [47:0] rank_lines[32];
    int lane_line[8];
    int next_line;
    int previous_line;
    int allocations;
    int record_number;
    int field;
    logic [15:0] sequence_bits[$];
    logic [127:0] records;
    logic [7:0] lanes;
    int set;
    int way;
    int target;
    longint drops_start;

    for (int line = 0; line < 4; line++) begin
      lines[line] = line_addr(16 * line + line, 1100 + line);
      fill_line(lines[line], 6, random_ops());
    end
    wait_quiet(2);

    // raise every confidence of line 0 to 4
    void'(where(lines[0], set, way));
    sequence_bits.delete();
    for (int slot = 0; slot < 6; slot++) begin
      for (int predictor = 0; predictor < 3; predictor++) begin
        for (int count = 0; count < 4; count++) begin
          sequence_bits.push_back(record_bits(set, way, slot, predictor, 1));
        end
      end
    end
    while (sequence_bits.size() > 0) begin
      for (int lane = 0; lane < 8; lane++) begin
        records[16*lane +: 16] = sequence_bits.size() > 0 ? sequence_bits.pop_front() : 16'd0;
        lanes[lane] = records[16*lane +: 16] != 16'd0;
      end
      retire(lanes, records, 8'hff);
    end
    wait_quiet(70);
    lookup(lines[0]);
    wait_quiet(2);

    // a wrong outcome stores 0, one update per op and predictor
    for (int slot = 0; slot < 6; slot++) begin
      for (int predictor = 0; predictor < 3; predictor++) begin
        retire_one(record_bits(set, way, slot, predictor, (slot + predictor) % 4 == 0));
        retire_idle(6);
      end
    end
    wait_quiet(70);
    lookup(lines[0]);
    wait_quiet(2);

    // from 4 to a lower value in one update, and a value for every field
    for (int slot = 0; slot < 6; slot++) begin
      for (int predictor = 0; predictor < 3; predictor++) begin
        for (int count = 0; count < 4; count++) begin
          retire_one(record_bits(set, way, slot, predictor, 1));
        end
        retire_idle(6);
      end
    end
    wait_quiet(70);
    for (int slot = 0; slot < 6; slot++) begin
      for (int predictor = 0; predictor < 3; predictor++) begin
        target = (slot * 3 + predictor) % 8;
        records[15:0] = record_bits(set, way, slot, predictor, 0);
        for (int lane = 1; lane < 8; lane++) begin
          records[16*lane +: 16] = record_bits(set, way, slot, predictor, 1);
        end
        retire(8'hff >> (7 - target), records, 8'hff);
        retire_idle(6);
      end
    end
    wait_quiet(70);
    lookup(lines[0]);
    wait_quiet(2);

    // records of one op in one cycle apply in lane order
    void'(where(lines[1], set, way));
    for (int pattern = 0; pattern < 40; pattern++) begin
      for (int lane = 0; lane < 8; lane++) begin
        records[16*lane +: 16] = record_bits(set, way, pattern % 6, pattern % 3, chance(70));
      end
      retire(8'(random_below(256)), records, 8'hff);
      retire_idle(6);
      if (pattern % 8 == 7) begin
        wait_quiet(70);
        lookup(lines[1]);
        wait_quiet(2);
      end
    end

    // ignored slots and predictor change nothing and are not counted
    drops_start = perf_drop_count;
    void'(where(lines[0], set, way));
    for (int count = 0; count < 6; count++) begin
      for (int lane = 0; lane < 8; lane++) begin
        records[16*lane +: 16] = lane < 4 ? record_bits(set, way, 6 + lane % 2, lane / 2, count % 2)
                                          : record_bits(set, way, lane - 4, 3, count % 2);
      end
      retire(8'hff, records, 8'hff);
    end
    wait_quiet(70);
    lookup(lines[0]);
    wait_quiet(2);
    expect_drops(drops_start, "ignored records");

    // each hint enable masks its own confidence on read
    for (int enables = 0; enables < 8; enables++) begin
      write_register(0, {27'd0, enables[2:0], 2'b11});
      lookup(lines[0]);
      lookup(lines[1]);
    end
    write_register(0, 32'h1f);
    lookup(lines[0]);
    wait_quiet(2);

    // training disabled: records are ignored and not counted
    write_register(0, 32'h1d);
    run(4);
    void'(where(lines[2], set, way));
    for (int count = 0; count < 4; count++) begin
      retire(8'hff, {8{record_bits(set, way, count, count % 3, 1)}}, 8'hff);
    end
    wait_quiet(70);
    lookup(lines[2]);
    write_register(0, 32'h1f);
    run(4);
    for (int count = 0; count < 4; count++) begin
      retire(8'h0f, {4{record_bits(set, way, count + 2, 2, 1)}}, 8'hff);
    end
    wait_quiet(70);
    lookup(lines[2]);
    wait_quiet(2);
    expect_drops(drops_start, "records while training was disabled");

    // training enable written with a record of its own line at every edge
    for (int line = 0; line < 16; line++) begin
      fill_line(line_addr(200 + line, 1200 + line), 6, random_ops());
    end
    wait_quiet(2);
    for (int phase = 0; phase < 2; phase++) begin
      for (int line = 0; line < 16; line++) begin
        void'(where(line_addr(200 + line, 1200 + line), set, way));
        retire_one(record_bits(set, way, line % 6, phase, 1));
      end
      run(4);
      write_register(0, phase == 0 ? 32'h1d : 32'h1f);
      wait_quiet(70);
      for (int line = 0; line < 16; line++) begin
        lookup(line_addr(200 + line, 1200 + line));
      end
      wait_quiet(2);
    end

    // a wrong outcome alone in each lane, then a line change after each lane
    void'(where(lines[3], set, way));
    for (int lane = 0; lane < 8; lane++) begin
      retire(8'hff, {8{record_bits(set, way, lane % 6, lane % 3, 1)}}, 8'hff);
      retire_idle(6);
      records = '0;
      records[16*lane +: 16] = record_bits(set, way, lane % 6, lane % 3, 0);
      retire(8'h01 << lane, records, 8'hff);
      retire_idle(6);
      retire_one(record_bits(set, way, (lane + 1) % 6, (lane + 2) % 3, 1));
      wait_quiet(70);
      lookup(lines[3]);
      wait_quiet(2);
    end
    for (int lane = 0; lane < 7; lane++) begin
      for (int slot = 0; slot < 8; slot++) begin
        void'(where(slot <= lane ? lines[0] : lines[2], set, way));
        records[16*slot +: 16] = record_bits(set, way, (slot + lane) % 6, slot % 3, slot != lane);
      end
      retire(8'hff, records, 8'hff);
      retire_idle(6);
      wait_quiet(70);
      lookup(lines[0]);
      lookup(lines[2]);
      wait_quiet(2);
    end

    // one to eight new lines in a cycle, then eight more, within the sixteen table entries
    for (int first = 1; first <= 8; first++) begin
      for (int line = 0; line < 8; line++) begin
        void'(where(line_addr(200 + line, 1200 + line), set, way));
        records[16*line +: 16] = record_bits(set, way, first % 6, line % 3, 1);
      end
      retire(8'hff >> (8 - first), records, 8'hff);
      for (int line = 0; line < 8; line++) begin
        void'(where(line_addr(208 + line, 1208 + line), set, way));
        records[16*line +: 16] = record_bits(set, way, (first + line) % 6, (first + 1) % 3, 1);
      end
      retire(8'hff, records, 8'hff);
      retire_idle(12);
    end
    wait_quiet(70);
    for (int line = 0; line < 16; line++) begin
      lookup(line_addr(200 + line, 1200 + line));
    end
    wait_quiet(2);
    expect_drops(drops_start, "table allocation");

    // Lane k is the (n + 1)-th new line of its cycle, behind lanes that are idle, repeat lane 0's
    // line or name a line of the cycle before, for every n up to k. Other new lines are placed in
    // the one or two cycles just before, so that lane k needs every table entry in turn while the
    // cycle still fits the table. Each record must train its line exactly once.
    for (int line = 0; line < 32; line++) begin
      rank_lines[line] = line_addr(224 + line, 1300 + line);
      fill_line(rank_lines[line], 6, random_ops());
    end
    wait_quiet(2);
    next_line = 0;
    record_number = 0;
    for (int k = 0; k < 8; k++) begin
      for (int n = 0; n <= k; n++) begin
        for (int placed = 0; placed + n < 16; placed++) begin

          // lines placed ahead, eight a cycle
          previous_line = -1;
          for (int first = 0; first < placed; first += 8) begin
            lanes = '0;
            records = '0;
            for (int lane = 0; lane < 8 && first + lane < placed; lane++) begin
              previous_line = next_line;
              next_line = (next_line + 1) % 32;
              field = record_number % 18;
              records[16*lane +: 16] = record_for(rank_lines[previous_line], field / 3, field % 3, record_number % 4 != 3);
              lanes[lane] = 1'b1;
              record_number++;
            end
            retire(lanes, records, 8'hff);
          end

          // the cycle under test
          lanes = '0;
          records = '0;
          allocations = n + 1;
          for (int lane = 0; lane < 8; lane++) begin
            lane_line[lane] = -1;
            if (lane < n || lane == k) begin
              lane_line[lane] = next_line;
            end
            else if (lane > k && (lane + n) % 2 == 0 && placed + allocations < 16) begin
              lane_line[lane] = next_line;
              allocations++;
            end
            else if (lane < k && (lane + k) % 3 == 0) begin
              lane_line[lane] = previous_line;
            end
            else if (lane < k && (lane + k) % 3 == 1 && n > 0) begin
              lane_line[lane] = lane_line[0];
            end
            if (lane_line[lane] == next_line) begin
              next_line = (next_line + 1) % 32;
            end
            if (lane_line[lane] >= 0) begin
              field = record_number % 18;
              records[16*lane +: 16] = record_for(rank_lines[lane_line[lane]], field / 3, field % 3, record_number % 4 != 3);
              lanes[lane] = 1'b1;
              record_number++;
            end
          end
          retire(lanes, records, 8'hff);
          retire_idle(20);
        end
        wait_quiet(70);
        foreach (rank_lines[line]) begin
          lookup(rank_lines[line]);
        end
        wait_quiet(2);
      end
    end
    expect_drops(drops_start, "table allocation at every entry");

    // A wrong outcome in lane j, after correct ones from leader lane k and before one correct
    // outcome, leaves a count of 1 (0 in lane 7), for every field, every leader and every lane.
    for (int wrong_lane = 0; wrong_lane < 8; wrong_lane++) begin
      for (int leader = 0; leader <= wrong_lane; leader++) begin
        void'(where(rank_lines[leader], set, way));
        for (field = 0; field < 18; field++) begin
          lanes = '0;
          records = '0;
          for (int lane = leader; lane < 8 && lane <= wrong_lane + 1; lane++) begin
            records[16*lane +: 16] = record_bits(set, way, field / 3, field % 3, lane != wrong_lane);
            lanes[lane] = 1'b1;
          end
          retire(lanes, records, 8'hff);
        end
      end
      wait_quiet(70);
      for (int line = 0; line <= wrong_lane; line++) begin
        lookup(rank_lines[line]);
      end
      wait_quiet(2);
    end
    expect_drops(drops_start, "wrong outcomes in every lane");

    // updates merged into every entry of every bank's buffer
    for (int bank = 0; bank < 4; bank++) begin
      held_merges(bank);
    end

    // random runs of records over four lines in four banks
    for (int cycle = 0; cycle < 300; cycle++) begin
      void'(where(lines[cycle / 3 % 4], set, way));
      for (int lane = 0; lane < 8; lane++) begin
        records[16*lane +: 16] = record_bits(set, way, random_below(6), random_below(3), chance(75));
      end
      retire(8'(random_below(256)), records, 8'hff);
      tick();
      if (cycle % 50 == 49) begin
        run(70);
        for (int line = 0; line < 4; line++) begin
          lookup(lines[line]);
        end
      end
    end
    wait_quiet(70);
    for (int line = 0; line < 4; line++) begin
      lookup(lines[line]);
    end
    wait_quiet(2);
  endtask

  // The design's assertions are held off until the reset has reached every register, because
  // from a random start its reset copies and gated clocks can clock unreset state at time 0.
  initial begin
    $assertoff;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    high_ps = longint'(period_ns * 500.0);
    low_ps = longint'(period_ns * 1000.0 + 0.5) - high_ps;
    rng = new(seed);
    trace = $test$plusargs("trace");
    edge_limit = 200000;

    model = new();
    edge_index = 0;
    error_count = 0;
    judging = 0;
    in_reset = 0;
    first_reset_edge = -1;
    release_edge = -1;
    reset_count = 0;
    seen_lookup_ready = 0;
    seen_fill_ready = 0;
    seen_ops_valid = 0;
    seen_drop_count = '0;
    drop_count_valid = 0;
    reset_on_lookup = 0;
    reset_on_fill = 0;
    last_lookup_accept_edge = -1;
    last_fill_accept_edge = -1;
    first_lookup_after_reset = -1;
    first_fill_after_reset = -1;
    first_transfer_after_reset = -1;
    lookup_gap_percent = 0;
    fill_gap_percent = 0;
    stream_enable = 0;
    stream_index = 0;
    lookup_wait_limit = 0;
    last_fill_transfer_edge = -1000000;
    fill_reset_mark = -1000000;
    lookup_reset_mark = -1000000;
    fill_waiting = 0;
    ops_ready_percent = 100;
    ops_ready_hold_low = 0;
    head_free_edge = -1000000;
    max_latency = 0;
    responses_taken = 0;
    lookups_taken = 0;
    fills_taken = 0;
    exact_hits = 0;
    loose_hits = 0;
    misses = 0;
    ctrl_write_edge = -1000000;
    prior_train_enable = 1;
    drops_predicted = 0;
    probe_count = 0;
    clear_windows();

    rst_n = 1'b0;
    lookup_valid = 1'b0;
    lookup_addr = '0;
    fill_valid = 1'b0;
    fill_type = '0;
    fill_addr = '0;
    fill_count = '0;
    fill_data = '0;
    retire_valid = '0;
    retire_record = '0;
    retire_apply = '0;
    ops_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;

    // reset at start
    run(4);
    $asserton;
    rst_n = 1'b1;
    run(4);

    case (test_name)
      "workload":    test_workload();
      "random":      test_random();
      "fill_config": test_fill_config();
      "sets":        test_sets();
      "reset":       test_reset();
      "overflow":    test_overflow();
      "hazards":     test_hazards();
      "short_lines": test_short_lines();
      "confidence":  test_confidence();
      "hot_lines":   test_hot_lines();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    wait_quiet(4);
    finish_run();
  end

endmodule
