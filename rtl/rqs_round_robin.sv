// Round-robin choice of one of four requesters, starting after the last one served.
module rqs_round_robin (
  input  logic       clk,
  input  logic       reset,
  input  logic [3:0] request,
  input  logic       advance,               // the grant is used at this edge
  output logic [3:0] grant
);

  logic [1:0] last_served;
  logic [1:0] granted_index;

  // PRIORITY FROM THE LAST ONE SERVED
  always_comb begin
    grant = 4'b0000;
    for (int offset = 4; offset >= 1; offset--) begin
      if (request[2'(last_served + 2'(offset))]) begin
        grant = 4'b0001 << (2'(last_served + 2'(offset)));
      end
    end
  end

  assign granted_index = {grant[3] | grant[2], grant[3] | grant[1]};

  always_ff @(posedge clk) begin
    if (reset) begin
      last_served <= 2'd3;
    end else if (advance && (grant != 4'b0000)) begin
      last_served <= granted_index;
    end
  end

endmodule
