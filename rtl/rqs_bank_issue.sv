// Issue arbiter: grants displaced buckets before queued ones and sends each list as one or two beats.
module rqs_bank_issue
  import rqs_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,

  // RAY STORE READ PORT
  input  logic                                   victim_read,      // the compare stage holds the port in this cycle
  input  logic [SLOTS_PER_BUCKET*SLOT_BITS-1:0]  read_slots,       // row read at the last edge

  // VICTIM BUFFER
  input  logic                                   victim_valid,
  input  logic [NODE_BITS-1:0]                   victim_node,
  input  logic [COUNT_BITS-1:0]                  victim_count,
  input  logic [SLOTS_PER_BUCKET*SLOT_BITS-1:0]  victim_slots,     // entry granted at the last edge
  output logic                                   victim_grant,

  // NODE QUEUE
  input  logic                                   node_valid,
  input  logic [NODE_BITS-1:0]                   node_node,
  input  logic [COUNT_BITS-1:0]                  node_count,
  output logic                                   node_grant,       // pops the queue, reads the row and frees the bucket

  // ISSUE STREAM
  input  logic                                   issue_credit,
  output logic                                   issue_valid,
  output logic                                   issue_last,
  output logic [NODE_BITS-1:0]                   issue_node,
  output logic [COUNT_BITS-1:0]                  issue_count,
  output logic [BEAT_BITS-1:0]                   issue_slots
);

  localparam int CREDIT_BITS = 3;

  logic [CREDIT_BITS-1:0]                  credits_q;
  logic                                    stream_busy_q;      // second beat of the last grant takes the next slot
  logic                                    victim_two_beats;
  logic                                    node_two_beats;
  logic                                    victim_fits;
  logic                                    node_fits;
  logic                                    node_ready;
  logic                                    grant;
  logic                                    grant_two_beats;
  logic                                    read_valid_q;
  logic                                    read_from_victim_q;
  logic                                    read_two_beats_q;
  logic [NODE_BITS-1:0]                    read_node_q;
  logic [COUNT_BITS-1:0]                   read_count_q;
  logic [SLOTS_PER_BUCKET*SLOT_BITS-1:0]   list_slots;
  logic [SLOTS_PER_BUCKET*SLOT_BITS-1:0]   masked_slots;
  logic                                    second_beat_q;
  logic [BEAT_BITS-1:0]                    second_slots_q;
  logic                                    issue_valid_q;
  logic                                    issue_last_q;
  logic [NODE_BITS-1:0]                    issue_node_q;
  logic [COUNT_BITS-1:0]                   issue_count_q;
  logic [BEAT_BITS-1:0]                    issue_slots_q;

  // GRANT
  assign victim_two_beats = victim_count > COUNT_BITS'(SLOTS_PER_BEAT);
  assign node_two_beats = node_count > COUNT_BITS'(SLOTS_PER_BEAT);
  assign victim_fits = victim_two_beats ? credits_q >= CREDIT_BITS'(2) : credits_q != '0;
  assign node_fits = node_two_beats ? credits_q >= CREDIT_BITS'(2) : credits_q != '0;

  // The victim buffer's head goes first, and the node queue waits behind it even when only
  // the credits hold the victim back. A victim read of the compare stage takes the ray
  // store read port first, and the node grant waits a cycle.
  assign victim_grant = victim_valid & !stream_busy_q & victim_fits;
  assign node_ready = !victim_valid & node_valid & !stream_busy_q & node_fits;
  assign node_grant = node_ready & !victim_read;
  assign grant = victim_grant | node_grant;
  assign grant_two_beats = victim_valid ? victim_two_beats : node_two_beats;

  // CREDITS
  always_ff @(posedge clk) begin
    if (rst) begin
      credits_q <= CREDIT_BITS'(ISSUE_CREDITS);
      stream_busy_q <= 1'b0;
    end else begin
      credits_q <= credits_q - CREDIT_BITS'(grant) - CREDIT_BITS'(grant & grant_two_beats) + CREDIT_BITS'(issue_credit);
      stream_busy_q <= grant & grant_two_beats;
    end
  end

  // READ STAGE
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= grant;
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      read_from_victim_q <= victim_valid;
      read_two_beats_q <= grant_two_beats;
      read_node_q <= victim_valid ? victim_node : node_node;
      read_count_q <= victim_valid ? victim_count : node_count;
    end
  end

  // Slot valid bits come from the count, and the slots past it are sent as zero, because a
  // row keeps the rays of the buckets that held it before.
  assign list_slots = read_from_victim_q ? victim_slots : read_slots;

  always_comb begin
    for (int slot = 0; slot < SLOTS_PER_BUCKET; slot++) begin
      if (COUNT_BITS'(slot) < read_count_q) begin
        masked_slots[slot*SLOT_BITS +: SLOT_BITS] = {1'b1, list_slots[slot*SLOT_BITS +: RAY_BITS]};
      end else begin
        masked_slots[slot*SLOT_BITS +: SLOT_BITS] = '0;
      end
    end
  end

  // ISSUE REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid_q <= 1'b0;
      second_beat_q <= 1'b0;
    end else begin
      issue_valid_q <= read_valid_q | second_beat_q;
      second_beat_q <= read_valid_q & read_two_beats_q;
    end
  end

  always_ff @(posedge clk) begin
    issue_last_q <= !read_valid_q | !read_two_beats_q;
    issue_node_q <= read_node_q;
    issue_count_q <= read_valid_q ? read_count_q : '0;
    issue_slots_q <= read_valid_q ? masked_slots[BEAT_BITS-1:0] : second_slots_q;
    second_slots_q <= masked_slots[SLOTS_PER_BUCKET*SLOT_BITS-1:BEAT_BITS];
  end

  assign issue_valid = issue_valid_q;
  assign issue_last = issue_last_q;
  assign issue_node = issue_node_q;
  assign issue_count = issue_count_q;
  assign issue_slots = issue_slots_q;

  // CHECKS
  assert_read_port_shared: assert property (@(posedge clk) disable iff (rst !== 1'b0) victim_read |-> !node_grant);
  assert_credits_bounded: assert property (@(posedge clk) disable iff (rst !== 1'b0) credits_q <= CREDIT_BITS'(ISSUE_CREDITS));
  assert_beats_apart: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(read_valid_q && second_beat_q));

endmodule
