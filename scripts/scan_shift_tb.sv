// Shifts random bits through every scan chain of the assembled sorter and checks each chain's length and polarity.
`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = 9;
  localparam int COMPARED = 96;        // bits checked at each chain's output

  `include "sorter_ports.svh"

  int length [CHAINS];
  int invert [CHAINS];
  bit history [CHAINS][$];
  int compared [CHAINS];
  int errors;
  int cycle;
  int longest;
  int settle;

  // SHIFT MODE
  // Both chains' clocks run at the shift period, in phase. The resets stay high, and every other input low.
  initial begin
    clk = 0;
    forever #5 clk = ~clk;
  end
  assign pclk = clk;

  initial begin
    {rst_n, presetn} = 2'b11;
    {req0_valid, req1_valid, req2_valid, req3_valid} = '0;
    {req0_data, req1_data, req2_data, req3_data} = '0;
    {fetch_ready, dispatch_ready, apb_psel, apb_penable, apb_pwrite} = '0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1;
    scan_mode = 1;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("chain%0d_invert=%%d", chain), invert[chain])) begin
        $fatal(1, "SCAN FAIL no length or polarity given for chain %0d", chain);
      end
      if (length[chain] > longest) longest = length[chain];
    end
    scan_in = '0;
  end

  // CHECK AND DRIVE
  // The first edges settle the clock gates' latches, which start unknown. After the posedge numbered cycle,
  // chain c shows the bit that entered cycle - length[c] edges before.
  always @(negedge clk) begin
    if (settle < 4) begin
      settle++;
      if (settle == 4) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          history[chain].push_back(1'($urandom));
          scan_in[chain] = history[chain][0];
        end
      end
    end else begin
      check_and_drive();
    end
  end

  task automatic check_and_drive();
    cycle++;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int index;
      index = cycle - length[chain];
      if (index >= 0 && compared[chain] < COMPARED) begin
        logic expected;
        expected = history[chain][index] ^ invert[chain][0];
        if (scan_out[chain] !== expected) begin
          errors++;
          if (errors <= 10) $display("SCAN FAIL chain %0d after %0d edges: %b, expected %b", chain, cycle, scan_out[chain], expected);
        end
        compared[chain]++;
      end
      history[chain].push_back(1'($urandom));
      scan_in[chain] = history[chain][cycle];
    end
    if (cycle == longest + COMPARED) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("chain %0d: %0d flops, %0d bits compared", chain, length[chain], compared[chain]);
      end
      if (errors) $fatal(1, "SCAN FAIL %0d bits came out wrong", errors);
      $display("SCAN PASS");
      $finish;
    end
  endtask
endmodule
