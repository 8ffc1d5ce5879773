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

endmodule
