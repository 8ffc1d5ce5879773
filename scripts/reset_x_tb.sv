// Resets the assembled sorter from an unknown state and checks that no control output of either level is unknown.
`timescale 1ns/1ps
module reset_x_tb;
  localparam int RESET_CYCLES = 64;     // core cycles with both resets low, eight APB cycles
  localparam int SETTLE_CYCLES = 8;     // core cycles for a reset to reach every output
  localparam int RUN_CYCLES = 400;      // core cycles checked after the release

  `include "sorter_ports.svh"

  int cycle;
  int errors;

  initial begin
    clk = 0;
    forever #0.625 clk = ~clk;
  end
  initial begin
    pclk = 0;
    forever #5 pclk = ~pclk;
  end

  // IDLE PORTS
  // Every input is known from the start. The resets are low, then rise together.
  initial begin
    {rst_n, presetn} = 2'b00;
    {req0_valid, req1_valid, req2_valid, req3_valid} = '0;
    {req0_data, req1_data, req2_data, req3_data} = '0;
    {fetch_ready, dispatch_ready} = 2'b11;
    {apb_psel, apb_penable, apb_pwrite} = '0;
    apb_paddr = '0;
    apb_pwdata = '0;
    {scan_en, scan_mode} = 2'b00;
    scan_in = '0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(posedge pclk);
    #0.1 {rst_n, presetn} = 2'b11;
  end

  // CONTROL OUTPUTS
  task automatic expect_known(string name, logic [7:0] value);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 20) $display("RESET FAIL %s is %b after %0d core cycles", name, value, cycle);
    end
  endtask

  always @(negedge clk) begin
    cycle++;
    if (cycle > SETTLE_CYCLES) begin
      expect_known("req0_ready", req0_ready);
      expect_known("req1_ready", req1_ready);
      expect_known("req2_ready", req2_ready);
      expect_known("req3_ready", req3_ready);
      expect_known("fetch_valid", fetch_valid);
      expect_known("dispatch_valid", dispatch_valid);
      expect_known("dispatch_last", dispatch_last);
      expect_known("u_bank0 req_out_valid", dut.u_bank0.req_out_valid);
      expect_known("u_bank1 req_out_valid", dut.u_bank1.req_out_valid);
      expect_known("u_bank2 req_out_valid", dut.u_bank2.req_out_valid);
      expect_known("u_bank3 req_out_valid", dut.u_bank3.req_out_valid);
      expect_known("u_bank0 issue_out_valid", dut.u_bank0.issue_out_valid);
      expect_known("u_bank1 issue_out_valid", dut.u_bank1.issue_out_valid);
      expect_known("u_bank2 issue_out_valid", dut.u_bank2.issue_out_valid);
      expect_known("u_bank3 issue_out_valid", dut.u_bank3.issue_out_valid);
      expect_known("u_bank0 req_credit_out", dut.u_bank0.req_credit_out);
      expect_known("u_bank1 req_credit_out", dut.u_bank1.req_credit_out);
      expect_known("u_bank2 req_credit_out", dut.u_bank2.req_credit_out);
      expect_known("u_bank3 req_credit_out", dut.u_bank3.req_credit_out);
      expect_known("u_bank0 issue_credit_out", dut.u_bank0.issue_credit_out);
      expect_known("u_bank1 issue_credit_out", dut.u_bank1.issue_credit_out);
      expect_known("u_bank2 issue_credit_out", dut.u_bank2.issue_credit_out);
      expect_known("u_bank3 issue_credit_out", dut.u_bank3.issue_credit_out);
    end
    if (cycle == RESET_CYCLES + RUN_CYCLES) begin
      if (errors) $fatal(1, "RESET FAIL %0d unknown control outputs", errors);
      $display("RESET PASS: every control output known from %0d core cycles into the reset, %0d cycles after it",
               SETTLE_CYCLES, RUN_CYCLES);
      $finish;
    end
  end

  // The APB outputs are checked on their own clock, from the third edge of the reset.
  int apb_cycle;
  always @(negedge pclk) begin
    apb_cycle++;
    if (apb_cycle > 3) begin
      expect_known("apb_pready", apb_pready);
      expect_known("apb_pslverr", apb_pslverr);
    end
  end
endmodule
