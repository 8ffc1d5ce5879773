// Node queue of filled and aged-out buckets waiting for their issue grant.
module rqs_bank_node_queue
  import rqs_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  // FILL FROM THE COMPARE STAGE
  input  logic                    fill_push,
  input  logic [BUCKET_BITS-1:0]  fill_bucket,
  input  logic [NODE_BITS-1:0]    fill_node,
  input  logic [COUNT_BITS-1:0]   fill_count,

  // AGE-OUT FROM THE SCAN
  input  logic                    scan_reserve,        // scan marks a bucket, whose entry follows a cycle later
  input  logic                    lookup_push,
  input  logic [BUCKET_BITS-1:0]  lookup_bucket,
  input  logic [NODE_BITS-1:0]    lookup_node,
  input  logic [COUNT_BITS-1:0]   lookup_count,

  // HEAD
  input  logic                    pop,
  output logic                    head_valid,
  output logic [BUCKET_BITS-1:0]  head_bucket,
  output logic [NODE_BITS-1:0]    head_node,
  output logic [COUNT_BITS-1:0]   head_count,

  // ROOM, COUNTING RESERVED ENTRIES
  output logic                    fill_room,
  output logic                    scan_room
);

  localparam int ENTRY_BITS = BUCKET_BITS + NODE_BITS + COUNT_BITS;
  localparam int POINTER_BITS = 4;
  localparam int FILL_BITS = 5;

  logic [ENTRY_BITS-1:0]    entry_data [NODE_QUEUE_DEPTH];
  logic [ENTRY_BITS-1:0]    push_entry;
  logic [ENTRY_BITS-1:0]    head_entry;
  logic                     push;
  logic [POINTER_BITS-1:0]  write_pointer_q;
  logic [POINTER_BITS-1:0]  read_pointer_q;
  logic [FILL_BITS-1:0]     entries_q;           // entries written
  logic [FILL_BITS-1:0]     used_q;              // entries written or reserved by the scan

  function automatic logic [POINTER_BITS-1:0] next_pointer(logic [POINTER_BITS-1:0] pointer);
    if (pointer == POINTER_BITS'(NODE_QUEUE_DEPTH - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  // PUSH
  // A lookup entry never meets a fill at one edge, because the lookup took the tag read port
  // from the compare stage in the cycle before.
  assign push = fill_push | lookup_push;

  always_comb begin
    if (lookup_push) begin
      push_entry = {lookup_bucket, lookup_node, lookup_count};
    end else begin
      push_entry = {fill_bucket, fill_node, fill_count};
    end
  end

  // ENTRIES
  for (genvar index = 0; index < NODE_QUEUE_DEPTH; index++) begin : g_entry
    logic                   entry_clk;
    logic [ENTRY_BITS-1:0]  entry_q;

    rqs_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_pointer_q == POINTER_BITS'(index))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= push_entry;
    end

    assign entry_data[index] = entry_q;
  end

  assign head_entry = entry_data[read_pointer_q];
  assign head_valid = entries_q != '0;
  assign head_bucket = head_entry[ENTRY_BITS-1 -: BUCKET_BITS];
  assign head_node = head_entry[COUNT_BITS +: NODE_BITS];
  assign head_count = head_entry[COUNT_BITS-1:0];

  // POINTERS AND COUNTS
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      entries_q <= '0;
      used_q <= '0;
    end else begin
      if (push) begin
        write_pointer_q <= next_pointer(write_pointer_q);
      end
      if (pop) begin
        read_pointer_q <= next_pointer(read_pointer_q);
      end
      entries_q <= entries_q + FILL_BITS'(push) - FILL_BITS'(pop);
      used_q <= used_q + FILL_BITS'(fill_push) + FILL_BITS'(scan_reserve) - FILL_BITS'(pop);
    end
  end

  // The scan keeps one entry spare, so a fill decided in the same cycle always fits.
  assign fill_room = used_q < FILL_BITS'(NODE_QUEUE_DEPTH);
  assign scan_room = used_q < FILL_BITS'(NODE_QUEUE_DEPTH - 1);

  // CHECKS
  assert_no_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0) used_q <= FILL_BITS'(NODE_QUEUE_DEPTH));
  assert_push_fits: assert property (@(posedge clk) disable iff (rst !== 1'b0) push |-> entries_q < FILL_BITS'(NODE_QUEUE_DEPTH));
  assert_one_push: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(fill_push && lookup_push));
  assert_pop_valid: assert property (@(posedge clk) disable iff (rst !== 1'b0) pop |-> head_valid);

endmodule
