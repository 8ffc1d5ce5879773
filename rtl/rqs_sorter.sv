// Ray request sorter: four bucket banks between a hashing west end and a fetch and dispatch east end.
module rqs_sorter (
  input  logic         clk,
  input  logic         rst_n,

  // REQUEST PORTS
  input  logic         req0_valid,
  input  logic [63:0]  req0_data,
  output logic         req0_ready,
  input  logic         req1_valid,
  input  logic [63:0]  req1_data,
  output logic         req1_ready,
  input  logic         req2_valid,
  input  logic [63:0]  req2_data,
  output logic         req2_ready,
  input  logic         req3_valid,
  input  logic [63:0]  req3_data,
  output logic         req3_ready,

  // NODE FETCH PORT
  output logic         fetch_valid,
  output logic [33:0]  fetch_node,
  input  logic         fetch_ready,

  // DISPATCH PORT
  output logic         dispatch_valid,
  output logic         dispatch_last,
  output logic [127:0] dispatch_data,
  input  logic         dispatch_ready,

  // APB
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // TEST
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  import rqs_pkg::*;

  // Resets
  logic west_reset;
  logic east_reset;
  logic apb_reset;
  logic apb_reset_core;
  logic [BANKS-1:0] bank_reset;

  // Configuration crossing
  logic config_request;
  logic config_acknowledge;
  logic config_need;
  logic [THRESHOLD_BITS-1:0] snapshot_threshold;
  logic [AGE_BITS-1:0] snapshot_age_limit;
  logic [6:0] snapshot_seed_fold;

  // Between the partitions, indexed by bank
  logic [3:0]                    req_in_valid [BANKS];
  logic [4*RAY_BITS-1:0]         req_in_ray [BANKS];
  logic [4*NODE_BITS-1:0]        req_in_node [BANKS];
  logic [4*SET_BITS-1:0]         req_in_set [BANKS];
  logic [2:0]                    req_out_valid [BANKS];
  logic [3*RAY_BITS-1:0]         req_out_ray [BANKS];
  logic [3*NODE_BITS-1:0]        req_out_node [BANKS];
  logic [3*SET_BITS-1:0]         req_out_set [BANKS];
  logic [3:0]                    req_credit_out [BANKS];
  logic [2:0]                    req_credit_in [BANKS];
  logic [2:0]                    issue_in_valid [BANKS];
  logic [2:0]                    issue_in_last [BANKS];
  logic [3*NODE_BITS-1:0]        issue_in_node [BANKS];
  logic [3*COUNT_BITS-1:0]       issue_in_count [BANKS];
  logic [3*BEAT_BITS-1:0]        issue_in_slots [BANKS];
  logic [3:0]                    issue_out_valid [BANKS];
  logic [3:0]                    issue_out_last [BANKS];
  logic [4*NODE_BITS-1:0]        issue_out_node [BANKS];
  logic [4*COUNT_BITS-1:0]       issue_out_count [BANKS];
  logic [4*BEAT_BITS-1:0]        issue_out_slots [BANKS];
  logic [2:0]                    issue_credit_out [BANKS];
  logic [3:0]                    issue_credit_in [BANKS];
  logic [THRESHOLD_BITS-1:0]     cfg_in_threshold [BANKS];
  logic [AGE_BITS-1:0]           cfg_in_age_limit [BANKS];
  logic [THRESHOLD_BITS-1:0]     cfg_out_threshold [BANKS];
  logic [AGE_BITS-1:0]           cfg_out_age_limit [BANKS];
  logic [7:0]                    scan_chain_in [BANKS];
  logic [7:0]                    scan_chain_out [BANKS];

  // RESETS
  rqs_reset u_reset (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .scan_mode      (scan_mode),
    .west_reset     (west_reset),
    .bank_reset     (bank_reset),
    .east_reset     (east_reset),
    .apb_reset      (apb_reset),
    .apb_reset_core (apb_reset_core)
  );

  // APB
  rqs_apb u_apb (
    .pclk               (pclk),
    .reset              (apb_reset),
    .psel               (apb_psel),
    .penable            (apb_penable),
    .pwrite             (apb_pwrite),
    .paddr              (apb_paddr),
    .pwdata             (apb_pwdata),
    .prdata             (apb_prdata),
    .pready             (apb_pready),
    .pslverr            (apb_pslverr),
    .config_request     (config_request),
    .snapshot_threshold (snapshot_threshold),
    .snapshot_age_limit (snapshot_age_limit),
    .snapshot_seed_fold (snapshot_seed_fold),
    .config_acknowledge (config_acknowledge),
    .config_need        (config_need)
  );

  // WEST END
  rqs_west u_west (
    .clk                (clk),
    .reset_in           (west_reset),
    .request_valid      ({req3_valid, req2_valid, req1_valid, req0_valid}),
    .request_data       ({req3_data[48:0], req2_data[48:0], req1_data[48:0], req0_data[48:0]}),
    .request_ready      ({req3_ready, req2_ready, req1_ready, req0_ready}),
    .stream_valid       (req_in_valid[0]),
    .stream_ray         (req_in_ray[0]),
    .stream_node        (req_in_node[0]),
    .stream_set         (req_in_set[0]),
    .stream_credit      (req_credit_out[0]),
    .apb_reset          (apb_reset_core),
    .config_request     (config_request),
    .snapshot_threshold (snapshot_threshold),
    .snapshot_age_limit (snapshot_age_limit),
    .snapshot_seed_fold (snapshot_seed_fold),
    .config_acknowledge (config_acknowledge),
    .config_need        (config_need),
    .cfg_threshold      (cfg_in_threshold[0]),
    .cfg_age_limit      (cfg_in_age_limit[0])
  );

  // STREAMS BETWEEN THE BANKS
  // Each group shifts by one position at every bank. Inputs that no bank
  // drives at the ends of the row are tied inactive.
  assign issue_in_valid[0] = '0;
  assign issue_in_last[0] = '0;
  assign issue_in_node[0] = '0;
  assign issue_in_count[0] = '0;
  assign issue_in_slots[0] = '0;
  assign scan_chain_in[0] = scan_in[7:0];

  for (genvar bank = 1; bank < BANKS; bank++) begin : g_link
    assign req_in_valid[bank] = {1'b0, req_out_valid[bank-1]};
    assign req_in_ray[bank] = {RAY_BITS'(0), req_out_ray[bank-1]};
    assign req_in_node[bank] = {NODE_BITS'(0), req_out_node[bank-1]};
    assign req_in_set[bank] = {SET_BITS'(0), req_out_set[bank-1]};
    assign req_credit_in[bank-1] = req_credit_out[bank][2:0];
    assign issue_in_valid[bank] = issue_out_valid[bank-1][2:0];
    assign issue_in_last[bank] = issue_out_last[bank-1][2:0];
    assign issue_in_node[bank] = issue_out_node[bank-1][3*NODE_BITS-1:0];
    assign issue_in_count[bank] = issue_out_count[bank-1][3*COUNT_BITS-1:0];
    assign issue_in_slots[bank] = issue_out_slots[bank-1][3*BEAT_BITS-1:0];
    assign issue_credit_in[bank-1] = {1'b0, issue_credit_out[bank]};
    assign cfg_in_threshold[bank] = cfg_out_threshold[bank-1];
    assign cfg_in_age_limit[bank] = cfg_out_age_limit[bank-1];
    assign scan_chain_in[bank] = scan_chain_out[bank-1];
  end

  assign req_credit_in[BANKS-1] = '0;
  assign scan_out[7:0] = scan_chain_out[BANKS-1];
  assign scan_out[8] = 1'b0;

  // BANKS
  rqs_bank u_bank0 (
    .clk               (clk),
    .rst               (bank_reset[0]),
    .req_in_valid      (req_in_valid[0]),
    .req_in_ray        (req_in_ray[0]),
    .req_in_node       (req_in_node[0]),
    .req_in_set        (req_in_set[0]),
    .req_out_valid     (req_out_valid[0]),
    .req_out_ray       (req_out_ray[0]),
    .req_out_node      (req_out_node[0]),
    .req_out_set       (req_out_set[0]),
    .req_credit_out    (req_credit_out[0]),
    .req_credit_in     (req_credit_in[0]),
    .issue_in_valid    (issue_in_valid[0]),
    .issue_in_last     (issue_in_last[0]),
    .issue_in_node     (issue_in_node[0]),
    .issue_in_count    (issue_in_count[0]),
    .issue_in_slots    (issue_in_slots[0]),
    .issue_out_valid   (issue_out_valid[0]),
    .issue_out_last    (issue_out_last[0]),
    .issue_out_node    (issue_out_node[0]),
    .issue_out_count   (issue_out_count[0]),
    .issue_out_slots   (issue_out_slots[0]),
    .issue_credit_out  (issue_credit_out[0]),
    .issue_credit_in   (issue_credit_in[0]),
    .cfg_in_threshold  (cfg_in_threshold[0]),
    .cfg_in_age_limit  (cfg_in_age_limit[0]),
    .cfg_out_threshold (cfg_out_threshold[0]),
    .cfg_out_age_limit (cfg_out_age_limit[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_chain_in[0]),
    .scan_out          (scan_chain_out[0])
  );

  rqs_bank u_bank1 (
    .clk               (clk),
    .rst               (bank_reset[1]),
    .req_in_valid      (req_in_valid[1]),
    .req_in_ray        (req_in_ray[1]),
    .req_in_node       (req_in_node[1]),
    .req_in_set        (req_in_set[1]),
    .req_out_valid     (req_out_valid[1]),
    .req_out_ray       (req_out_ray[1]),
    .req_out_node      (req_out_node[1]),
    .req_out_set       (req_out_set[1]),
    .req_credit_out    (req_credit_out[1]),
    .req_credit_in     (req_credit_in[1]),
    .issue_in_valid    (issue_in_valid[1]),
    .issue_in_last     (issue_in_last[1]),
    .issue_in_node     (issue_in_node[1]),
    .issue_in_count    (issue_in_count[1]),
    .issue_in_slots    (issue_in_slots[1]),
    .issue_out_valid   (issue_out_valid[1]),
    .issue_out_last    (issue_out_last[1]),
    .issue_out_node    (issue_out_node[1]),
    .issue_out_count   (issue_out_count[1]),
    .issue_out_slots   (issue_out_slots[1]),
    .issue_credit_out  (issue_credit_out[1]),
    .issue_credit_in   (issue_credit_in[1]),
    .cfg_in_threshold  (cfg_in_threshold[1]),
    .cfg_in_age_limit  (cfg_in_age_limit[1]),
    .cfg_out_threshold (cfg_out_threshold[1]),
    .cfg_out_age_limit (cfg_out_age_limit[1]),
    .scan_en           (scan_en),
    .scan_in           (scan_chain_in[1]),
    .scan_out          (scan_chain_out[1])
  );

  rqs_bank u_bank2 (
    .clk               (clk),
    .rst               (bank_reset[2]),
    .req_in_valid      (req_in_valid[2]),
    .req_in_ray        (req_in_ray[2]),
    .req_in_node       (req_in_node[2]),
    .req_in_set        (req_in_set[2]),
    .req_out_valid     (req_out_valid[2]),
    .req_out_ray       (req_out_ray[2]),
    .req_out_node      (req_out_node[2]),
    .req_out_set       (req_out_set[2]),
    .req_credit_out    (req_credit_out[2]),
    .req_credit_in     (req_credit_in[2]),
    .issue_in_valid    (issue_in_valid[2]),
    .issue_in_last     (issue_in_last[2]),
    .issue_in_node     (issue_in_node[2]),
    .issue_in_count    (issue_in_count[2]),
    .issue_in_slots    (issue_in_slots[2]),
    .issue_out_valid   (issue_out_valid[2]),
    .issue_out_last    (issue_out_last[2]),
    .issue_out_node    (issue_out_node[2]),
    .issue_out_count   (issue_out_count[2]),
    .issue_out_slots   (issue_out_slots[2]),
    .issue_credit_out  (issue_credit_out[2]),
    .issue_credit_in   (issue_credit_in[2]),
    .cfg_in_threshold  (cfg_in_threshold[2]),
    .cfg_in_age_limit  (cfg_in_age_limit[2]),
    .cfg_out_threshold (cfg_out_threshold[2]),
    .cfg_out_age_limit (cfg_out_age_limit[2]),
    .scan_en           (scan_en),
    .scan_in           (scan_chain_in[2]),
    .scan_out          (scan_chain_out[2])
  );

  rqs_bank u_bank3 (
    .clk               (clk),
    .rst               (bank_reset[3]),
    .req_in_valid      (req_in_valid[3]),
    .req_in_ray        (req_in_ray[3]),
    .req_in_node       (req_in_node[3]),
    .req_in_set        (req_in_set[3]),
    .req_out_valid     (req_out_valid[3]),
    .req_out_ray       (req_out_ray[3]),
    .req_out_node      (req_out_node[3]),
    .req_out_set       (req_out_set[3]),
    .req_credit_out    (req_credit_out[3]),
    .req_credit_in     (req_credit_in[3]),
    .issue_in_valid    (issue_in_valid[3]),
    .issue_in_last     (issue_in_last[3]),
    .issue_in_node     (issue_in_node[3]),
    .issue_in_count    (issue_in_count[3]),
    .issue_in_slots    (issue_in_slots[3]),
    .issue_out_valid   (issue_out_valid[3]),
    .issue_out_last    (issue_out_last[3]),
    .issue_out_node    (issue_out_node[3]),
    .issue_out_count   (issue_out_count[3]),
    .issue_out_slots   (issue_out_slots[3]),
    .issue_credit_out  (issue_credit_out[3]),
    .issue_credit_in   (issue_credit_in[3]),
    .cfg_in_threshold  (cfg_in_threshold[3]),
    .cfg_in_age_limit  (cfg_in_age_limit[3]),
    .cfg_out_threshold (cfg_out_threshold[3]),
    .cfg_out_age_limit (cfg_out_age_limit[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_chain_in[3]),
    .scan_out          (scan_chain_out[3])
  );

  // EAST END
  rqs_east u_east (
    .clk            (clk),
    .reset_in       (east_reset),
    .scan_en        (scan_en),
    .lane_valid     (issue_out_valid[BANKS-1]),
    .lane_last      (issue_out_last[BANKS-1]),
    .lane_node      (issue_out_node[BANKS-1]),
    .lane_count     (issue_out_count[BANKS-1]),
    .lane_slots     (issue_out_slots[BANKS-1]),
    .lane_credit    (issue_credit_in[BANKS-1]),
    .fetch_valid    (fetch_valid),
    .fetch_node     (fetch_node),
    .fetch_ready    (fetch_ready),
    .dispatch_valid (dispatch_valid),
    .dispatch_last  (dispatch_last),
    .dispatch_data  (dispatch_data),
    .dispatch_ready (dispatch_ready)
  );

endmodule
