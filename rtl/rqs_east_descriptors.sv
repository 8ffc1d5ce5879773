// Descriptor queue of the staging: node and count of every staged list, in list order.
module rqs_east_descriptors
  import rqs_pkg::*;
#(
  parameter int DEPTH = 32                            // a power of two, so the indexes wrap
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // TAIL
  input  logic                  write,                // the list being appended, held at the tail entry
  input  logic [NODE_BITS-1:0]  write_node,
  input  logic [COUNT_BITS-1:0] write_count,
  input  logic                  commit,               // its last word is in the staging
  output logic                  full,

  // HEAD
  input  logic                  pop,
  output logic                  empty,
  output logic [NODE_BITS-1:0]  head_node,
  output logic [COUNT_BITS-1:0] head_count
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  typedef struct packed {
    logic [NODE_BITS-1:0]  node;
    logic [COUNT_BITS-1:0] count;
  } descriptor_t;

  descriptor_t           incoming;
  descriptor_t           stored [DEPTH];
  descriptor_t           head;
  logic [INDEX_BITS-1:0] tail_index;
  logic [INDEX_BITS-1:0] head_index;
  logic [INDEX_BITS:0]   lists;

  assign incoming.node = write_node;
  assign incoming.count = write_count;

  // ENTRIES
  // An entry is written by its own clock gate, which replaces a hold mux on every bit.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic gated_clk;

    rqs_clock_gate u_gate (
      .clk         (clk),
      .enable      (write && (tail_index == INDEX_BITS'(entry))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    descriptor_t entry_value;

    always_ff @(posedge gated_clk) begin
      entry_value <= incoming;
    end

    assign stored[entry] = entry_value;
  end

  // POINTERS AND COUNT
  always_ff @(posedge clk) begin
    if (reset) begin
      tail_index <= '0;
      head_index <= '0;
      lists <= '0;
    end else begin
      if (commit) begin
        tail_index <= tail_index + INDEX_BITS'(1);
      end
      if (pop) begin
        head_index <= head_index + INDEX_BITS'(1);
      end
      if (commit != pop) begin
        lists <= commit ? lists + (INDEX_BITS+1)'(1) : lists - (INDEX_BITS+1)'(1);
      end
    end
  end

  assign empty = lists == '0;
  assign full = lists == (INDEX_BITS+1)'(DEPTH);

  // HEAD
  assign head = stored[head_index];
  assign head_node = head.node;
  assign head_count = head.count;

  // CHECKS
  no_descriptor_overflow: assert property (@(posedge clk) disable iff (reset !== 1'b0) commit |-> !full || pop);
  no_write_when_full: assert property (@(posedge clk) disable iff (reset !== 1'b0) write |-> !full);
  no_pop_when_empty: assert property (@(posedge clk) disable iff (reset !== 1'b0) pop |-> !empty);

endmodule
