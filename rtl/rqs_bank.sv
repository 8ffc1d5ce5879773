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

endmodule
