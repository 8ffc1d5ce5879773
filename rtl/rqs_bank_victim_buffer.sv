// Victim buffer holding displaced buckets with their rays until the issue arbiter takes them.
module rqs_bank_victim_buffer
  import rqs_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   scan_en,

  // DISPLACEMENT
  input  logic                                   displace,         // victim row read at the end of this cycle
  input  logic [NODE_BITS-1:0]                   displace_node,
  input  logic [COUNT_BITS-1:0]                  displace_count,
  input  logic [SLOTS_PER_BUCKET*SLOT_BITS-1:0]  read_slots,       // row read at the last edge
  output logic                                   room,

  // HEAD
  output logic                                   head_valid,
  output logic [NODE_BITS-1:0]                   head_node,
  output logic [COUNT_BITS-1:0]                  head_count,
  input  logic                                   grant,
  output logic [SLOTS_PER_BUCKET*SLOT_BITS-1:0]  granted_slots     // entry granted at the last edge
);

  localparam int USED_BITS = 2;

  logic                                   pending_q;
  logic [NODE_BITS-1:0]                   pending_node_q;
  logic [COUNT_BITS-1:0]                  pending_count_q;
  logic [NODE_BITS-1:0]                   entry_node [VICTIM_DEPTH];
  logic [COUNT_BITS-1:0]                  entry_count [VICTIM_DEPTH];
  logic [SLOTS_PER_BUCKET*SLOT_BITS-1:0]  entry_slots [VICTIM_DEPTH];
  logic [VICTIM_DEPTH-1:0]                entry_valid_q;
  logic                                   head_q;
  logic                                   tail_q;
  logic                                   granted_q;
  logic                                   granted_index_q;
  logic [USED_BITS-1:0]                   used_q;      // entries held or on their way from the ray store

  // ROW ON ITS WAY
  always_ff @(posedge clk) begin
    if (rst) begin
      pending_q <= 1'b0;
    end else begin
      pending_q <= displace;
    end
  end

  always_ff @(posedge clk) begin
    pending_node_q <= displace_node;
    pending_count_q <= displace_count;
  end

  // ENTRIES
  for (genvar index = 0; index < VICTIM_DEPTH; index++) begin : g_entry
    logic                                   entry_clk;
    logic [NODE_BITS-1:0]                   entry_node_q;
    logic [COUNT_BITS-1:0]                  entry_count_q;
    logic [SLOTS_PER_BUCKET*SLOT_BITS-1:0]  entry_slots_q;

    rqs_clock_gate u_gate (
      .clk         (clk),
      .enable      (pending_q & (tail_q == 1'(index))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_node_q <= pending_node_q;
      entry_count_q <= pending_count_q;
      entry_slots_q <= read_slots;
    end

    assign entry_node[index] = entry_node_q;
    assign entry_count[index] = entry_count_q;
    assign entry_slots[index] = entry_slots_q;
  end

  // POINTERS AND VALID BITS
  // An entry stays valid until its rays have been taken, one cycle after its grant.
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid_q <= '0;
      head_q <= 1'b0;
      tail_q <= 1'b0;
      granted_q <= 1'b0;
      used_q <= '0;
    end else begin
      if (pending_q) begin
        entry_valid_q[tail_q] <= 1'b1;
        tail_q <= !tail_q;
      end
      if (granted_q) begin
        entry_valid_q[granted_index_q] <= 1'b0;
      end
      if (grant) begin
        head_q <= !head_q;
      end
      granted_q <= grant;
      used_q <= used_q + USED_BITS'(displace) - USED_BITS'(granted_q);
    end
  end

  always_ff @(posedge clk) begin
    granted_index_q <= head_q;
  end

  assign room = used_q < USED_BITS'(VICTIM_DEPTH);

  // HEAD
  assign head_valid = entry_valid_q[head_q];
  assign head_node = entry_node[head_q];
  assign head_count = entry_count[head_q];
  assign granted_slots = entry_slots[granted_index_q];

  // CHECKS
  assert_no_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0) used_q <= USED_BITS'(VICTIM_DEPTH));
  assert_push_free: assert property (@(posedge clk) disable iff (rst !== 1'b0) pending_q |-> !entry_valid_q[tail_q]);
  assert_displace_room: assert property (@(posedge clk) disable iff (rst !== 1'b0) displace |-> room);
  assert_grant_valid: assert property (@(posedge clk) disable iff (rst !== 1'b0) grant |-> head_valid);

endmodule
