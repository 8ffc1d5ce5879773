// One request port: the seeded hash and a two-entry skid buffer with a registered ready.
module rqs_west_port
  import rqs_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 request_valid,
  input  logic [48:0]          request_data,        // node and ray; the rest is reserved
  output logic                 request_ready,
  input  logic                 accept_enable,       // configuration applied
  input  logic [6:0]           seed_fold,
  input  logic                 pop,
  output logic                 head_valid,
  output logic [1:0]           head_bank,
  output logic [SET_BITS-1:0]  head_set,
  output logic [RAY_BITS-1:0]  head_ray,
  output logic [NODE_BITS-1:0] head_node
);

  typedef struct packed {
    logic [1:0]           bank;
    logic [SET_BITS-1:0]  set;
    logic [NODE_BITS-1:0] node;
    logic [RAY_BITS-1:0]  ray;
  } entry_t;

  logic [NODE_BITS-1:0] node;
  logic [6:0] hash;
  entry_t incoming;
  entry_t head;
  entry_t skid;
  logic skid_valid;
  logic ready_register;
  logic accept;
  logic head_valid_next;
  logic skid_valid_next;

  // HASH
  // The seed enters as its fold, which gives the same bank and set as
  // folding the node after the exclusive or with the wide seed.
  assign node = request_data[48:15];
  assign hash = node[6:0] ^ node[13:7] ^ node[20:14] ^ node[27:21] ^ {1'b0, node[33:28]} ^ seed_fold;

  assign incoming.bank = hash[1:0];
  assign incoming.set = SET_BITS'(int'(hash[6:2]) % SETS);
  assign incoming.node = node;
  assign incoming.ray = request_data[RAY_BITS-1:0];

  // SKID BUFFER
  assign request_ready = ready_register & ~reset;
  assign accept = request_valid & request_ready;

  assign head_valid_next = (head_valid & ~pop) | skid_valid | accept;
  assign skid_valid_next = head_valid & ~pop & (skid_valid | accept);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_register <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
      ready_register <= accept_enable & ~skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pop || !head_valid) begin
      head <= skid_valid ? skid : incoming;
    end
    if (accept && head_valid && !pop) begin
      skid <= incoming;
    end
  end

  assign head_bank = head.bank;
  assign head_set = head.set;
  assign head_ray = head.ray;
  assign head_node = head.node;

  // CHECKS
  no_accept_in_reset: assert property (@(posedge clk) accept |-> !reset);
  no_pop_when_empty: assert property (@(posedge clk) disable iff (reset !== 1'b0) pop |-> head_valid);
  no_accept_when_full: assert property (@(posedge clk) disable iff (reset !== 1'b0) accept |-> !skid_valid);

endmodule
