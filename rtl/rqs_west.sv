// West end: request ports, crossbar to the bank streams, request credits and the core side of the configuration.
module rqs_west
  import rqs_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset_in,            // from the distribution register

  // REQUEST PORTS
  input  logic [PORTS-1:0]                request_valid,
  input  logic [PORTS-1:0][48:0]          request_data,        // node and ray
  output logic [PORTS-1:0]                request_ready,

  // BANK STREAMS, STREAM J FOR BANK J
  output logic [BANKS-1:0]                stream_valid,
  output logic [BANKS*RAY_BITS-1:0]       stream_ray,
  output logic [BANKS*NODE_BITS-1:0]      stream_node,
  output logic [BANKS*SET_BITS-1:0]       stream_set,
  input  logic [BANKS-1:0]                stream_credit,

  // CONFIGURATION
  input  logic                            apb_reset,           // presetn as seen in clk
  input  logic                            config_request,      // from pclk
  input  logic [THRESHOLD_BITS-1:0]       snapshot_threshold,
  input  logic [AGE_BITS-1:0]             snapshot_age_limit,
  input  logic [6:0]                      snapshot_seed_fold,
  output logic                            config_acknowledge,
  output logic                            config_need,
  output logic [THRESHOLD_BITS-1:0]       cfg_threshold,
  output logic [AGE_BITS-1:0]             cfg_age_limit
);

  localparam int SETTLE_CYCLES = 5;         // configuration register to past bank 3's station

  logic reset;
  logic [PORTS-1:0] head_valid;
  logic [PORTS-1:0][1:0] head_bank;
  logic [PORTS-1:0][SET_BITS-1:0] head_set;
  logic [PORTS-1:0][RAY_BITS-1:0] head_ray;
  logic [PORTS-1:0][NODE_BITS-1:0] head_node;
  logic [PORTS-1:0] pop;
  logic [BANKS-1:0][PORTS-1:0] grant;
  logic [BANKS-1:0][3:0] credit;
  logic [BANKS-1:0] credit_available;
  logic [BANKS-1:0] send;

  logic [6:0] seed_fold;
  logic request_synced;
  logic request_seen_low;
  logic capture;
  logic [2:0] settle_count;
  logic accept_enable;

  // LOCAL RESET
  always_ff @(posedge clk) begin
    reset <= reset_in;
  end

  // PORTS
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    rqs_west_port u_port (
      .clk           (clk),
      .reset         (reset),
      .request_valid (request_valid[port]),
      .request_data  (request_data[port]),
      .request_ready (request_ready[port]),
      .accept_enable (accept_enable),
      .seed_fold     (seed_fold),
      .pop           (pop[port]),
      .head_valid    (head_valid[port]),
      .head_bank     (head_bank[port]),
      .head_set      (head_set[port]),
      .head_ray      (head_ray[port]),
      .head_node     (head_node[port])
    );
  end

  // CROSSBAR
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [PORTS-1:0] wanted;

    for (genvar port = 0; port < PORTS; port++) begin : g_want
      assign wanted[port] = head_valid[port] && (head_bank[port] == 2'(bank)) && credit_available[bank];
    end

    rqs_round_robin u_arbiter (
      .clk     (clk),
      .reset   (reset),
      .request (wanted),
      .advance (1'b1),
      .grant   (grant[bank])
    );

    // Any wanting port is granted, so the credit count need not wait for the arbiter.
    assign send[bank] = wanted != '0;

    // Stream register
    always_ff @(posedge clk) begin
      if (reset) begin
        stream_valid[bank] <= 1'b0;
      end else begin
        stream_valid[bank] <= send[bank];
      end
    end

    logic [RAY_BITS-1:0] granted_ray;
    logic [NODE_BITS-1:0] granted_node;
    logic [SET_BITS-1:0] granted_set;

    always_comb begin
      granted_ray = '0;
      granted_node = '0;
      granted_set = '0;
      for (int port = 0; port < PORTS; port++) begin
        granted_ray = granted_ray | (grant[bank][port] ? head_ray[port] : '0);
        granted_node = granted_node | (grant[bank][port] ? head_node[port] : '0);
        granted_set = granted_set | (grant[bank][port] ? head_set[port] : '0);
      end
    end

    always_ff @(posedge clk) begin
      if (send[bank]) begin
        stream_ray[bank*RAY_BITS +: RAY_BITS] <= granted_ray;
        stream_node[bank*NODE_BITS +: NODE_BITS] <= granted_node;
        stream_set[bank*SET_BITS +: SET_BITS] <= granted_set;
      end
    end

    // Request credits
    logic [3:0] credit_next;

    assign credit_next = credit[bank] + 4'(stream_credit[bank]) - 4'(send[bank]);

    always_ff @(posedge clk) begin
      if (reset) begin
        credit[bank] <= 4'(REQUEST_CREDITS);
        credit_available[bank] <= 1'b1;
      end else begin
        credit[bank] <= credit_next;
        credit_available[bank] <= credit_next != 4'd0;
      end
    end

    credit_within_start: assert property (@(posedge clk) disable iff (reset !== 1'b0) credit[bank] <= 4'(REQUEST_CREDITS));
  end

  always_comb begin
    pop = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      pop = pop | grant[bank];
    end
  end

  // CONFIGURATION CAPTURE
  rqs_sync u_request_sync (
    .clk      (clk),
    .data_in  (config_request),
    .data_out (request_synced)
  );

  // After a reset the request is taken only once it has been seen low. One
  // that is already high may carry a snapshot from before the reset, so it
  // is acknowledged without a capture and need stays up for a fresh one.
  // A request during the APB reset may carry registers that were never
  // reset or written, so it is acknowledged without a capture too.
  assign capture = request_synced & ~config_acknowledge & request_seen_low & ~apb_reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_seen_low <= 1'b0;
    end else if (!request_synced) begin
      request_seen_low <= 1'b1;
    end
  end

  // The acknowledge follows the request's level.
  always_ff @(posedge clk) begin
    if (reset) begin
      config_acknowledge <= 1'b0;
    end else begin
      config_acknowledge <= request_synced;
    end
  end

  // The snapshot is held steady while the request is up, so it is taken
  // directly into the configuration registers.
  always_ff @(posedge clk) begin
    if (reset) begin
      config_need <= 1'b1;
      cfg_threshold <= DEFAULT_THRESHOLD;
      cfg_age_limit <= DEFAULT_AGE_LIMIT;
      seed_fold <= 7'd0;
    end else if (capture) begin
      config_need <= 1'b0;
      cfg_threshold <= snapshot_threshold;
      cfg_age_limit <= snapshot_age_limit;
      seed_fold <= snapshot_seed_fold;
    end
  end

  // PORTS OPEN AFTER THE FIRST CONFIGURATION
  always_ff @(posedge clk) begin
    if (reset) begin
      settle_count <= 3'd0;
      accept_enable <= 1'b0;
    end else if (!config_need && !accept_enable) begin
      settle_count <= settle_count + 3'd1;
      accept_enable <= settle_count == 3'(SETTLE_CYCLES - 1);
    end
  end

endmodule
