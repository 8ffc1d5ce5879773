// Stations of the streams, credits and configuration that pass through the bank.
module rqs_bank_stations
  import rqs_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,

  // REQUEST STREAMS 1 TO 3 MOVE TO 0 TO 2
  input  logic [2:0]                    req_in_valid,
  input  logic [3*RAY_BITS-1:0]         req_in_ray,
  input  logic [3*NODE_BITS-1:0]        req_in_node,
  input  logic [3*SET_BITS-1:0]         req_in_set,
  output logic [2:0]                    req_out_valid,
  output logic [3*RAY_BITS-1:0]         req_out_ray,
  output logic [3*NODE_BITS-1:0]        req_out_node,
  output logic [3*SET_BITS-1:0]         req_out_set,

  // REQUEST CREDITS 0 TO 2 MOVE TO 1 TO 3
  input  logic [2:0]                    req_credit_in,
  output logic [2:0]                    req_credit_out,

  // ISSUE STREAMS 0 TO 2 MOVE TO 1 TO 3
  input  logic [2:0]                    issue_in_valid,
  input  logic [2:0]                    issue_in_last,
  input  logic [3*NODE_BITS-1:0]        issue_in_node,
  input  logic [3*COUNT_BITS-1:0]       issue_in_count,
  input  logic [3*BEAT_BITS-1:0]        issue_in_slots,
  output logic [2:0]                    issue_out_valid,
  output logic [2:0]                    issue_out_last,
  output logic [3*NODE_BITS-1:0]        issue_out_node,
  output logic [3*COUNT_BITS-1:0]       issue_out_count,
  output logic [3*BEAT_BITS-1:0]        issue_out_slots,

  // ISSUE CREDITS 1 TO 3 MOVE TO 0 TO 2
  input  logic [2:0]                    issue_credit_in,
  output logic [2:0]                    issue_credit_out,

  // CONFIGURATION
  input  logic [THRESHOLD_BITS-1:0]     cfg_in_threshold,
  input  logic [AGE_BITS-1:0]           cfg_in_age_limit,
  output logic [THRESHOLD_BITS-1:0]     cfg_out_threshold,
  output logic [AGE_BITS-1:0]           cfg_out_age_limit
);

  // VALID BITS AND CREDITS
  always_ff @(posedge clk) begin
    if (rst) begin
      req_out_valid <= '0;
      req_credit_out <= '0;
      issue_out_valid <= '0;
      issue_credit_out <= '0;
    end else begin
      req_out_valid <= req_in_valid;
      req_credit_out <= req_credit_in;
      issue_out_valid <= issue_in_valid;
      issue_credit_out <= issue_credit_in;
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    req_out_ray <= req_in_ray;
    req_out_node <= req_in_node;
    req_out_set <= req_in_set;
    issue_out_last <= issue_in_last;
    issue_out_node <= issue_in_node;
    issue_out_count <= issue_in_count;
    issue_out_slots <= issue_in_slots;
    cfg_out_threshold <= cfg_in_threshold;
    cfg_out_age_limit <= cfg_in_age_limit;
  end

endmodule
