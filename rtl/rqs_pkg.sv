// Sizes and field widths shared by the sorter and its bucket banks.
package rqs_pkg;

  // BANK SIZE
  localparam int BUCKETS_PER_BANK = 128;          // any multiple of 4 from 64 to 128
  localparam int WAYS = 4;
  localparam int SETS = BUCKETS_PER_BANK / WAYS;
  localparam int BANKS = 4;
  localparam int PORTS = 4;

  // FIELDS
  localparam int RAY_BITS = 15;
  localparam int NODE_BITS = 34;
  localparam int SET_BITS = 5;
  localparam int WAY_BITS = 2;
  localparam int BUCKET_BITS = 7;
  localparam int COUNT_BITS = 5;
  localparam int AGE_BITS = 6;
  localparam int SLOT_BITS = RAY_BITS + 1;        // valid bit and ray ID
  localparam int SLOTS_PER_BUCKET = 16;
  localparam int SLOTS_PER_BEAT = 8;
  localparam int BEAT_BITS = SLOTS_PER_BEAT * SLOT_BITS;
  localparam int THRESHOLD_BITS = 5;

  // CREDITS AND QUEUES
  localparam int REQUEST_CREDITS = 12;            // entry queue of each bank
  localparam int ISSUE_CREDITS = 4;               // landing beats of each lane
  localparam int NODE_QUEUE_DEPTH = 16;
  localparam int VICTIM_DEPTH = 2;
  localparam int AGE_TICK_CYCLES = 16;

  // CONFIGURATION DEFAULTS
  localparam logic [4:0] DEFAULT_THRESHOLD = 5'd8;
  localparam logic [5:0] DEFAULT_AGE_LIMIT = 6'd16;
  localparam logic [31:0] DEFAULT_HASH_SEED = 32'h0000_0000;

  // APB REGISTER MAP
  localparam logic [11:0] ADDRESS_THRESHOLD = 12'h000;
  localparam logic [11:0] ADDRESS_AGE_LIMIT = 12'h004;
  localparam logic [11:0] ADDRESS_HASH_SEED = 12'h008;

endpackage
