// APB registers and the APB side of the configuration handshake.
module rqs_apb
  import rqs_pkg::*;
(
  input  logic                      pclk,
  input  logic                      reset,

  // APB
  input  logic                      psel,
  input  logic                      penable,
  input  logic                      pwrite,
  input  logic [11:0]               paddr,
  input  logic [31:0]               pwdata,
  output logic [31:0]               prdata,
  output logic                      pready,
  output logic                      pslverr,

  // CONFIGURATION HANDSHAKE
  output logic                      config_request,
  output logic [THRESHOLD_BITS-1:0] snapshot_threshold,
  output logic [AGE_BITS-1:0]       snapshot_age_limit,
  output logic [6:0]                snapshot_seed_fold,
  input  logic                      config_acknowledge,   // from clk
  input  logic                      config_need           // from clk
);

  logic [THRESHOLD_BITS-1:0] threshold;
  logic [AGE_BITS-1:0]       age_limit;
  logic [31:0]               hash_seed;
  logic [THRESHOLD_BITS-1:0] threshold_next;
  logic [AGE_BITS-1:0]       age_limit_next;
  logic [31:0]               hash_seed_next;
  logic [33:0]               seed_wide;

  logic select_threshold;
  logic select_age_limit;
  logic select_hash_seed;
  logic mapped;
  logic out_of_range;
  logic failed;
  logic [31:0] read_value;
  logic completing;
  logic write_enable;
  logic response_error;

  logic acknowledge_synced;
  logic need_synced;
  logic dirty;
  logic idle;
  logic start;

  // ACCESS DECODE
  assign select_threshold = paddr == ADDRESS_THRESHOLD;
  assign select_age_limit = paddr == ADDRESS_AGE_LIMIT;
  assign select_hash_seed = paddr == ADDRESS_HASH_SEED;
  assign mapped = select_threshold | select_age_limit | select_hash_seed;

  assign out_of_range = (select_threshold && (pwdata == 32'd0 || pwdata > 32'd16))
                      | (select_age_limit && pwdata > 32'd63);
  assign failed = ~mapped | (pwrite & out_of_range);

  always_comb begin
    read_value = 32'd0;
    if (select_threshold) begin
      read_value = 32'(threshold);
    end
    if (select_age_limit) begin
      read_value = 32'(age_limit);
    end
    if (select_hash_seed) begin
      read_value = hash_seed;
    end
  end

  assign pready = ~reset;
  assign completing = psel & penable & pready;
  assign write_enable = completing & pwrite & ~failed;

  // RESPONSE
  // The response is registered in every cycle that is followed by the access
  // phase of the same transfer, so it is also right for an access phase that
  // was held over the end of the reset.
  always_ff @(posedge pclk) begin
    if (psel && !(penable && pready)) begin
      response_error <= failed;
      prdata <= (failed || pwrite) ? 32'd0 : read_value;
    end else begin
      response_error <= 1'b0;
      prdata <= 32'd0;
    end
  end

  assign pslverr = response_error & pready;

  // REGISTERS
  assign threshold_next = (write_enable && select_threshold) ? pwdata[THRESHOLD_BITS-1:0] : threshold;
  assign age_limit_next = (write_enable && select_age_limit) ? pwdata[AGE_BITS-1:0] : age_limit;
  assign hash_seed_next = (write_enable && select_hash_seed) ? pwdata : hash_seed;

  always_ff @(posedge pclk) begin
    if (reset) begin
      threshold <= DEFAULT_THRESHOLD;
      age_limit <= DEFAULT_AGE_LIMIT;
      hash_seed <= DEFAULT_HASH_SEED;
    end else begin
      threshold <= threshold_next;
      age_limit <= age_limit_next;
      hash_seed <= hash_seed_next;
    end
  end

  // HANDSHAKE
  rqs_sync u_acknowledge_sync (
    .clk      (pclk),
    .data_in  (config_acknowledge),
    .data_out (acknowledge_synced)
  );

  rqs_sync u_need_sync (
    .clk      (pclk),
    .data_in  (config_need),
    .data_out (need_synced)
  );

  assign idle = ~config_request & ~acknowledge_synced;
  assign start = ~reset & idle & (dirty | write_enable | need_synced);

  // Dirty is set by the reset, so the defaults are sent as a write would be.
  always_ff @(posedge pclk) begin
    if (reset) begin
      config_request <= 1'b0;
      dirty <= 1'b1;
    end else begin
      dirty <= (dirty | write_enable) & ~start;
      if (start) begin
        config_request <= 1'b1;
      end else if (acknowledge_synced) begin
        config_request <= 1'b0;
      end
    end
  end

  // SNAPSHOT
  // The hash takes the seed only through this fold of it, so the fold is sent.
  assign seed_wide = {hash_seed_next[1:0], hash_seed_next};

  // No reset: the snapshot must hold still while the core may sample it.
  always_ff @(posedge pclk) begin
    if (start) begin
      snapshot_threshold <= threshold_next;
      snapshot_age_limit <= age_limit_next;
      snapshot_seed_fold <= seed_wide[6:0] ^ seed_wide[13:7] ^ seed_wide[20:14] ^ seed_wide[27:21] ^ {1'b0, seed_wide[33:28]};
    end
  end

endmodule
