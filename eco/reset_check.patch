--- a/scripts/reset_x_tb.sv
+++ b/scripts/reset_x_tb.sv
@@ -1,14 +1,17 @@
-// Resets the assembled sorter from an unknown state and checks that no control output of either level is unknown.
+// Resets the assembled sorter from an unknown state and checks that no control output of either level is unknown
+// and that the configuration registers read their reset values.
 `timescale 1ns/1ps
 module reset_x_tb;
   localparam int RESET_CYCLES = 64;     // core cycles with both resets low, eight APB cycles
   localparam int SETTLE_CYCLES = 8;     // core cycles for a reset to reach every output
   localparam int RUN_CYCLES = 400;      // core cycles checked after the release
+  localparam int READ_DELAY = 8;        // APB cycles from the release to the first register read
 
   `include "sorter_ports.svh"
 
   int cycle;
   int errors;
+  bit registers_read;
 
   initial begin
     clk = 0;
@@ -72,13 +75,56 @@
       expect_known("u_bank3 issue_credit_out", dut.u_bank3.issue_credit_out);
     end
     if (cycle == RESET_CYCLES + RUN_CYCLES) begin
-      if (errors) $fatal(1, "RESET FAIL %0d unknown control outputs", errors);
+      if (!registers_read) begin
+        errors++;
+        $display("RESET FAIL the register reads did not end within %0d core cycles", RUN_CYCLES);
+      end
+      if (errors) $fatal(1, "RESET FAIL %0d unknown control outputs or wrong register values", errors);
       $display("RESET PASS: every control output known from %0d core cycles into the reset, %0d cycles after it",
                SETTLE_CYCLES, RUN_CYCLES);
+      $display("RESET PASS: THRESHOLD, AGE_LIMIT and HASH_SEED read their reset values after both resets");
       $finish;
     end
   end
 
+  // REGISTER RESET VALUES
+  // The read data is taken at the falling edge of the access phase, where the netlist's outputs have settled.
+  task automatic read_register(string name, logic [11:0] address, logic [31:0] expected);
+    logic [31:0] value;
+    int          waits;
+    @(posedge pclk);
+    #1 {apb_psel, apb_penable, apb_pwrite} = 3'b100;
+    apb_paddr = address;
+    @(posedge pclk);
+    #1 apb_penable = 1'b1;
+    waits = 0;
+    @(negedge pclk);
+    while (apb_pready !== 1'b1 && waits < 16) begin
+      @(negedge pclk);
+      waits++;
+    end
+    value = apb_prdata;
+    if (apb_pready !== 1'b1) begin
+      errors++;
+      $display("RESET FAIL %s read at %03h never ended", name, address);
+    end else if (apb_pslverr !== 1'b0 || value !== expected) begin
+      errors++;
+      $display("RESET FAIL %s is %0d after both resets, expected %0d (read data %h, apb_pslverr %b)",
+               name, value, expected, value, apb_pslverr);
+    end
+    @(posedge pclk);
+    #1 {apb_psel, apb_penable} = 2'b00;
+  endtask
+
+  initial begin
+    wait (rst_n === 1'b1 && presetn === 1'b1);
+    repeat (READ_DELAY) @(posedge pclk);
+    read_register("THRESHOLD", 12'h000, 32'd8);
+    read_register("AGE_LIMIT", 12'h004, 32'd16);
+    read_register("HASH_SEED", 12'h008, 32'h0);
+    registers_read = 1;
+  end
+
   // The APB outputs are checked on their own clock, from the third edge of the reset.
   int apb_cycle;
   always @(negedge pclk) begin
