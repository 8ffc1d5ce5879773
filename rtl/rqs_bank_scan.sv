// Age tick and age-out scan, one set a cycle, with the node lookup of each bucket that it marks.
module rqs_bank_scan
  import rqs_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic [THRESHOLD_BITS-1:0]           threshold,
  input  logic [AGE_BITS-1:0]                 age_limit,
  output logic                                age_tick,

  // SCANNED SET
  output logic [SET_BITS-1:0]                 scan_set,
  input  logic [WAYS-1:0]                     scan_open,
  input  logic [WAYS-1:0][COUNT_BITS-1:0]     scan_count,
  input  logic [WAYS-1:0][AGE_BITS-1:0]       scan_age,

  // COMPARE STAGE WRITE IN THIS CYCLE
  input  logic                                compare_write,
  input  logic [SET_BITS-1:0]                 compare_set,
  input  logic [WAYS-1:0]                     compare_way,

  // MARK AND LOOKUP
  input  logic                                queue_room,          // node queue can take this entry besides a fill
  output logic                                scan_act,            // marks scan_way issuing and reads the set's tags
  output logic                                scan_conflict,       // the compare stage writes scan_way in this cycle
  output logic [WAYS-1:0]                     scan_way,
  input  logic [WAYS-1:0][NODE_BITS-1:0]      tag_node,            // tags read at the last edge, forwarded
  output logic                                lookup_valid,
  output logic [BUCKET_BITS-1:0]              lookup_bucket,
  output logic [NODE_BITS-1:0]                lookup_node,
  output logic [COUNT_BITS-1:0]               lookup_count
);

  localparam int TICK_BITS = 4;

  logic [TICK_BITS-1:0]   tick_count_q;
  logic [SET_BITS-1:0]    scan_set_q;
  logic [WAYS-1:0]        eligible;
  logic                   any_eligible;
  logic                   more_eligible;
  logic                   compare_conflict;
  logic [COUNT_BITS-1:0]  scan_way_count;
  logic [1:0]             scan_way_index;
  logic                   lookup_valid_q;
  logic [SET_BITS-1:0]    lookup_set_q;
  logic [1:0]             lookup_way_q;
  logic [COUNT_BITS-1:0]  lookup_count_q;

  // AGE TICK
  always_ff @(posedge clk) begin
    if (rst) begin
      tick_count_q <= '0;
    end else begin
      tick_count_q <= tick_count_q + 1'b1;
    end
  end

  assign age_tick = &tick_count_q;

  // SET COUNTER
  // The scan stays on a set while it marks a way there and another is eligible, so several
  // eligible ways of one set are found back to back and not one a round. It also stays after a
  // conflict, so that it marks in the next cycle the bucket that the compare stage took from it.
  always_ff @(posedge clk) begin
    if (rst) begin
      scan_set_q <= '0;
    end else if (compare_conflict | (scan_act & more_eligible)) begin
      scan_set_q <= scan_set_q;
    end else if (scan_set_q == SET_BITS'(SETS - 1)) begin
      scan_set_q <= '0;
    end else begin
      scan_set_q <= scan_set_q + 1'b1;
    end
  end

  assign scan_set = scan_set_q;

  // ELIGIBLE WAYS
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      eligible[way] = scan_open[way] & ((scan_age[way] >= age_limit) | (scan_count[way] >= threshold));
    end
  end

  always_comb begin
    scan_way = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (eligible[way]) begin
        scan_way = '0;
        scan_way[way] = 1'b1;
      end
    end
  end

  assign any_eligible = |eligible;
  assign more_eligible = |(eligible & ~scan_way);

  // The compare stage has the bucket first, so the scan leaves a bucket that the request in
  // the compare stage writes in the same cycle.
  assign compare_conflict = compare_write & (compare_set == scan_set_q) & |(compare_way & scan_way);
  assign scan_act = any_eligible & !compare_conflict & queue_room;
  assign scan_conflict = compare_conflict;

  // LOOKUP
  always_comb begin
    scan_way_count = '0;
    for (int way = 0; way < WAYS; way++) begin
      scan_way_count = scan_way_count | (scan_count[way] & {COUNT_BITS{scan_way[way]}});
    end
  end

  assign scan_way_index = {scan_way[3] | scan_way[2], scan_way[3] | scan_way[1]};

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid_q <= 1'b0;
    end else begin
      lookup_valid_q <= scan_act;
    end
  end

  always_ff @(posedge clk) begin
    lookup_set_q <= scan_set_q;
    lookup_way_q <= scan_way_index;
    lookup_count_q <= scan_way_count;
  end

  assign lookup_valid = lookup_valid_q;
  assign lookup_bucket = {lookup_set_q, lookup_way_q};
  assign lookup_node = tag_node[lookup_way_q];
  assign lookup_count = lookup_count_q;

endmodule
