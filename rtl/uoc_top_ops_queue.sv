module uoc_top_ops_queue
  import uoc_pkg::*;
#(
  localparam int WIDTH = 1 + 8 + 2 + 3 + OPS_PER_LINE * (OP_BITS + HINT_BITS)
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             early_rst_n,
  input  logic             scan_en,

  input  logic             write,
  input  logic [WIDTH-1:0] entry,

  output logic             ops_valid,
  input  logic             ops_ready,
  output logic [WIDTH-1:0] head,

  output logic             credit_return
);

  // The head register drives the ports, and the other entries wait in a ring behind it.
  localparam int STORE_DEPTH = OPS_QUEUE_DEPTH - 1;
  localparam int POINTER_BITS = $clog2(STORE_DEPTH);
  localparam int COUNT_BITS = $clog2(STORE_DEPTH + 1);

  logic [STORE_DEPTH-1:0][WIDTH-1:0] store;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   stored;
  logic                    store_empty;
  logic                    head_free;
  logic                    dequeue;
  logic                    bypass;
  logic                    store_write;
  logic                    store_read;
  logic                    head_load;
  logic [WIDTH-1:0]        head_next;
  logic                    write_if_ready;
  logic                    write_if_waiting;
  logic                    read_if_ready;
  logic [POINTER_BITS-1:0] write_step;
  logic [POINTER_BITS-1:0] read_step;
  logic [COUNT_BITS-1:0]   stored_if_ready;
  logic [COUNT_BITS-1:0]   stored_if_waiting;

  assign dequeue = ops_valid & ops_ready;
  assign head_free = !ops_valid | ops_ready;
  assign bypass = head_free & store_empty;
  assign store_write = write & !bypass;
  assign store_read = dequeue & !store_empty;
  assign head_load = head_free & (write | !store_empty);

  // head
  // ops_valid falls at the first reset edge, one edge ahead of the rest of the queue.
  always_ff @(posedge clk) begin
    if (!early_rst_n || !rst_n) begin
      ops_valid <= 1'b0;
    end else if (head_free) begin
      ops_valid <= write | !store_empty;
    end
  end

  // The next head is chosen without ops_ready, which arrives late and only opens the head's
  // clock gate. As a load enable it reached every bit of the head through a wide buffer tree.
  assign head_next = store_empty ? entry : store[read_pointer];

  // The gate also opens in reset, which clears the head's hit, set, way and count so that no
  // control output of the ops port is unknown after reset. The 480 op bits need no reset.
  // The head has four gates, each beside its quarter of the head. One gate for all 494 bits had
  // its clock 270 ps ahead of the registers, which left ops_ready 28 ps short of its enable.
  localparam int CONTROL_BITS = 1 + 8 + 2 + 3;
  localparam int HEAD_SLICES = 4;
  localparam int HEAD_SLICE_BITS = (WIDTH + HEAD_SLICES - 1) / HEAD_SLICES;

  // Each slice's process writes a register of its own, and head is assembled from them.
  for (genvar slice = 0; slice < HEAD_SLICES; slice++) begin : g_head
    localparam int LOW = slice * HEAD_SLICE_BITS;
    localparam int HIGH = (LOW + HEAD_SLICE_BITS < WIDTH ? LOW + HEAD_SLICE_BITS : WIDTH) - 1;
    logic head_clk;
    logic [HIGH:LOW] head_slice;

    uoc_clock_gate u_head_gate (
      .clk(clk),
      .enable(head_load || !rst_n),
      .test_enable(scan_en),
      .gated_clk(head_clk)
    );

    always_ff @(posedge head_clk) begin
      for (int bit_index = LOW; bit_index <= HIGH; bit_index++) begin
        if (!rst_n && bit_index >= WIDTH - CONTROL_BITS) begin
          head_slice[bit_index] <= 1'b0;
        end else begin
          head_slice[bit_index] <= head_next[bit_index];
        end
      end
    end

    assign head[HIGH:LOW] = head_slice;
  end

  // ring
  // Every write is copied into the free entry at write_pointer, even one that goes straight to the
  // head, so that the entry enables never wait for ops_ready. Only the pointer takes it or not.
  // Each entry has a clock gate on exactly its write enable, because the ring's 3,950 flops on
  // the free clock took 4.3 mW of the top's 10 mW when idle.
  // Each entry is a register of its own, so that the ring reads as registers and not as a memory.
  for (genvar index = 0; index < STORE_DEPTH; index++) begin : g_store
    logic             entry_clk;
    logic [WIDTH-1:0] slot;

    uoc_clock_gate u_entry_gate (
      .clk(clk),
      .enable(write && write_pointer == POINTER_BITS'(index)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      slot <= entry;
    end

    assign store[index] = slot;
  end

  // Pointers and count are worked out for both values of ops_ready, which then selects.
  assign write_if_ready = write & !store_empty;
  assign write_if_waiting = write & (ops_valid | !store_empty);
  assign read_if_ready = ops_valid & !store_empty;
  assign write_step = write_pointer == POINTER_BITS'(STORE_DEPTH - 1) ? '0 : write_pointer + 1'b1;
  assign read_step = read_pointer == POINTER_BITS'(STORE_DEPTH - 1) ? '0 : read_pointer + 1'b1;
  assign stored_if_ready = stored + COUNT_BITS'(write_if_ready) - COUNT_BITS'(read_if_ready);
  assign stored_if_waiting = stored + COUNT_BITS'(write_if_waiting);

  // store_empty is a register of its own, because it selects the next head for every bit and a
  // compare of the count in front of that fanout was the longest path of the queue.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      store_empty <= 1'b1;
    end else begin
      store_empty <= ops_ready ? stored_if_ready == '0 : stored_if_waiting == '0;
      if (ops_ready ? write_if_ready : write_if_waiting) begin
        write_pointer <= write_step;
      end
      if (ops_ready && read_if_ready) begin
        read_pointer <= read_step;
      end
      stored <= ops_ready ? stored_if_ready : stored_if_waiting;
    end
  end

  // credit return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= dequeue;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) store_empty == (stored == '0));
  assert property (@(posedge clk) disable iff (!early_rst_n || !rst_n)
                   !(store_write && stored == COUNT_BITS'(STORE_DEPTH) && !store_read));

endmodule
