// Trace of every sorter port and of the mutated bank and APB signals, one line per time step with a clk or pclk edge.
module rqs_port_trace (
  input logic         clk,
  input logic         rst_n,
  input logic         req0_valid,
  input logic [63:0]  req0_data,
  input logic         req0_ready,
  input logic         req1_valid,
  input logic [63:0]  req1_data,
  input logic         req1_ready,
  input logic         req2_valid,
  input logic [63:0]  req2_data,
  input logic         req2_ready,
  input logic         req3_valid,
  input logic [63:0]  req3_data,
  input logic         req3_ready,
  input logic         fetch_valid,
  input logic [33:0]  fetch_node,
  input logic         fetch_ready,
  input logic         dispatch_valid,
  input logic         dispatch_last,
  input logic [127:0] dispatch_data,
  input logic         dispatch_ready,
  input logic         pclk,
  input logic         presetn,
  input logic         apb_psel,
  input logic         apb_penable,
  input logic         apb_pwrite,
  input logic [11:0]  apb_paddr,
  input logic [31:0]  apb_pwdata,
  input logic [31:0]  apb_prdata,
  input logic         apb_pready,
  input logic         apb_pslverr,
  input logic         scan_en,
  input logic         scan_mode,
  input logic [8:0]   scan_in,
  input logic [8:0]   scan_out
);

  int      trace_file;
  longint  lines = 0;
  realtime last_edge = -1.0;

  // PORT VALUES
`define RQS_PORT_VALUES \
  $realtime, clk, pclk, rst_n, req0_valid, req0_data, req0_ready, \
  req1_valid, req1_data, req1_ready, req2_valid, req2_data, req2_ready, \
  req3_valid, req3_data, req3_ready, fetch_valid, fetch_node, fetch_ready, \
  dispatch_valid, dispatch_last, dispatch_data, dispatch_ready, presetn, apb_psel, \
  apb_penable, apb_pwrite, apb_paddr, apb_pwdata, apb_prdata, apb_pready, \
  apb_pslverr, scan_en, scan_mode, scan_in, scan_out

  // BANK SIGNALS
  // The write-address word of ray SRAM 2, the read data of ray SRAMs 2 and 0, and the issue count register.
`define RQS_BANK_STATE(bank) \
  bank.u_ray_store.g_ray[2].u_ray.u_macro.memory[bank.u_ray_store.g_ray[2].u_ray.u_macro.waddr_in], \
  bank.u_ray_store.g_ray[2].u_ray.u_macro.rdata_out, \
  bank.u_ray_store.g_ray[0].u_ray.u_macro.rdata_out, \
  bank.u_issue.read_count_q

  initial begin
    string path;
    if (!$value$plusargs("trace=%s", path)) $fatal(1, "port trace: no +trace=FILE");
    trace_file = $fopen(path, "w");
    if (trace_file == 0) $fatal(1, "port trace: cannot write %s", path);
    // The APB start and snapshot columns come only with RQS_TRACE_APB, so that other builds keep their
    // columns and the start state that the comparison checks.
`ifdef RQS_TRACE_APB
    $fdisplay(trace_file, "time clk pclk rst_n req0_valid req0_data req0_ready req1_valid req1_data req1_ready req2_valid req2_data req2_ready req3_valid req3_data req3_ready fetch_valid fetch_node fetch_ready dispatch_valid dispatch_last dispatch_data dispatch_ready presetn apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata apb_pready apb_pslverr scan_en scan_mode scan_in scan_out | u_bank0.ray2_write_word u_bank0.ray2_read_data u_bank0.ray0_read_data u_bank0.read_count_q u_bank1.ray2_write_word u_bank1.ray2_read_data u_bank1.ray0_read_data u_bank1.read_count_q u_bank2.ray2_write_word u_bank2.ray2_read_data u_bank2.ray0_read_data u_bank2.read_count_q u_bank3.ray2_write_word u_bank3.ray2_read_data u_bank3.ray0_read_data u_bank3.read_count_q u_apb.start u_apb.snapshot");
`else
    $fdisplay(trace_file, "time clk pclk rst_n req0_valid req0_data req0_ready req1_valid req1_data req1_ready req2_valid req2_data req2_ready req3_valid req3_data req3_ready fetch_valid fetch_node fetch_ready dispatch_valid dispatch_last dispatch_data dispatch_ready presetn apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata apb_pready apb_pslverr scan_en scan_mode scan_in scan_out | u_bank0.ray2_write_word u_bank0.ray2_read_data u_bank0.ray0_read_data u_bank0.read_count_q u_bank1.ray2_write_word u_bank1.ray2_read_data u_bank1.ray0_read_data u_bank1.read_count_q u_bank2.ray2_write_word u_bank2.ray2_read_data u_bank2.ray0_read_data u_bank2.read_count_q u_bank3.ray2_write_word u_bank3.ray2_read_data u_bank3.ray0_read_data u_bank3.read_count_q");
`endif
  end

  // Values are taken at the end of the time step, after every update of the edge.
  always @(posedge clk, negedge clk, posedge pclk, negedge pclk) begin
    if ($realtime != last_edge) begin
      last_edge = $realtime;
      lines++;
`ifdef RQS_TRACE_APB
      $fstrobe(trace_file, "%0t %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h | %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
               `RQS_PORT_VALUES,
               `RQS_BANK_STATE(u_bank0), `RQS_BANK_STATE(u_bank1), `RQS_BANK_STATE(u_bank2), `RQS_BANK_STATE(u_bank3),
               u_apb.start, {u_apb.snapshot_threshold, u_apb.snapshot_age_limit, u_apb.snapshot_seed_fold});
`else
      $fstrobe(trace_file, "%0t %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h | %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
               `RQS_PORT_VALUES,
               `RQS_BANK_STATE(u_bank0), `RQS_BANK_STATE(u_bank1), `RQS_BANK_STATE(u_bank2), `RQS_BANK_STATE(u_bank3));
`endif
    end
  end

  // The closing line holds the count, so a trace cut short never compares equal.
  final begin
    $fdisplay(trace_file, "end %0d", lines);
    $fclose(trace_file);
  end

endmodule

bind rqs_sorter rqs_port_trace u_port_trace (.*);
