// State, count, age and opening order of every bucket, with the views of the compared and scanned sets.
module rqs_bank_buckets
  import rqs_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                age_tick,

  // COMPARE STAGE
  input  logic [SET_BITS-1:0]                 compare_set,
  output logic [WAYS-1:0]                     compare_open,
  output logic [WAYS-1:0]                     compare_issuing,
  output logic [WAYS-1:0][COUNT_BITS-1:0]     compare_count,
  output logic [5:0]                          compare_order,
  input  logic                                compare_write,       // the request goes into compare_way
  input  logic [WAYS-1:0]                     compare_way,
  input  logic                                compare_opening,
  input  logic                                compare_fill,
  input  logic [COUNT_BITS-1:0]               compare_new_count,
  input  logic [5:0]                          compare_new_order,

  // AGE-OUT SCAN
  input  logic [SET_BITS-1:0]                 scan_set,
  output logic [WAYS-1:0]                     scan_open,
  output logic [WAYS-1:0][COUNT_BITS-1:0]     scan_count,
  output logic [WAYS-1:0][AGE_BITS-1:0]       scan_age,
  input  logic                                scan_mark,
  input  logic [WAYS-1:0]                     scan_way,

  // ISSUE READ
  input  logic                                free,                // the bucket's row is read at this edge
  input  logic [BUCKET_BITS-1:0]              free_bucket
);

  localparam logic [AGE_BITS-1:0] AGE_MAX = '1;

  logic [WAYS-1:0]                  set_open [SETS];
  logic [WAYS-1:0]                  set_issuing [SETS];
  logic [WAYS-1:0][COUNT_BITS-1:0]  set_count [SETS];
  logic [WAYS-1:0][AGE_BITS-1:0]    set_age [SETS];
  logic [5:0]                       set_order [SETS];

  // VIEWS
  assign compare_open = set_open[compare_set];
  assign compare_issuing = set_issuing[compare_set];
  assign compare_count = set_count[compare_set];
  assign compare_order = set_order[compare_set];

  assign scan_open = set_open[scan_set];
  assign scan_count = set_count[scan_set];
  assign scan_age = set_age[scan_set];

  // UPDATES
  // The compare stage, the scan and the issue read never name the same bucket at one edge:
  // the scan leaves the compare stage's bucket, and only issuing buckets are freed.
  for (genvar set = 0; set < SETS; set++) begin : g_set
    logic        compare_here;
    logic        scan_here;
    logic [5:0]  order_q;

    assign compare_here = compare_write & (compare_set == SET_BITS'(set));
    assign scan_here = scan_mark & (scan_set == SET_BITS'(set));

    for (genvar way = 0; way < WAYS; way++) begin : g_way
      logic                   compare_select;
      logic                   scan_select;
      logic                   free_select;
      logic                   open_q;
      logic                   issuing_q;
      logic [COUNT_BITS-1:0]  count_q;
      logic [AGE_BITS-1:0]    age_q;

      assign compare_select = compare_here & compare_way[way];
      assign scan_select = scan_here & scan_way[way];
      assign free_select = free & (free_bucket == BUCKET_BITS'(set * WAYS + way));

      always_ff @(posedge clk) begin
        if (rst) begin
          open_q <= 1'b0;
          issuing_q <= 1'b0;
          count_q <= '0;
        end else if (compare_select) begin
          open_q <= !compare_fill;
          issuing_q <= compare_fill;
          count_q <= compare_new_count;
        end else if (scan_select) begin
          open_q <= 1'b0;
          issuing_q <= 1'b1;
        end else if (free_select) begin
          issuing_q <= 1'b0;
        end
      end

      // Ages of free and issuing buckets are never read, so they need no reset.
      always_ff @(posedge clk) begin
        if (compare_select & compare_opening) begin
          age_q <= '0;
        end else if (age_tick & open_q & (age_q != AGE_MAX)) begin
          age_q <= age_q + 1'b1;
        end
      end

      assign set_open[set][way] = open_q;
      assign set_issuing[set][way] = issuing_q;
      assign set_count[set][way] = count_q;
      assign set_age[set][way] = age_q;
    end

    // Pair bits of a way are rewritten when it opens, so bits between open ways are always
    // set, and the others are never used.
    always_ff @(posedge clk) begin
      if (compare_here & compare_opening) begin
        order_q <= compare_new_order;
      end
    end

    assign set_order[set] = order_q;
  end

  // CHECKS
  assert_count_limit: assert property (@(posedge clk) disable iff (rst !== 1'b0) compare_write |-> compare_new_count <= COUNT_BITS'(SLOTS_PER_BUCKET));
  assert_insert_open: assert property (@(posedge clk) disable iff (rst !== 1'b0) compare_write && !compare_opening |-> |(compare_way & compare_open));
  assert_set_range: assert property (@(posedge clk) disable iff (rst !== 1'b0) compare_write |-> int'(compare_set) < SETS);
  assert_mark_open: assert property (@(posedge clk) disable iff (rst !== 1'b0) scan_mark |-> |(scan_way & scan_open));
  assert_free_issuing: assert property (@(posedge clk) disable iff (rst !== 1'b0) free |-> set_issuing[free_bucket[BUCKET_BITS-1:WAY_BITS]][free_bucket[WAY_BITS-1:0]]);

endmodule
