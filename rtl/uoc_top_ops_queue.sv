module uoc_top_ops_queue
  import uoc_pkg::*;
#(
  localparam int WIDTH = 1 + 8 + 2 + 3 + OPS_PER_LINE * (OP_BITS + HINT_BITS)
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             early_rst_n,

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

  logic [WIDTH-1:0]        store [STORE_DEPTH];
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

  assign dequeue = ops_valid & ops_ready;
  assign store_empty = stored == '0;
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

  // The next head is chosen without ops_ready, which arrives late and only enables the load.
  assign head_next = store_empty ? entry : store[read_pointer];

  always_ff @(posedge clk) begin
    if (head_load) begin
      head <= head_next;
    end
  end

  // ring
  // Every write is copied into the free entry at write_pointer, even one that goes straight to the
  // head, so that the entry enables never wait for ops_ready. Only the pointer takes it or not.
  always_ff @(posedge clk) begin
    if (write) begin
      store[write_pointer] <= entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      if (store_write) begin
        write_pointer <= write_pointer == POINTER_BITS'(STORE_DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (store_read) begin
        read_pointer <= read_pointer == POINTER_BITS'(STORE_DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
      stored <= stored + COUNT_BITS'(store_write) - COUNT_BITS'(store_read);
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

  assert property (@(posedge clk) disable iff (!early_rst_n || !rst_n)
                   !(store_write && stored == COUNT_BITS'(STORE_DEPTH) && !store_read));

endmodule
