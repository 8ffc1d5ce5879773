// Way choice for a request that misses in its set, by state and opening order.
module rqs_bank_evict
  import rqs_pkg::*;
(
  input  logic [WAYS-1:0] way_open,
  input  logic [WAYS-1:0] way_issuing,
  input  logic [5:0]      order,               // per pair of ways, 1 when the lower way opened first
  input  logic [WAYS-1:0] open_way,            // way that the request opens, one-hot
  output logic [WAYS-1:0] free_way,            // lowest free way, one-hot
  output logic            any_free,
  output logic [WAYS-1:0] victim_way,          // open way opened earliest, one-hot
  output logic            any_open,
  output logic [5:0]      order_after_open     // the set's order once open_way is the youngest
);

  // PAIRS OF WAYS
  localparam int PAIRS = 6;
  localparam int PAIR_LOW [PAIRS] = '{0, 0, 0, 1, 1, 2};
  localparam int PAIR_HIGH [PAIRS] = '{1, 2, 3, 2, 3, 3};

  logic [WAYS-1:0]            way_free;
  logic [WAYS-1:0][WAYS-1:0]  opened_before;   // [i][j]: way i opened before way j
  logic [WAYS-1:0]            older_than_open;

  always_comb begin
    opened_before = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      opened_before[PAIR_LOW[pair]][PAIR_HIGH[pair]] = order[pair];
      opened_before[PAIR_HIGH[pair]][PAIR_LOW[pair]] = !order[pair];
    end
  end

  // FREE WAY
  assign way_free = ~(way_open | way_issuing);
  assign any_free = |way_free;

  always_comb begin
    free_way = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (way_free[way]) begin
        free_way = '0;
        free_way[way] = 1'b1;
      end
    end
  end

  // VICTIM
  // A way is the victim when every other open way opened after it. Only open ways are
  // compared, so pair bits of free or issuing ways may hold anything.
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      older_than_open[way] = 1'b1;
      for (int other = 0; other < WAYS; other++) begin
        if (other != way) begin
          older_than_open[way] = older_than_open[way] & (!way_open[other] | opened_before[way][other]);
        end
      end
    end
  end

  assign victim_way = way_open & older_than_open;
  assign any_open = |way_open;

  // ORDER UPDATE
  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      order_after_open[pair] = open_way[PAIR_HIGH[pair]] | (!open_way[PAIR_LOW[pair]] & order[pair]);
    end
  end

endmodule
