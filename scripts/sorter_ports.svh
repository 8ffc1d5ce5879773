// Every port of rqs_sorter, for the testbenches that instantiate its netlist by name.
logic         clk;
logic         rst_n;
logic         req0_valid, req1_valid, req2_valid, req3_valid;
logic [63:0]  req0_data, req1_data, req2_data, req3_data;
logic         req0_ready, req1_ready, req2_ready, req3_ready;
logic         fetch_valid;
logic [33:0]  fetch_node;
logic         fetch_ready;
logic         dispatch_valid;
logic         dispatch_last;
logic [127:0] dispatch_data;
logic         dispatch_ready;
logic         pclk;
logic         presetn;
logic         apb_psel, apb_penable, apb_pwrite;
logic [11:0]  apb_paddr;
logic [31:0]  apb_pwdata;
logic [31:0]  apb_prdata;
logic         apb_pready;
logic         apb_pslverr;
logic         scan_en;
logic         scan_mode;
logic [8:0]   scan_in;
logic [8:0]   scan_out;

rqs_sorter dut (.*);
