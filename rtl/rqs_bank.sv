// Bucket bank: gathers requests for one node into buckets and issues their ray lists.
module rqs_bank
  import rqs_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,                 // synchronous, active high

  // REQUEST STREAMS, WEST TO EAST
  input  logic [3:0]                    req_in_valid,
  input  logic [4*RAY_BITS-1:0]         req_in_ray,
  input  logic [4*NODE_BITS-1:0]        req_in_node,
  input  logic [4*SET_BITS-1:0]         req_in_set,
  output logic [2:0]                    req_out_valid,
  output logic [3*RAY_BITS-1:0]         req_out_ray,
  output logic [3*NODE_BITS-1:0]        req_out_node,
  output logic [3*SET_BITS-1:0]         req_out_set,

  // REQUEST CREDITS, EAST TO WEST
  output logic [3:0]                    req_credit_out,
  input  logic [2:0]                    req_credit_in,

  // ISSUE STREAMS, WEST TO EAST
  input  logic [2:0]                    issue_in_valid,
  input  logic [2:0]                    issue_in_last,
  input  logic [3*NODE_BITS-1:0]        issue_in_node,
  input  logic [3*COUNT_BITS-1:0]       issue_in_count,
  input  logic [3*BEAT_BITS-1:0]        issue_in_slots,
  output logic [3:0]                    issue_out_valid,
  output logic [3:0]                    issue_out_last,
  output logic [4*NODE_BITS-1:0]        issue_out_node,
  output logic [4*COUNT_BITS-1:0]       issue_out_count,
  output logic [4*BEAT_BITS-1:0]        issue_out_slots,

  // ISSUE CREDITS, EAST TO WEST
  output logic [2:0]                    issue_credit_out,
  input  logic [3:0]                    issue_credit_in,

  // CONFIGURATION, WEST TO EAST
  input  logic [THRESHOLD_BITS-1:0]     cfg_in_threshold,
  input  logic [AGE_BITS-1:0]           cfg_in_age_limit,
  output logic [THRESHOLD_BITS-1:0]     cfg_out_threshold,
  output logic [AGE_BITS-1:0]           cfg_out_age_limit,

  // SCAN
  input  logic                          scan_en,
  input  logic [7:0]                    scan_in,
  output logic [7:0]                    scan_out
);

  logic                                  rst_q;

  logic                                  head_valid;
  logic [RAY_BITS-1:0]                   head_ray;
  logic [NODE_BITS-1:0]                  head_node;
  logic [SET_BITS-1:0]                   head_set;
  logic                                  head_take;

  logic [SET_BITS-1:0]                   compare_set;
  logic [WAYS-1:0]                       compare_open;
  logic [WAYS-1:0]                       compare_issuing;
  logic [WAYS-1:0][COUNT_BITS-1:0]       compare_count;
  logic [5:0]                            compare_order;
  logic                                  compare_write;
  logic [WAYS-1:0]                       compare_way;
  logic                                  compare_opening;
  logic                                  compare_fill;
  logic [COUNT_BITS-1:0]                 compare_new_count;
  logic [5:0]                            compare_new_order;
  logic [WAYS-1:0][NODE_BITS-1:0]        tag_node;

  logic                                  fill_push;
  logic [BUCKET_BITS-1:0]                fill_bucket;
  logic [NODE_BITS-1:0]                  fill_node;
  logic [COUNT_BITS-1:0]                 fill_count;
  logic                                  displace;
  logic [BUCKET_BITS-1:0]                victim_row;
  logic [NODE_BITS-1:0]                  victim_node;
  logic [COUNT_BITS-1:0]                 victim_count;

  logic                                  ray_write_valid;
  logic [BUCKET_BITS-1:0]                ray_write_row;
  logic [3:0]                            ray_write_slot;
  logic [RAY_BITS-1:0]                   ray_write_ray;
  logic                                  ray_written_valid;
  logic [BUCKET_BITS-1:0]                ray_written_row;
  logic [3:0]                            ray_written_slot;
  logic [RAY_BITS-1:0]                   ray_written_ray;
  logic [SLOTS_PER_BUCKET*SLOT_BITS-1:0] read_slots;

  logic                                  age_tick;
  logic [SET_BITS-1:0]                   scan_set;
  logic [WAYS-1:0]                       scan_open;
  logic [WAYS-1:0][COUNT_BITS-1:0]       scan_count;
  logic [WAYS-1:0][AGE_BITS-1:0]         scan_age;
  logic                                  scan_act;
  logic                                  scan_conflict;
  logic [WAYS-1:0]                       scan_way;
  logic                                  lookup_valid;
  logic [BUCKET_BITS-1:0]                lookup_bucket;
  logic [NODE_BITS-1:0]                  lookup_node;
  logic [COUNT_BITS-1:0]                 lookup_count;

  logic                                  node_room;
  logic                                  scan_room;
  logic                                  node_valid;
  logic [BUCKET_BITS-1:0]                node_bucket;
  logic [NODE_BITS-1:0]                  node_node;
  logic [COUNT_BITS-1:0]                 node_count;
  logic                                  node_grant;

  logic                                  victim_room;
  logic                                  victim_valid;
  logic [NODE_BITS-1:0]                  victim_head_node;
  logic [COUNT_BITS-1:0]                 victim_head_count;
  logic [SLOTS_PER_BUCKET*SLOT_BITS-1:0] victim_slots;
  logic                                  victim_grant;

  // SIZE CHECK
  if (BUCKETS_PER_BANK % WAYS != 0 || BUCKETS_PER_BANK < 64 || BUCKETS_PER_BANK > 128) begin : g_size_error
    $fatal(1, "BUCKETS_PER_BANK must be a multiple of 4 from 64 to 128");
  end

  // LOCAL RESET
  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // PASSING STREAMS
  rqs_bank_stations u_stations (
    .clk               (clk),
    .rst               (rst_q),
    .req_in_valid      (req_in_valid[3:1]),
    .req_in_ray        (req_in_ray[4*RAY_BITS-1:RAY_BITS]),
    .req_in_node       (req_in_node[4*NODE_BITS-1:NODE_BITS]),
    .req_in_set        (req_in_set[4*SET_BITS-1:SET_BITS]),
    .req_out_valid     (req_out_valid),
    .req_out_ray       (req_out_ray),
    .req_out_node      (req_out_node),
    .req_out_set       (req_out_set),
    .req_credit_in     (req_credit_in),
    .req_credit_out    (req_credit_out[3:1]),
    .issue_in_valid    (issue_in_valid),
    .issue_in_last     (issue_in_last),
    .issue_in_node     (issue_in_node),
    .issue_in_count    (issue_in_count),
    .issue_in_slots    (issue_in_slots),
    .issue_out_valid   (issue_out_valid[3:1]),
    .issue_out_last    (issue_out_last[3:1]),
    .issue_out_node    (issue_out_node[4*NODE_BITS-1:NODE_BITS]),
    .issue_out_count   (issue_out_count[4*COUNT_BITS-1:COUNT_BITS]),
    .issue_out_slots   (issue_out_slots[4*BEAT_BITS-1:BEAT_BITS]),
    .issue_credit_in   (issue_credit_in[3:1]),
    .issue_credit_out  (issue_credit_out),
    .cfg_in_threshold  (cfg_in_threshold),
    .cfg_in_age_limit  (cfg_in_age_limit),
    .cfg_out_threshold (cfg_out_threshold),
    .cfg_out_age_limit (cfg_out_age_limit)
  );

  // ENTRY QUEUE
  rqs_bank_entry_queue u_entry_queue (
    .clk        (clk),
    .rst        (rst_q),
    .scan_en    (scan_en),
    .push       (req_in_valid[0]),
    .push_ray   (req_in_ray[RAY_BITS-1:0]),
    .push_node  (req_in_node[NODE_BITS-1:0]),
    .push_set   (req_in_set[SET_BITS-1:0]),
    .pop        (head_take),
    .head_valid (head_valid),
    .head_ray   (head_ray),
    .head_node  (head_node),
    .head_set   (head_set),
    .credit     (req_credit_out[0])
  );

  // TAGS AND COMPARE STAGE
  rqs_bank_compare u_compare (
    .clk               (clk),
    .rst               (rst_q),
    .threshold         (cfg_out_threshold),
    .head_valid        (head_valid),
    .head_ray          (head_ray),
    .head_node         (head_node),
    .head_set          (head_set),
    .head_take         (head_take),
    .lookup            (scan_act),
    .scan_conflict     (scan_conflict),
    .lookup_set        (scan_set),
    .tag_node          (tag_node),
    .compare_set       (compare_set),
    .way_open          (compare_open),
    .way_issuing       (compare_issuing),
    .way_count         (compare_count),
    .set_order         (compare_order),
    .compare_write     (compare_write),
    .compare_way       (compare_way),
    .compare_opening   (compare_opening),
    .compare_fill      (compare_fill),
    .compare_new_count (compare_new_count),
    .compare_new_order (compare_new_order),
    .node_room         (node_room),
    .victim_room       (victim_room),
    .fill_push         (fill_push),
    .fill_bucket       (fill_bucket),
    .fill_node         (fill_node),
    .fill_count        (fill_count),
    .displace          (displace),
    .victim_row        (victim_row),
    .victim_node       (victim_node),
    .victim_count      (victim_count),
    .ray_write_valid   (ray_write_valid),
    .ray_write_row     (ray_write_row),
    .ray_write_slot    (ray_write_slot),
    .ray_write_ray     (ray_write_ray),
    .ray_written_valid (ray_written_valid),
    .ray_written_row   (ray_written_row),
    .ray_written_slot  (ray_written_slot),
    .ray_written_ray   (ray_written_ray)
  );

  // BUCKET STATE
  rqs_bank_buckets u_buckets (
    .clk               (clk),
    .rst               (rst_q),
    .age_tick          (age_tick),
    .compare_set       (compare_set),
    .compare_open      (compare_open),
    .compare_issuing   (compare_issuing),
    .compare_count     (compare_count),
    .compare_order     (compare_order),
    .compare_write     (compare_write),
    .compare_way       (compare_way),
    .compare_opening   (compare_opening),
    .compare_fill      (compare_fill),
    .compare_new_count (compare_new_count),
    .compare_new_order (compare_new_order),
    .scan_set          (scan_set),
    .scan_open         (scan_open),
    .scan_count        (scan_count),
    .scan_age          (scan_age),
    .scan_mark         (scan_act),
    .scan_way          (scan_way),
    .free              (node_grant),
    .free_bucket       (node_bucket)
  );

  // AGE-OUT SCAN
  rqs_bank_scan u_scan (
    .clk           (clk),
    .rst           (rst_q),
    .threshold     (cfg_out_threshold),
    .age_limit     (cfg_out_age_limit),
    .age_tick      (age_tick),
    .scan_set      (scan_set),
    .scan_open     (scan_open),
    .scan_count    (scan_count),
    .scan_age      (scan_age),
    .compare_write (compare_write),
    .compare_set   (compare_set),
    .compare_way   (compare_way),
    .queue_room    (scan_room),
    .scan_act      (scan_act),
    .scan_conflict (scan_conflict),
    .scan_way      (scan_way),
    .tag_node      (tag_node),
    .lookup_valid  (lookup_valid),
    .lookup_bucket (lookup_bucket),
    .lookup_node   (lookup_node),
    .lookup_count  (lookup_count)
  );

  // ISSUE QUEUES
  rqs_bank_node_queue u_node_queue (
    .clk           (clk),
    .rst           (rst_q),
    .scan_en       (scan_en),
    .fill_push     (fill_push),
    .fill_bucket   (fill_bucket),
    .fill_node     (fill_node),
    .fill_count    (fill_count),
    .scan_reserve  (scan_act),
    .lookup_push   (lookup_valid),
    .lookup_bucket (lookup_bucket),
    .lookup_node   (lookup_node),
    .lookup_count  (lookup_count),
    .pop           (node_grant),
    .head_valid    (node_valid),
    .head_bucket   (node_bucket),
    .head_node     (node_node),
    .head_count    (node_count),
    .fill_room     (node_room),
    .scan_room     (scan_room)
  );

  rqs_bank_victim_buffer u_victim_buffer (
    .clk            (clk),
    .rst            (rst_q),
    .scan_en        (scan_en),
    .displace       (displace),
    .displace_node  (victim_node),
    .displace_count (victim_count),
    .read_slots     (read_slots),
    .room           (victim_room),
    .head_valid     (victim_valid),
    .head_node      (victim_head_node),
    .head_count     (victim_head_count),
    .grant          (victim_grant),
    .granted_slots  (victim_slots)
  );

  // RAY STORE
  rqs_bank_ray_store u_ray_store (
    .clk           (clk),
    .write_valid   (ray_write_valid),
    .write_row     (ray_write_row),
    .write_slot    (ray_write_slot),
    .write_ray     (ray_write_ray),
    .written_valid (ray_written_valid),
    .written_row   (ray_written_row),
    .written_slot  (ray_written_slot),
    .written_ray   (ray_written_ray),
    .victim_read   (displace),
    .victim_row    (victim_row),
    .issue_read    (node_grant),
    .issue_row     (node_bucket),
    .read_slots    (read_slots)
  );

  // ISSUE ARBITER
  rqs_bank_issue u_issue (
    .clk          (clk),
    .rst          (rst_q),
    .victim_read  (displace),
    .read_slots   (read_slots),
    .victim_valid (victim_valid),
    .victim_node  (victim_head_node),
    .victim_count (victim_head_count),
    .victim_slots (victim_slots),
    .victim_grant (victim_grant),
    .node_valid   (node_valid),
    .node_node    (node_node),
    .node_count   (node_count),
    .node_grant   (node_grant),
    .issue_credit (issue_credit_in[0]),
    .issue_valid  (issue_out_valid[0]),
    .issue_last   (issue_out_last[0]),
    .issue_node   (issue_out_node[NODE_BITS-1:0]),
    .issue_count  (issue_out_count[COUNT_BITS-1:0]),
    .issue_slots  (issue_out_slots[BEAT_BITS-1:0])
  );

  // SCAN
  // The chains are stitched after placement, so scan_in stays unread here.
  assign scan_out = '0;

endmodule
