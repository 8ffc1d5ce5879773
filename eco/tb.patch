--- a/tb/rqs_model.sv
+++ b/tb/rqs_model.sv
@@ -9,6 +9,11 @@
   localparam int RAY_IDS = 32768;
   localparam longint FOREVER = 64'h7fff_ffff_ffff_ffff;
 
+  // REGISTER RESET VALUES
+  localparam int          RESET_THRESHOLD = 8;
+  localparam int          RESET_AGE_LIMIT = 16;
+  localparam logic [31:0] RESET_SEED = 32'h0;
+
   typedef enum int {LIST_FILL, LIST_DISPLACE, LIST_AGE} list_kind_t;
   typedef enum int {BUCKET_FREE, BUCKET_OPEN, BUCKET_ISSUING} bucket_state_t;
 
@@ -80,7 +85,7 @@
   // which the bench does when it sees the list's fetch.
 
   class rqs_bucket_model;
-    int          threshold = 16;
+    int          threshold = RESET_THRESHOLD;
     rqs_bucket   buckets[MODEL_BANKS * MODEL_SETS * MODEL_WAYS];
     rqs_waiting  waiting[MODEL_BANKS][$];
     rqs_list     issued[$];
@@ -343,9 +348,9 @@
     bit          quiet = 0;
 
     function new();
-      seed_value.push_back(32'h0);
+      seed_value.push_back(RESET_SEED);
       seed_until.push_back(FOREVER);
-      threshold_value.push_back(16);
+      threshold_value.push_back(RESET_THRESHOLD);
       threshold_from.push_back(0);
       threshold_until.push_back(FOREVER);
     endfunction
--- a/tb/rqs_tb.sv
+++ b/tb/rqs_tb.sv
@@ -155,11 +155,15 @@
 
   // REGISTER SHADOWS
 
-  int          shadow_threshold = 16;
-  int          shadow_age_limit = 63;
-  logic [31:0] shadow_seed = 32'h0;
+  int          shadow_threshold = RESET_THRESHOLD;
+  int          shadow_age_limit = RESET_AGE_LIMIT;
+  logic [31:0] shadow_seed = RESET_SEED;
   longint      config_window;                 // clk cycles for a write to reach every bank
 
+  // Cases run at the longest age limit unless they lower it themselves. At
+  // the reset value the workload's buckets would age out before they fill.
+  localparam int CASE_AGE_LIMIT = 63;
+
   // REQUEST PORTS
   // Each port has a queue of requests, each with a number of idle cycles
   // before it is offered. Valid and data are held until the transfer.
@@ -263,6 +267,8 @@
   bit     apb_reset_recent = 0;
   longint release_edge = 0;                   // first edge that sampled rst_n high after a core reset
   longint all_ready_edge = 0;                 // first edge with every reqN_ready high after the core reset acted, 0: none
+  bit     ready_seen = 0;                     // every ready high since the core reset acted
+  longint ready_edge = 0;
 
   always @(negedge rst_n) begin
     reset_edges = 0;
@@ -270,6 +276,7 @@
     core_waiting = 1;
     core_reset_done = 0;
     all_ready_edge = 0;
+    ready_seen = 0;
   end
 
   always @(posedge clk) begin
@@ -309,6 +316,10 @@
       core_waiting = 0;
     end
     if (all_ready_edge == 0 && rst_n && reset_edges >= 5 && req_ready == 4'hf) all_ready_edge = cycle;
+    if (!ready_seen && rst_n && reset_edges >= 5 && req_ready == 4'hf) begin
+      ready_seen = 1;
+      ready_edge = cycle;
+    end
 
     // four-state simulators only
     if (checks_on && rst_n && $isunknown({req_ready, fetch_valid, dispatch_valid}))
@@ -345,7 +356,7 @@
         collect_predictions();
         if (age_out_limit >= 0) begin
           model.age_out_node(port_node[p][0], sb.seed_now());
-          collect_aged(age_out_limit);
+          collect_aged(age_out_limit, cycle);
         end
       end
     end
@@ -370,17 +381,17 @@
   // A bucket of age a has been open more than 16(a - 1) cycles, and an
   // eligible one starts issuing within 160 cycles once its bank has room
 
-  function automatic void collect_aged(int limit);
+  function automatic void collect_aged(int limit, longint taken);
     rqs_expect item;
     while (model.issued.size() > 0) begin
       rqs_list list;
       list = model.issued.pop_front();
       item = sb.expect_list(list, exact_rays, ordered_lists, expect_window, case_name);
-      item.not_before = cycle + 16 * (limit - 1) + 1;
-      item.deadline = cycle + 16 * (limit + 1) + 160 + age_out_room;
+      item.not_before = taken + 16 * (limit - 1) + 1;
+      item.deadline = taken + 16 * (limit + 1) + 160 + age_out_room;
       if (age_ticks) begin
-        if (next_tick(cycle) <= cycle + 8) fail("request taken within 8 edges of an age tick");
-        item.reference = next_tick(cycle) + 16 * (limit - 1);
+        if (next_tick(taken) <= taken + 8) fail("request taken within 8 edges of an age tick");
+        item.reference = next_tick(taken) + 16 * (limit - 1);
         item.not_before = item.reference + 9 - list.bank;
         item.not_after = item.not_before + MODEL_SETS;   // one scan round, and an edge for the synchronizer
         item.deadline = item.not_after + 200;
@@ -657,11 +668,11 @@
     #(pclk_period_ns * (0.05 + 0.9 * real'(random_below(1000)) / 1000.0));
     apb_reset_recent = 1;
     presetn = 1'b0;
-    shadow_threshold = 16;
-    shadow_age_limit = 63;
-    shadow_seed = 32'h0;
-    sb.threshold_begin(16);
-    sb.seed_begin(32'h0);
+    shadow_threshold = RESET_THRESHOLD;
+    shadow_age_limit = RESET_AGE_LIMIT;
+    shadow_seed = RESET_SEED;
+    sb.threshold_begin(RESET_THRESHOLD);
+    sb.seed_begin(RESET_SEED);
     #(pclk_period_ns * low_cycles);
     presetn = 1'b1;
     sb.threshold_end(cycle + config_window + 3 * 8);
@@ -922,6 +933,7 @@
       "resets":     test_resets();
       "sweep":      test_sweep();
       "apb":        test_apb();
+      "defaults":   test_defaults();
       default:      fail({"no test named ", test_name});
     endcase
     case_name = "end";
@@ -933,14 +945,15 @@
 
   // TESTS
 
-  // Every case starts from an idle core with the named threshold and
-  // predicted lists, and ends with its open buckets flushed.
+  // Every case starts from an idle core with the named threshold, the case
+  // age limit and predicted lists, and ends with its open buckets flushed.
   task automatic begin_case(string name, int threshold, bit predicted = 1);
     case_name = name;
     note({"case ", name});
     model_on = 0;
     sb.exact_mode = 0;
     if (shadow_threshold != threshold) set_threshold(threshold);
+    if (shadow_age_limit != CASE_AGE_LIMIT) set_age_limit(CASE_AGE_LIMIT);
     model.reset();
     model.threshold = threshold;
     model_on = predicted;
@@ -2101,12 +2114,15 @@
   endtask
 
   // Checks the rise of ready after rst_n rose, and that a request offered
-  // in the first cycle after the reset is taken
+  // in the first cycle after the reset is taken. Ready counts from the first
+  // edge at which every port showed it, because under traffic the ports can
+  // be full again before this task starts to look.
   task automatic after_core_reset(string what, int limit = 200);
     longint start;
     start = cycle;
-    wait_ready(limit, what);
-    note($sformatf("ready %0d cycles after rst_n rose (%s)", cycle - start, what));
+    while (!ready_seen && cycle - start <= limit) @(posedge clk);
+    if (!ready_seen) fail($sformatf("reqN_ready not high within %0d cycles %s", limit, what));
+    else note($sformatf("ready %0d cycles after rst_n rose (%s)", ready_edge - release_edge, what));
   endtask
 
   task automatic test_resets();
@@ -2151,9 +2167,9 @@
       wait_cycles(200);
       traffic_off();
     end
-    if (shadow_threshold != 16) fail("threshold shadow not at its default");
-    model.threshold = 16;
-    check_threshold(16, "APB resets in traffic");
+    if (shadow_threshold != RESET_THRESHOLD) fail("threshold shadow not at its reset value");
+    model.threshold = RESET_THRESHOLD;
+    check_threshold(RESET_THRESHOLD, "APB resets in traffic");
     check_seed("APB resets in traffic");
 
     // write 4 then an APB reset alone: the defaults must still be sent
@@ -2161,7 +2177,7 @@
     apb_reset(4.0);
     apb_first_access(12'h000);
     settle();
-    check_threshold(16, "a write of 4 and an APB reset");
+    check_threshold(RESET_THRESHOLD, "a write of 4 and an APB reset");
 
     // both resets, rst_n released first and then presetn, and the other way
     for (int round = 0; round < 4; round++) begin
@@ -2176,7 +2192,7 @@
       after_core_reset($sformatf("both resets, round %0d", round), 400);
       wait_cycles(200);
       traffic_off();
-      check_threshold(16, $sformatf("both resets, round %0d", round));
+      check_threshold(RESET_THRESHOLD, $sformatf("both resets, round %0d", round));
     end
     check_seed("both resets");
 
@@ -2207,7 +2223,7 @@
           #(pclk_period_ns * real'(step) / 2.0);
           apb_reset(4.0);
           apb_first_access(12'h000);
-          expected = 16;
+          expected = RESET_THRESHOLD;
           wait_cycles(int'(config_window) + 8);
         end else begin
           #(pclk_period_ns * real'(step) / 2.0);
@@ -2217,7 +2233,7 @@
           join
           after_core_reset(case_name, 400);
           settle();
-          expected = 16;
+          expected = RESET_THRESHOLD;
         end
         check_threshold(expected, case_name);
       end
@@ -2325,7 +2341,7 @@
     apb_reset(6.0);
     apb_first_access(12'h008);
     settle();
-    check_threshold(16, case_name);
+    check_threshold(RESET_THRESHOLD, case_name);
 
     // An access to an unmapped address from the release of the APB reset:
     // its error may only show in the cycle that ends it.
@@ -2337,4 +2353,78 @@
     apb_check(12'h000);
   endtask
 
+  // DEFAULTS
+  // Nothing is written over APB in this run, so the core must work with the
+  // registers' reset values from its first request on.
+
+  task automatic expect_reset_value(logic [11:0] address, string name, logic [31:0] value);
+    logic [31:0] read_data;
+    bit          failed;
+    apb_access(1'b0, address, 32'h0, read_data, failed);
+    if (failed || read_data !== value)
+      fail($sformatf("%s reads %0d (apb_pslverr %b) after the APB reset, expected %0d",
+                     name, read_data, failed, value));
+  endtask
+
+  // The bucket that the ray taken at edge taken opened is expected to age
+  // out at the limit, in the window after the tick that brings it there
+  function automatic void expect_age_out(logic [33:0] node, longint taken, int limit);
+    model.age_out_node(node, sb.seed_now());
+    collect_aged(limit, taken);
+  endfunction
+
+  // Requests sent at an edge are taken one a cycle from the next edge on.
+  // Waits for the edge that puts the take of request number first on the
+  // third edge after an age tick, well clear of the tick that follows.
+  task automatic wait_before_tick(int first);
+    wait_cycles(int'(next_tick(cycle + first) + 2 - first - cycle));
+  endtask
+
+  task automatic test_defaults();
+    logic [33:0] nodes [4];
+    int          rays [4][20];
+    int          lone [4];
+
+    case_name = "register reset values";
+    expect_reset_value(12'h000, "THRESHOLD", RESET_THRESHOLD);
+    expect_reset_value(12'h004, "AGE_LIMIT", RESET_AGE_LIMIT);
+    expect_reset_value(12'h008, "HASH_SEED", RESET_SEED);
+
+    case_name = "first traffic at the reset values";
+    model.reset();
+    model.threshold = RESET_THRESHOLD;
+    model_on = 1;
+    sb.exact_mode = 1;
+    exact_rays = 1;
+    ordered_lists = 1;
+    expect_window = 300;
+    age_ticks = 1;
+
+    // 20 rays of one node on each port and bank: two full lists at the
+    // threshold, then a bucket of the last four that ages out at the limit
+    for (int b = 0; b < 4; b++) nodes[b] = fresh_node(b, random_below(MODEL_SETS));
+    wait_before_tick(2 * RESET_THRESHOLD);
+    for (int i = 0; i < 20; i++)
+      for (int b = 0; b < 4; b++) rays[b][i] = send(b, nodes[b]);
+    wait_sent();
+    for (int b = 0; b < 4; b++)
+      expect_age_out(nodes[b], sb.ray_taken[rays[b][2 * RESET_THRESHOLD]], RESET_AGE_LIMIT);
+    wait_expected(16 * (RESET_AGE_LIMIT + 2) + 300);
+
+    // one ray to a fresh node in each bank, alone in its bucket
+    case_name = "lone bucket at the reset age limit";
+    for (int b = 0; b < 4; b++) nodes[b] = fresh_node(b, random_below(MODEL_SETS));
+    wait_before_tick(0);
+    for (int b = 0; b < 4; b++) lone[b] = send(b, nodes[b]);
+    wait_sent();
+    for (int b = 0; b < 4; b++) expect_age_out(nodes[b], sb.ray_taken[lone[b]], RESET_AGE_LIMIT);
+    wait_expected(16 * (RESET_AGE_LIMIT + 2) + 300);
+
+    for (int b = 0; b < 4; b++)
+      note($sformatf("bank %0d: aged-out fetches %0d to %0d cycles after the tick", b, sb.offset_low[b], sb.offset_high[b]));
+    age_ticks = 0;
+    model_on = 0;
+    sb.exact_mode = 0;
+  endtask
+
 endmodule
