module rqs_issue_lane_check (
  input logic         clk,
  input logic         rst,
  input logic [3:0]   valid,
  input logic [3:0]   last,
  input logic [135:0] node,
  input logic [19:0]  count
);

  bit          second [4];
  logic [33:0] first_node [4];
  logic [4:0]  first_count [4];
  string       name;

  initial name = $sformatf("%m");

  always @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (rst !== 1'b0 || !rqs_tb.checks_on) begin
        second[lane] = 0;
      end else if (second[lane]) begin
        second[lane] = 0;
        if (!valid[lane] || !last[lane])
          rqs_tb.fail($sformatf("%s lane %0d: first beat of node %09h without its last beat on the next cycle",
                                name, lane, first_node[lane]));
        else if (node[lane * 34 +: 34] != first_node[lane] || count[lane * 5 +: 5] != 5'd0)
          rqs_tb.fail($sformatf("%s lane %0d: node %09h count %0d on the second beat of node %09h count %0d",
                                name, lane, node[lane * 34 +: 34], count[lane * 5 +: 5], first_node[lane], first_count[lane]));
      end else if (valid[lane] && !last[lane]) begin
        second[lane] = 1;
        first_node[lane] = node[lane * 34 +: 34];
        first_count[lane] = count[lane * 5 +: 5];
      end
    end
  end

endmodule

// Each copy of the partition is judged where its own stream and the streams
// that it passes on leave it
bind rqs_bank rqs_issue_lane_check u_issue_lane_check (
  .clk   (clk),
  .rst   (rst),
  .valid (issue_out_valid),
  .last  (issue_out_last),
  .node  (issue_out_node),
  .count (issue_out_count)
);
