// Resets the assembled sorter from an unknown state and checks that no control output of either level is unknown
// and that the configuration registers read their reset values. With +power_up the resets are as short as allowed
// and the lists of 16 requests that wait on port 0 as the ports open are checked too.
`timescale 1ns/1ps
module reset_x_tb;
  localparam int RESET_CYCLES = 64;     // core cycles with both resets low, eight APB cycles
  localparam int SETTLE_CYCLES = 8;     // core cycles for a reset to reach every output
  localparam int RUN_CYCLES = 400;      // core cycles checked after the release
  localparam int READ_DELAY = 8;        // APB cycles from the release to the first register read
  localparam logic [33:0] POWER_UP_NODE = 34'h2_5a5a_1234;   // bank 3, set 3 at the reset seed
  localparam int POWER_UP_RAYS = 16;    // two lists at the reset threshold

  `include "sorter_ports.svh"

  int cycle;
  int errors;
  bit registers_read;
  bit power_up;

  initial begin
    clk = 0;
    forever #0.625 clk = ~clk;
  end
  initial begin
    pclk = 0;
    forever #5 pclk = ~pclk;
  end

  // IDLE PORTS
  // Every input is known from the start. The resets are low, then rise together, or at power-up each after its
  // minimum length: 4 clk and 4 pclk cycles.
  initial begin
    power_up = $test$plusargs("power_up");
    {rst_n, presetn} = 2'b00;
    {req0_valid, req1_valid, req2_valid, req3_valid} = '0;
    {req0_data, req1_data, req2_data, req3_data} = '0;
    {fetch_ready, dispatch_ready} = 2'b11;
    {apb_psel, apb_penable, apb_pwrite} = '0;
    apb_paddr = '0;
    apb_pwdata = '0;
    {scan_en, scan_mode} = 2'b00;
    scan_in = '0;
    if (power_up) begin
      fork
        begin
          repeat (4) @(posedge clk);
          #0.3 rst_n = 1'b1;
        end
        begin
          repeat (4) @(posedge pclk);
          #5 presetn = 1'b1;
        end
      join
    end else begin
      repeat (RESET_CYCLES) @(posedge clk);
      @(posedge pclk);
      #0.1 {rst_n, presetn} = 2'b11;
    end
  end

  // POWER-UP REQUESTS
  // Port 0 offers the requests from the first edge after the core reset has acted, so the ports open onto them.
  // Ray i of the node has ID i.
  int requests_taken;

  initial begin
    wait (power_up && rst_n === 1'b1);
    @(posedge clk);
    #0.2 req0_valid = 1'b1;
    req0_data = {15'h0, POWER_UP_NODE, 15'd0};
    while (requests_taken < POWER_UP_RAYS) begin
      @(posedge clk);
      if (req0_ready === 1'b1) begin
        requests_taken++;
        #0.2 req0_data[14:0] = 15'(requests_taken);
      end
    end
    req0_valid = 1'b0;
  end

  // POWER-UP LISTS
  // At the reset threshold of 8 the requests leave as two lists, each one dispatch word that holds rays 8k to
  // 8k + 7 in slot order.
  int fetches;
  int lists;

  function automatic logic [127:0] list_word(int list);
    logic [127:0] word;
    for (int slot = 0; slot < 8; slot++) word[16 * slot +: 16] = {1'b1, 15'(8 * list + slot)};
    return word;
  endfunction

  always @(posedge clk) begin
    if (power_up && fetch_valid === 1'b1 && fetch_ready) begin
      fetches++;
      if (fetch_node !== POWER_UP_NODE) begin
        errors++;
        $display("RESET FAIL fetch of node %h at power-up, expected %h", fetch_node, POWER_UP_NODE);
      end
    end
    if (power_up && dispatch_valid === 1'b1 && dispatch_ready) begin
      if (dispatch_data !== list_word(lists) || dispatch_last !== 1'b1) begin
        errors++;
        $display("RESET FAIL dispatch word %0d at power-up is %h (last %b), expected %h (last 1)", lists,
                 dispatch_data, dispatch_last, list_word(lists));
      end
      lists++;
    end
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
      if (!registers_read) begin
        errors++;
        $display("RESET FAIL the register reads did not end within %0d core cycles", RUN_CYCLES);
      end
      if (power_up && (requests_taken != POWER_UP_RAYS || fetches != 2 || lists != 2)) begin
        errors++;
        $display("RESET FAIL %0d requests taken at power-up, %0d fetches and %0d dispatch words, %s",
                 requests_taken, fetches, lists, "expected 16, 2 and 2");
      end
      if (errors) $fatal(1, "RESET FAIL %0d unknown control outputs, wrong register values or wrong lists", errors);
      if (power_up)
        $display("RESET PASS: every control output known from %0d to %0d core cycles after power-up, %s",
                 SETTLE_CYCLES, RESET_CYCLES + RUN_CYCLES, "both resets at their minimum length");
      else
        $display("RESET PASS: every control output known from %0d core cycles into the reset, %0d cycles after it",
                 SETTLE_CYCLES, RUN_CYCLES);
      $display("RESET PASS: THRESHOLD, AGE_LIMIT and HASH_SEED read their reset values after both resets");
      if (power_up)
        $display("RESET PASS: at power-up the %0d requests of node %h left as two lists of 8 rays", POWER_UP_RAYS,
                 POWER_UP_NODE);
      $finish;
    end
  end

  // REGISTER RESET VALUES
  // The read data is taken at the falling edge of the access phase, where the netlist's outputs have settled.
  task automatic read_register(string name, logic [11:0] address, logic [31:0] expected);
    logic [31:0] value;
    int          waits;
    @(posedge pclk);
    #1 {apb_psel, apb_penable, apb_pwrite} = 3'b100;
    apb_paddr = address;
    @(posedge pclk);
    #1 apb_penable = 1'b1;
    waits = 0;
    @(negedge pclk);
    while (apb_pready !== 1'b1 && waits < 16) begin
      @(negedge pclk);
      waits++;
    end
    value = apb_prdata;
    if (apb_pready !== 1'b1) begin
      errors++;
      $display("RESET FAIL %s read at %03h never ended", name, address);
    end else if (apb_pslverr !== 1'b0 || value !== expected) begin
      errors++;
      $display("RESET FAIL %s is %0d after both resets, expected %0d (read data %h, apb_pslverr %b)",
               name, value, expected, value, apb_pslverr);
    end
    @(posedge pclk);
    #1 {apb_psel, apb_penable} = 2'b00;
  endtask

  initial begin
    wait (rst_n === 1'b1 && presetn === 1'b1);
    repeat (READ_DELAY) @(posedge pclk);
    read_register("THRESHOLD", 12'h000, 32'd8);
    read_register("AGE_LIMIT", 12'h004, 32'd16);
    read_register("HASH_SEED", 12'h008, 32'h0);
    registers_read = 1;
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
