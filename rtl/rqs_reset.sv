// Reset synchronizers of both clocks and the core reset's distribution registers.
module rqs_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       pclk,
  input  logic       presetn,
  input  logic       scan_mode,
  output logic       west_reset,            // to the west end's local register
  output logic [3:0] bank_reset,            // to each bank's rst input
  output logic       east_reset,            // to the east end's local register
  output logic       apb_reset,
  output logic       apb_reset_core         // presetn in clk, to the configuration capture
);

  logic core_released;
  logic apb_released;
  logic apb_released_core;
  logic core_reset;

  // SYNCHRONIZERS
  rqs_sync u_core_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (core_released)
  );

  rqs_sync u_apb_sync (
    .clk      (pclk),
    .data_in  (presetn),
    .data_out (apb_released)
  );

  // The APB side acts on presetn only at pclk edges, so until then it can
  // start a transfer from its power-up state. The core refuses captures
  // while it sees presetn low.
  rqs_sync u_apb_core_sync (
    .clk      (clk),
    .data_in  (presetn),
    .data_out (apb_released_core)
  );

  // In test mode the pins reach the flops without the synchronizers.
  assign core_reset = scan_mode ? ~rst_n : ~core_released;
  assign apb_reset = scan_mode ? ~presetn : ~apb_released;
  assign apb_reset_core = scan_mode ? ~presetn : ~apb_released_core;

  // CORE DISTRIBUTION
  // One register per destination, each registered once more at its destination,
  // so that the ends and the four banks leave reset at the same edge.
  always_ff @(posedge clk) begin
    west_reset <= core_reset;
    bank_reset <= {4{core_reset}};
    east_reset <= core_reset;
  end

endmodule
