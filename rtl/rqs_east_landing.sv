// Landing queue of one issue lane, one entry per issue credit of the lane.
module rqs_east_landing
  import rqs_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  beat_valid,
  input  logic                  beat_last,
  input  logic [NODE_BITS-1:0]  beat_node,
  input  logic [COUNT_BITS-1:0] beat_count,
  input  logic [BEAT_BITS-1:0]  beat_slots,
  input  logic                  pop,
  output logic                  head_valid,
  output logic                  head_last,
  output logic [NODE_BITS-1:0]  head_node,
  output logic [COUNT_BITS-1:0] head_count,
  output logic [BEAT_BITS-1:0]  head_slots,
  output logic                  room_behind,          // a whole list fits behind the head
  output logic                  credit
);

  localparam int DEPTH = ISSUE_CREDITS;

  typedef struct packed {
    logic                  last;
    logic [NODE_BITS-1:0]  node;
    logic [COUNT_BITS-1:0] count;
    logic [BEAT_BITS-1:0]  slots;
  } beat_t;

  beat_t           incoming;
  beat_t           stored [DEPTH];
  beat_t           head;
  logic [DEPTH-1:0] occupied;
  logic [DEPTH-1:0] write_select;           // one-hot
  logic [DEPTH-1:0] read_select;            // one-hot

  assign incoming.last = beat_last;
  assign incoming.node = beat_node;
  assign incoming.count = beat_count;
  assign incoming.slots = beat_slots;

  // ENTRIES
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic gated_clk;

    rqs_clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_valid & write_select[entry]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    beat_t entry_value;

    always_ff @(posedge gated_clk) begin
      entry_value <= incoming;
    end

    assign stored[entry] = entry_value;
  end

  // POINTERS AND OCCUPANCY
  always_ff @(posedge clk) begin
    if (reset) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      occupied <= '0;
      credit <= 1'b0;
    end else begin
      if (beat_valid) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      occupied <= (occupied & ~(pop ? read_select : '0)) | (beat_valid ? write_select : '0);
      credit <= pop;
    end
  end

  // HEAD
  always_comb begin
    head = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head = head | (read_select[entry] ? stored[entry] : '0);
    end
  end

  assign head_valid = (occupied & read_select) != '0;
  assign head_last = head.last;
  assign head_node = head.node;
  assign head_count = head.count;
  assign head_slots = head.slots;

  // ROOM BEHIND THE HEAD
  // Two free entries take a list of two beats.
  assign room_behind = $countones(occupied) <= DEPTH - 2;

  // CHECKS
  no_landing_overflow: assert property (@(posedge clk) disable iff (reset !== 1'b0) beat_valid |-> (occupied & write_select) == '0);
  no_pop_when_empty: assert property (@(posedge clk) disable iff (reset !== 1'b0) pop |-> head_valid);

endmodule
