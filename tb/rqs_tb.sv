`timescale 1ns/1ps

module rqs_tb;

  import rqs_model::*;

  // CLOCKS

  real    period_ns = 1.25;
  real    pclk_period_ns = 10.0;
  real    pclk_phase_ns = 3.37;                  // keeps pclk edges off the clk grid
  logic   clk = 1'b0;
  logic   pclk = 1'b0;
  longint cycle = 0;
  longint pclk_cycle = 0;
  realtime clk_edge_time = 0;
  realtime pclk_edge_time = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  initial begin
    #(pclk_phase_ns);
    forever begin
      pclk = 1'b1;
      #(pclk_period_ns / 2.0) pclk = 1'b0;
      #(pclk_period_ns / 2.0);
    end
  end

  // DESIGN

  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic [3:0]   req_valid = '0;
  logic [63:0]  req_data [4];
  logic [3:0]   req_ready;
  logic         fetch_valid;
  logic [33:0]  fetch_node;
  logic         fetch_ready = 1'b1;
  logic         dispatch_valid;
  logic         dispatch_last;
  logic [127:0] dispatch_data;
  logic         dispatch_ready = 1'b1;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [8:0]   scan_out;

  rqs_sorter dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .req0_valid     (req_valid[0]),
    .req0_data      (req_data[0]),
    .req0_ready     (req_ready[0]),
    .req1_valid     (req_valid[1]),
    .req1_data      (req_data[1]),
    .req1_ready     (req_ready[1]),
    .req2_valid     (req_valid[2]),
    .req2_data      (req_data[2]),
    .req2_ready     (req_ready[2]),
    .req3_valid     (req_valid[3]),
    .req3_data      (req_data[3]),
    .req3_ready     (req_ready[3]),
    .fetch_valid    (fetch_valid),
    .fetch_node     (fetch_node),
    .fetch_ready    (fetch_ready),
    .dispatch_valid (dispatch_valid),
    .dispatch_last  (dispatch_last),
    .dispatch_data  (dispatch_data),
    .dispatch_ready (dispatch_ready),
    .pclk           (pclk),
    .presetn        (presetn),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (9'h0),
    .scan_out       (scan_out)
  );

  // RANDOM NUMBERS
  // A local generator, so that a seed gives the same run in every simulator

  logic [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // SCOREBOARD AND MODEL

  rqs_scoreboard   sb;
  rqs_bucket_model model;
  bit              model_on = 0;              // every list must be predicted
  bit              exact_rays = 1;            // predicted lists fix their slot order
  bit              ordered_lists = 1;         // lists of one bank keep the model's order
  longint          expect_window = 300;
  int              max_fill_latency = 0;      // 0: not checked outside the latency run
  int              age_out_limit = -1;        // each request's bucket is expected to age out
  longint          age_out_room = 0;          // cycles that such lists may wait for room
  string           test_name = "workload";
  string           case_name = "start";
  int              seed = 1;
  longint          cycle_limit = 400000;

  initial begin
    sb = new();
    model = new();
  end

  function automatic void note(string text);
    $display("cycle %0d: %s", cycle, text);
  endfunction

  function automatic void fail(string text);
    sb.error({case_name, ": ", text});
  endfunction

  // REGISTER SHADOWS

  int          shadow_threshold = 16;
  int          shadow_age_limit = 63;
  logic [31:0] shadow_seed = 32'h0;
  longint      config_window;                 // clk cycles for a write to reach every bank

  // REQUEST PORTS
  // Each port has a queue of requests, each with a number of idle cycles
  // before it is offered. Valid and data are held until the transfer.

  int          port_ray [4][$];
  logic [33:0] port_node [4][$];
  int          port_gap [4][$];
  int          port_idle [4];
  bit          taken [4];
  longint      takes = 0;
  longint      port_takes [4];
  int          generator = 0;                 // traffic made on the fly
  localparam int GEN_NONE = 0;
  localparam int GEN_WORKLOAD = 1;
  localparam int GEN_RANDOM = 2;
  localparam int GEN_AGEOUT = 3;
  localparam int GEN_SETS = 4;

  function automatic int send(int port, logic [33:0] node, int gap = 0);
    int ray;
    ray = sb.allocate_ray();
    port_ray[port].push_back(ray);
    port_node[port].push_back(node);
    port_gap[port].push_back(gap);
    return ray;
  endfunction

  function automatic bit ports_empty();
    return ports_empty_of(4'hf);
  endfunction

  function automatic bit ports_empty_of(logic [3:0] ports);
    for (int p = 0; p < 4; p++)
      if (ports[p] && port_ray[p].size() != 0) return 0;
    return 1;
  endfunction

  // READY DRIVERS

  int fetch_ready_percent = 100;
  int dispatch_ready_percent = 100;
  int fetch_pulse_period = 0;                 // one ready cycle in so many, 0: off

  initial begin
    for (int p = 0; p < 4; p++) begin
      req_data[p] = '0;
      port_idle[p] = 0;
      taken[p] = 0;
      port_takes[p] = 0;
    end
    forever begin
      @(posedge clk);
      #(period_ns * 0.25);
      drive_ports();
      if (fetch_pulse_period > 0) fetch_ready = (cycle % fetch_pulse_period) == 0;
      else fetch_ready = chance(fetch_ready_percent);
      dispatch_ready = chance(dispatch_ready_percent);
    end
  end

  function automatic void drive_ports();
    for (int p = 0; p < 4; p++) begin
      if (taken[p]) begin
        void'(port_ray[p].pop_front());
        void'(port_node[p].pop_front());
        void'(port_gap[p].pop_front());
        req_valid[p] = 1'b0;
        taken[p] = 0;
      end
      if (req_valid[p]) continue;
      if (port_ray[p].size() == 0 && generator != GEN_NONE) generate_request(p);
      if (port_ray[p].size() == 0) continue;
      if (port_idle[p] < port_gap[p][0]) begin
        port_idle[p]++;
        continue;
      end
      port_idle[p] = 0;
      req_valid[p] = 1'b1;
      req_data[p] = {15'(random32()), port_node[p][0], 15'(port_ray[p][0])};
    end
  endfunction

  // MONITORS

  longint reset_edges = 0;                    // edges since rst_n last fell
  bit     reset_touched = 1;                  // rst_n was low since the last edge
  bit     core_waiting = 1;                   // core reset seen, no ready high since
  bit     core_reset_done = 0;
  bit     checks_on = 0;
  bit     previous_fetch_valid = 0;
  bit     previous_fetch_ready = 0;
  logic [33:0] previous_fetch_node;
  bit     previous_dispatch_valid = 0;
  bit     previous_dispatch_ready = 0;
  bit     previous_dispatch_last;
  logic [127:0] previous_dispatch_data;
  longint last_progress = 0;
  bit     record_fetch_banks = 0;
  int     fetch_banks [$];
  longint presetn_edges = 0;
  bit     apb_reset_recent = 0;

  always @(negedge rst_n) begin
    reset_edges = 0;
    reset_touched = 1;
    core_waiting = 1;
    core_reset_done = 0;
  end

  always @(posedge clk) begin
    cycle++;
    sb.now = cycle;
    clk_edge_time = $realtime;
    reset_edges++;
    if (!rst_n) reset_touched = 1;
    core_monitor();
    reset_touched = !rst_n;
  end

  // The core's contents are gone once the reset has acted, at the fifth
  // edge after rst_n fell. Transfers before that are lost with them.
  function automatic void clear_core();
    sb.core_reset();
    if (model_on) model.reset();
    core_reset_done = 1;
    checks_on = 1;
  endfunction

  function automatic void core_monitor();
    bit outputs_free;
    outputs_free = checks_on && !reset_touched;

    // core reset: outputs low from the fourth edge after rst_n fell
    if (core_waiting && reset_edges >= 5) begin
      if ((!rst_n && req_ready != 4'h0) || fetch_valid || dispatch_valid)
        fail($sformatf("ready or valid high %0d edges after rst_n fell (ready %b fetch %b dispatch %b)",
                       reset_edges - 1, req_ready, fetch_valid, dispatch_valid));
      if (!core_reset_done) clear_core();
    end
    if (core_waiting && req_ready != 4'h0 && rst_n) begin
      if (!core_reset_done) clear_core();
      core_waiting = 0;
    end

    // four-state simulators only
    if (checks_on && rst_n && $isunknown({req_ready, fetch_valid, dispatch_valid}))
      fail("unknown ready or valid after reset");

    // held valid and data
    if (outputs_free && previous_fetch_valid && !previous_fetch_ready &&
        (!fetch_valid || fetch_node != previous_fetch_node))
      fail("fetch_valid or fetch_node changed before the transfer");
    if (outputs_free && previous_dispatch_valid && !previous_dispatch_ready &&
        (!dispatch_valid || dispatch_data != previous_dispatch_data ||
         dispatch_last != previous_dispatch_last))
      fail("dispatch word changed before the transfer");
    previous_fetch_valid = fetch_valid;
    previous_fetch_ready = fetch_ready;
    previous_fetch_node = fetch_node;
    previous_dispatch_valid = dispatch_valid;
    previous_dispatch_ready = dispatch_ready;
    previous_dispatch_data = dispatch_data;
    previous_dispatch_last = dispatch_last;

    if (!checks_on) return;

    // requests
    for (int p = 0; p < 4; p++) begin
      taken[p] = req_valid[p] && req_ready[p];
      if (!taken[p]) continue;
      takes++;
      port_takes[p]++;
      last_progress = cycle;
      sb.take(p, port_ray[p][0], port_node[p][0]);
      if (model_on) begin
        model.request(port_ray[p][0], port_node[p][0], sb.seed_now());
        collect_predictions();
        if (age_out_limit >= 0) begin
          model.age_out_node(port_node[p][0], sb.seed_now());
          collect_aged(age_out_limit);
        end
      end
    end

    // lists
    if (fetch_valid && sb.outstanding_count == 0 && reset_edges >= 5)
      fail($sformatf("fetch of node %09h with no ray outstanding", fetch_node));
    sb.list_done = 0;
    sb.dispatch_edge(dispatch_valid, dispatch_ready, dispatch_last, dispatch_data);
    if (fetch_valid && fetch_ready) begin
      last_progress = cycle;
      if (record_fetch_banks) fetch_banks.push_back(hash_bank(fetch_node, sb.seed_now()));
      if (model_on)
        model.free_list(fetch_node);
    end
    sb.fetch_edge(fetch_valid, fetch_ready, fetch_node);
    if (dispatch_valid && dispatch_ready) last_progress = cycle;
    if (model_on) collect_predictions();
    sb.check_deadlines();
  endfunction

  // A bucket of age a has been open more than 16(a - 1) cycles, and an
  // eligible one starts issuing within 160 cycles once its bank has room

  function automatic void collect_aged(int limit);
    rqs_expect item;
    while (model.issued.size() > 0) begin
      rqs_list list;
      list = model.issued.pop_front();
      item = sb.expect_list(list, exact_rays, ordered_lists, expect_window, case_name);
      item.not_before = cycle + 16 * (limit - 1) + 1;
      item.deadline = cycle + 16 * (limit + 1) + 160 + age_out_room;
    end
  endfunction

  function automatic void collect_predictions();
    rqs_expect item;
    while (model.issued.size() > 0) begin
      rqs_list list;
      list = model.issued.pop_front();
      item = sb.expect_list(list, exact_rays, ordered_lists, expect_window, case_name);
      item.max_latency = max_fill_latency;
    end
  endfunction

  // Core outputs change only at a clk edge, also when rst_n moves
  always @(req_ready or fetch_valid or fetch_node or dispatch_valid or dispatch_last or dispatch_data) begin
    if (checks_on && $realtime != clk_edge_time)
      fail($sformatf("a core output changed at %0.3f ns, between clk edges", $realtime));
  end

  always @(apb_prdata or apb_pready or apb_pslverr) begin
    if (checks_on && $realtime != pclk_edge_time)
      fail($sformatf("an APB output changed at %0.3f ns, between pclk edges", $realtime));
  end

  always @(negedge presetn) presetn_edges = 0;

  always @(posedge pclk) begin
    pclk_cycle++;
    pclk_edge_time = $realtime;
    if (!presetn) begin
      presetn_edges++;
      if (checks_on && presetn_edges >= 3 && (apb_pready || apb_pslverr))
        fail("apb_pready or apb_pslverr high in the APB reset");
    end
    if (checks_on && apb_pslverr && !(apb_pready && apb_psel && apb_penable))
      fail($sformatf("apb_pslverr high with apb_pready %b, apb_psel %b and apb_penable %b",
                     apb_pready, apb_psel, apb_penable));
  end

  // WATCHDOG

  initial begin
    void'($value$plusargs("cycles=%d", cycle_limit));
    forever begin
      @(posedge clk);
      if (cycle > cycle_limit) begin
        fail($sformatf("watchdog: run passed %0d cycles", cycle_limit));
        finish_run();
      end
      if (sb.errors > 40) begin
        $display("too many errors, run stopped");
        finish_run();
      end
    end
  end

  // WAITS

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_sent(int limit = 20000, logic [3:0] ports = 4'hf);
    longint start;
    start = cycle;
    while (!ports_empty_of(ports) || (req_valid & ports) != 4'h0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail("requests not taken in time");
        return;
      end
    end
    @(posedge clk);
  endtask

  task automatic wait_expected(int limit = 5000);
    longint start;
    start = cycle;
    while (sb.expected.size() != 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%0d expected lists still missing", sb.expected.size()));
        return;
      end
    end
    wait_cycles(4);
  endtask

  task automatic wait_ready(int limit, string what);
    longint start;
    start = cycle;
    while (req_ready != 4'hf) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("reqN_ready not high within %0d cycles %s", limit, what));
        return;
      end
    end
  endtask

  // APB

  realtime apb_skew = 2.5;
  int      apb_waits;
  longint  apb_end_cycle;                     // last clk edge before the access ended

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit failed, input bit at_once = 0);
    if (!at_once) begin
      @(posedge pclk);
      #(apb_skew);
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #(apb_skew);
    apb_penable = 1'b1;
    apb_waits = 0;
    forever begin
      @(negedge pclk);
      if (apb_pready) break;
      @(posedge pclk);
      apb_waits++;
      if (apb_waits > 50) begin
        fail("APB access never ended");
        break;
      end
    end
    read_data = apb_prdata;
    failed = apb_pslverr;
    @(posedge pclk);
    apb_end_cycle = cycle;
    #(apb_skew);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    if (apb_waits != 0 && !apb_reset_recent)
      fail($sformatf("APB access took %0d wait states", apb_waits));
  endtask

  function automatic bit register_ok(logic [11:0] address, logic [31:0] value);
    case (address)
      12'h000: return value >= 1 && value <= 16;
      12'h004: return value <= 63;
      12'h008: return 1;
      default: return 0;
    endcase
  endfunction

  function automatic logic [31:0] shadow(logic [11:0] address);
    case (address)
      12'h000: return 32'(shadow_threshold);
      12'h004: return 32'(shadow_age_limit);
      12'h008: return shadow_seed;
      default: return 32'h0;
    endcase
  endfunction

  // A write whose outcome follows from the register map. Requests may see
  // the new seed from the start of the access and the old one until 12 pclk
  // cycles after its end. With at_once the setup phase follows the last
  // access phase directly.
  task automatic apb_write(logic [11:0] address, logic [31:0] value, bit at_once = 0);
    logic [31:0] read_data;
    bit          failed;
    bit          good;
    good = register_ok(address, value);
    if (good && address == 12'h000) sb.threshold_begin(int'(value));
    if (good && address == 12'h008) sb.seed_begin(value);
    apb_access(1'b1, address, value, read_data, failed, at_once);
    if (failed == good)
      fail($sformatf("write of %08h to %03h ended with apb_pslverr %b", value, address, failed));
    if (!good) return;
    case (address)
      12'h000: begin
        shadow_threshold = int'(value);
        sb.threshold_end(apb_end_cycle + config_window);
      end
      12'h004: shadow_age_limit = int'(value);
      12'h008: begin
        shadow_seed = value;
        sb.seed_end(apb_end_cycle + config_window);
      end
      default: ;
    endcase
  endtask

  function automatic bit mapped_address(logic [11:0] address);
    return address == 12'h000 || address == 12'h004 || address == 12'h008;
  endfunction

  task automatic apb_check(logic [11:0] address);
    logic [31:0] read_data;
    bit          failed;
    bit          mapped;
    mapped = mapped_address(address);
    apb_access(1'b0, address, 32'h0, read_data, failed);
    if (failed == mapped)
      fail($sformatf("read of %03h ended with apb_pslverr %b", address, failed));
    if (read_data != shadow(address))
      fail($sformatf("read of %03h gave %08h, expected %08h", address, read_data, shadow(address)));
  endtask

  // The core has the new value once the window has passed
  task automatic settle();
    wait_cycles(int'(config_window) + 2);
  endtask

  // The model's lists are expected before the write, which may act at once
  task automatic set_threshold(int value);
    model.set_threshold(value);
    collect_predictions();
    apb_write(12'h000, 32'(value));
    settle();
  endtask

  task automatic set_age_limit(int value);
    apb_write(12'h004, 32'(value));
    settle();
  endtask

  task automatic set_seed(logic [31:0] value);
    apb_write(12'h008, value);
    settle();
  endtask

  // NODES

  bit used_node [logic [33:0]];

  function automatic logic [33:0] fresh_node(int bank, int set);
    logic [33:0] node;
    do begin
      node = node_at(bank, set, sb.seed_now(), 27'(random32()));
    end while (used_node.exists(node));
    used_node[node] = 1;
    return node;
  endfunction

  function automatic logic [33:0] random_node();
    return fresh_node(random_below(4), random_below(MODEL_SETS));
  endfunction

  // RESETS

  task automatic core_reset(real low_cycles);
    #(period_ns * (0.05 + 0.9 * real'(random_below(1000)) / 1000.0));
    rst_n = 1'b0;
    #(period_ns * low_cycles);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(real low_cycles);
    #(pclk_period_ns * (0.05 + 0.9 * real'(random_below(1000)) / 1000.0));
    apb_reset_recent = 1;
    presetn = 1'b0;
    shadow_threshold = 16;
    shadow_age_limit = 63;
    shadow_seed = 32'h0;
    sb.threshold_begin(16);
    sb.seed_begin(32'h0);
    #(pclk_period_ns * low_cycles);
    presetn = 1'b1;
    sb.threshold_end(cycle + config_window + 3 * 8);
    sb.seed_end(cycle + config_window + 3 * 8);
  endtask

  // An access whose setup phase is sampled at the first pclk edge after
  // presetn rose ends by the fourth edge
  task automatic apb_first_access(logic [11:0] address);
    logic [31:0] read_data;
    bit          failed;
    apb_psel = 1'b0;
    apb_access(1'b0, address, 32'h0, read_data, failed, 1);
    if (apb_waits > 2) fail($sformatf("first APB access after reset took %0d wait states", apb_waits));
    if (failed == mapped_address(address) || read_data != shadow(address))
      fail($sformatf("first read of %03h after the APB reset gave %08h (error %b)", address, read_data, failed));
    apb_reset_recent = 0;
  endtask

  // With +start=short both resets are held for their minimum length only,
  // which from a random start state is the case that the reset must cover.
  // The design's own assertions judge state that only a reset makes legal, so
  // they are off until the first reset has reached every register.
  task automatic start_up();
    string start = "long";
    void'($value$plusargs("start=%s", start));
    $assertoff;
    rst_n = 1'b0;
    presetn = 1'b0;
    if (start == "short") begin
      #(period_ns * 4.0 + 0.01);
      rst_n = 1'b1;
      #(pclk_period_ns * 4.0 - period_ns * 4.0);
      presetn = 1'b1;
      wait_ready(200, "after the first reset");
      settle();
    end else begin
      wait_cycles(40);
      #(pclk_period_ns * 0.3);
      presetn = 1'b1;
      wait_cycles(20);
      #(period_ns * 0.4);
      rst_n = 1'b1;
      wait_ready(200, "after the first reset");
    end
    $asserton;
    apb_reset_recent = 0;
  endtask

  // FLUSH
  // An age limit of 0 makes every open bucket issue

  task automatic flush(int limit = 4000);
    int     kept_age_limit;
    longint kept_window;
    kept_window = expect_window;
    expect_window = limit;
    wait_sent();
    wait_cycles(60);
    kept_age_limit = shadow_age_limit;
    if (model_on) begin
      model.age_out_all();
      collect_predictions();
    end
    apb_write(12'h004, 32'h0);
    settle();
    begin
      longint start;
      start = cycle;
      while (sb.outstanding_count != 0 || sb.expected.size() != 0) begin
        @(posedge clk);
        if (cycle - start > limit) begin
          fail($sformatf("flush left %0d rays and %0d expected lists", sb.outstanding_count, sb.expected.size()));
          sb.final_check();
          break;
        end
      end
    end
    set_age_limit(kept_age_limit);
    expect_window = kept_window;
  endtask

  // TRAFFIC GENERATORS
  // Workload: port p sends its k-th request to bank (p + k) mod 4, so the
  // four requests of a cycle meet four banks. Each bank keeps 16 nodes open,
  // at most two in a set, and every node gets exactly the threshold.

  logic [33:0] slot_node [4][16];
  int          slot_left [4][16];
  int          slot_set [4][16];
  int          slot_pointer [4];
  int          set_users [4][MODEL_SETS];
  int          warm_slot [4];
  int          warm_left [4];
  longint      port_step [4];
  int          workload_threshold = 16;
  int          workload_slots = 16;           // open nodes of each bank
  bit          ageout_nodes = 0;              // nodes get fewer requests than the threshold

  function automatic int pick_set(int bank);
    int set;
    do set = random_below(MODEL_SETS); while (set_users[bank][set] >= 2);
    return set;
  endfunction

  function automatic int node_quota();
    if (ageout_nodes) return 1 + random_below(workload_threshold > 2 ? workload_threshold - 1 : 1);
    return workload_threshold;
  endfunction

  function automatic void start_generator(int kind);
    for (int b = 0; b < 4; b++) begin
      for (int s = 0; s < MODEL_SETS; s++) set_users[b][s] = 0;
      for (int i = 0; i < workload_slots; i++) begin
        slot_set[b][i] = pick_set(b);
        set_users[b][slot_set[b][i]]++;
        slot_node[b][i] = fresh_node(b, slot_set[b][i]);
        slot_left[b][i] = node_quota();
      end
      slot_pointer[b] = 0;
      warm_slot[b] = workload_slots - 1;
      warm_left[b] = (kind == GEN_WORKLOAD) ? warm_slot[b] % workload_threshold : 0;
    end
    for (int p = 0; p < 4; p++) port_step[p] = 0;
    generator = kind;
  endfunction

  // Before the rotation starts, slot i is given i mod threshold requests,
  // so that the nodes of a bank fill one at a time rather than together.
  function automatic logic [33:0] bank_next(int bank);
    int          slot;
    logic [33:0] node;
    if (warm_slot[bank] > 0) begin
      while (warm_slot[bank] > 0 && warm_left[bank] == 0) begin
        warm_slot[bank]--;
        warm_left[bank] = warm_slot[bank] % workload_threshold;
      end
    end
    if (warm_slot[bank] > 0) begin
      slot = warm_slot[bank];
      warm_left[bank]--;
    end else begin
      slot = slot_pointer[bank];
      slot_pointer[bank] = (slot_pointer[bank] + 1) % workload_slots;
    end
    node = slot_node[bank][slot];
    slot_left[bank][slot]--;
    if (slot_left[bank][slot] == 0) begin
      set_users[bank][slot_set[bank][slot]]--;
      slot_set[bank][slot] = pick_set(bank);
      set_users[bank][slot_set[bank][slot]]++;
      slot_node[bank][slot] = fresh_node(bank, slot_set[bank][slot]);
      slot_left[bank][slot] = node_quota();
    end
    return node;
  endfunction

  // random traffic: a pool of nodes, replaced now and then
  logic [33:0] pool [64];
  int          pool_size = 64;
  int          valid_percent = 100;
  int          hot_sets = 0;                    // 0: every set, else so many sets of bank 0

  function automatic void fill_pool();
    for (int i = 0; i < pool_size; i++) pool[i] = pool_node();
  endfunction

  function automatic logic [33:0] pool_node();
    if (hot_sets > 0 && chance(50)) return fresh_node(0, random_below(hot_sets));
    return random_node();
  endfunction

  // set traffic: distinct nodes in a few sets of one bank, two rays each
  int          set_traffic_sets = 8;
  logic [33:0] set_traffic_node;
  int          set_traffic_left = 0;

  function automatic void generate_request(int port);
    logic [33:0] node;
    case (generator)
      GEN_WORKLOAD, GEN_AGEOUT: begin
        node = bank_next(int'((port + port_step[port]) % 4));
        port_step[port]++;
        void'(send(port, node));
      end
      GEN_RANDOM: begin
        int index;
        index = random_below(pool_size);
        if (chance(3)) pool[index] = pool_node();
        void'(send(port, pool[index], chance(valid_percent) ? 0 : 1 + random_below(3)));
      end
      GEN_SETS: begin
        if (port != 0) return;
        if (set_traffic_left == 0) begin
          set_traffic_node = fresh_node(0, random_below(set_traffic_sets));
          set_traffic_left = 2;
        end
        set_traffic_left--;
        void'(send(0, set_traffic_node));
      end
      default: ;
    endcase
  endfunction

  task automatic stop_generator();
    generator = GEN_NONE;
    wait_sent();
  endtask

  // THROUGHPUT

  task automatic measure(string figure, int warm, int window);
    longint first_takes;
    longint first_cycle;
    real    rate;
    wait_cycles(warm);
    first_takes = takes;
    first_cycle = cycle;
    if (figure == "requests_per_cycle") $display("FIGURE workload_start_ns %0.1f", $realtime);
    wait_cycles(window);
    rate = real'(takes - first_takes) / real'(cycle - first_cycle);
    if (figure == "requests_per_cycle") $display("FIGURE workload_end_ns %0.1f", $realtime);
    $display("FIGURE %s %0.4f", figure, rate);
    if (generator == GEN_WORKLOAD && rate < 3.99)
      fail($sformatf("sustained workload took %0.4f requests a cycle, below 3.99", rate));
    note($sformatf("%s: %0d requests in %0d cycles", figure, takes - first_takes, cycle - first_cycle));
  endtask

  // RUN END

  function automatic void finish_run();
    if (sb.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", sb.errors);
    $finish;
  endfunction

  // MAIN

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) << 20);
    void'(random32());
    config_window = longint'(12.0 * pclk_period_ns / period_ns) + 1;
    wait (sb != null);
    start_up();
    note($sformatf("test %s, seed %0d, %0d sets a bank", test_name, seed, MODEL_SETS));
    case (test_name)
      "workload":   test_workload();
      "latency":    test_latency();
      "directed_a": test_directed_a();
      "directed_b": test_directed_b();
      "random":     test_random();
      "resets":     test_resets();
      "sweep":      test_sweep();
      "apb":        test_apb();
      default:      fail({"no test named ", test_name});
    endcase
    case_name = "end";
    wait_cycles(20);
    sb.final_check();
    note($sformatf("%0d requests, %0d lists, %0d rays dispatched", takes, sb.lists, sb.rays_dispatched));
    finish_run();
  end

  // TESTS

  // Every case starts from an idle core with the named threshold and
  // predicted lists, and ends with its open buckets flushed.
  task automatic begin_case(string name, int threshold, bit predicted = 1);
    case_name = name;
    note({"case ", name});
    model_on = 0;
    sb.exact_mode = 0;
    if (shadow_threshold != threshold) set_threshold(threshold);
    model.reset();
    model.threshold = threshold;
    model_on = predicted;
    sb.exact_mode = predicted;
    exact_rays = 1;
    ordered_lists = 1;
    expect_window = 300;
    max_fill_latency = 0;
  endtask

  task automatic end_case();
    flush();
    model_on = 0;
    sb.exact_mode = 0;
  endtask

  function automatic int other_set(int avoid);
    int set;
    do set = random_below(MODEL_SETS); while (set == avoid);
    return set;
  endfunction

  // Sends one list of the threshold to a new node and expects it whole
  task automatic check_threshold(int threshold, string what);
    logic [33:0] node;
    case_name = {"threshold after ", what};
    model.reset();
    model.threshold = threshold;
    model_on = 1;
    sb.exact_mode = 1;
    exact_rays = 1;
    ordered_lists = 1;
    expect_window = 120;
    node = random_node();
    for (int i = 0; i < threshold; i++) void'(send(random_below(4), node));
    exact_rays = 0;
    wait_sent();
    wait_expected(400);
    model_on = 0;
    sb.exact_mode = 0;
  endtask

  // Five nodes of one set under the expected seed: the first is displaced
  // at once, which it would not be under another seed.
  task automatic check_seed(string what);
    logic [33:0] nodes [5];
    int          bank;
    int          set;
    case_name = {"seed after ", what};
    model.reset();
    model.threshold = shadow_threshold;
    model_on = 1;
    sb.exact_mode = 1;
    exact_rays = 1;
    expect_window = 150;
    bank = random_below(4);
    set = random_below(MODEL_SETS);
    for (int i = 0; i < 5; i++) nodes[i] = fresh_node(bank, set);
    for (int i = 0; i < 5; i++) void'(send(0, nodes[i], 2));
    wait_sent();
    wait_expected(400);
    flush();
    model_on = 0;
    sb.exact_mode = 0;
  endtask

  // Holds the east end: with the dispatch or fetch port stopped, ports 1 to
  // 3 send lists to banks 1 to 3 until the staging and their landing
  // queues are full and the ports stall, then four one-beat lists of bank 0
  // use up its issue credits. Bank 0's next lists stay in its queues, still
  // issuing. Ports 1 to 3 keep what they could not send until the release.
  task automatic block_east(int threshold, int avoid_set);
    longint seen;
    for (int p = 1; p < 4; p++)
      for (int n = 0; n < 64; n++) begin
        logic [33:0] node;
        node = fresh_node(p, random_below(MODEL_SETS));
        for (int i = 0; i < threshold; i++) void'(send(p, node));
      end
    do begin
      seen = takes;
      wait_cycles(300);
    end while (takes != seen && !ports_empty());
    for (int n = 0; n < 4; n++) begin
      logic [33:0] node;
      node = fresh_node(0, other_set(avoid_set));
      for (int i = 0; i < threshold; i++) void'(send(0, node));
    end
    wait_sent(2000, 4'h1);
    wait_cycles(100);
  endtask

  // Holds every bank at once, with no request left in any of them: with the
  // dispatch port stopped, port b sends 20 one-beat lists of bank b. That is
  // more than the east end holds with every landing queue full, so each
  // bank keeps a few lists in its node queue and has no issue credit left.
  task automatic block_banks(int threshold, int avoid_set);
    for (int b = 0; b < 4; b++)
      for (int n = 0; n < 20; n++) begin
        logic [33:0] node;
        node = fresh_node(b, other_set(avoid_set));
        for (int i = 0; i < threshold; i++) void'(send(b, node));
      end
    wait_sent();
    wait_cycles(100);
  endtask

  // WORKLOAD

  task automatic test_workload();
    begin_case("workload threshold 16", 16);
    exact_rays = 0;
    ordered_lists = 0;
    expect_window = 400;
    workload_threshold = 16;
    start_generator(GEN_WORKLOAD);
    measure("requests_per_cycle", 1000, 10500);
    stop_generator();
    end_case();

    for (int threshold = 12; threshold >= 8; threshold -= 4) begin
      begin_case($sformatf("workload threshold %0d", threshold), threshold);
      exact_rays = 0;
      ordered_lists = 0;
      expect_window = 400;
      workload_threshold = threshold;
      start_generator(GEN_WORKLOAD);
      measure($sformatf("requests_per_cycle_threshold_%0d", threshold), 500, 2000);
      stop_generator();
      end_case();
    end

    begin_case("random traffic", 16, 0);
    fill_pool();
    generator = GEN_RANDOM;
    measure("random_requests_per_cycle", 300, 2000);
    stop_generator();
    end_case();

    begin_case("age-out traffic", 16, 0);
    set_age_limit(1);
    ageout_nodes = 1;
    workload_threshold = 16;
    start_generator(GEN_AGEOUT);
    measure("ageout_requests_per_cycle", 300, 2000);
    stop_generator();
    ageout_nodes = 0;
    end_case();
    set_age_limit(63);
  endtask

  // LATENCY
  // One request at a time, 16 idle cycles apart, so that no other request
  // of the bank is in flight when the last one fills the bucket.

  task automatic test_latency();
    int thresholds [4] = '{1, 8, 9, 16};
    sb.measure_latency = 1;
    foreach (thresholds[t]) begin
      begin_case($sformatf("latency threshold %0d", thresholds[t]), thresholds[t]);
      expect_window = 40 + 17 * thresholds[t];
      max_fill_latency = 12;
      for (int bank = 0; bank < 4; bank++) begin
        for (int port = 0; port < 4; port++) begin
          logic [33:0] node;
          if (thresholds[t] == 16 && port != bank) continue;
          node = fresh_node(bank, random_below(MODEL_SETS));
          for (int i = 0; i < thresholds[t]; i++) void'(send(port, node, 16));
          wait_sent();
          wait_expected();
          wait_cycles(16);
        end
      end
      end_case();
    end
    $display("FIGURE fill_to_fetch_cycles %0d", sb.worst_fill_to_fetch);
    $display("FIGURE fetch_to_dispatch_cycles %0d", sb.worst_fetch_to_dispatch);
    if (sb.latency_lists < 40) fail($sformatf("only %0d lists measured", sb.latency_lists));
  endtask

  // DIRECTED A

  task automatic test_directed_a();
    int thresholds [3] = '{1, 8, 16};

    // R1: one node every cycle, on one port and on four ports
    foreach (thresholds[t]) begin
      logic [33:0] node;
      begin_case($sformatf("R1 one port threshold %0d", thresholds[t]), thresholds[t]);
      node = random_node();
      for (int i = 0; i < 20; i++) void'(send(0, node));
      wait_sent();
      wait_expected();
      end_case();

      begin_case($sformatf("R1 four ports threshold %0d", thresholds[t]), thresholds[t]);
      exact_rays = 0;
      ordered_lists = 0;
      node = random_node();
      for (int i = 0; i < 20; i++) void'(send(i % 4, node));
      wait_sent();
      wait_expected();
      end_case();
    end

    // R2: an insert into the oldest bucket, then a miss that displaces it
    for (int gap = 0; gap < 4; gap++) begin
      logic [33:0] nodes [5];
      int          bank;
      int          set;
      begin_case($sformatf("R2 insert then displacement, gap %0d", gap), 16);
      bank = gap;
      set = random_below(MODEL_SETS);
      for (int i = 0; i < 5; i++) nodes[i] = fresh_node(bank, set);
      for (int i = 0; i < 4; i++) void'(send(0, nodes[i]));
      wait_sent();
      wait_cycles(20);
      void'(send(0, nodes[0]));
      void'(send(0, nodes[4], gap));
      wait_sent();
      wait_expected();
      end_case();
    end

    // R2: opens and displacements back to back on one set
    begin
      logic [33:0] nodes [8];
      begin_case("R2 open and displace back to back", 16);
      for (int i = 0; i < 8; i++) nodes[i] = fresh_node(1, 3);
      for (int i = 0; i < 8; i++) void'(send(0, nodes[i]));
      for (int i = 0; i < 8; i++) void'(send(0, nodes[i]));
      wait_sent();
      wait_expected();
      end_case();
    end

    // R2: a bucket opened in a free way and displaced by the next request
    // while the set's other ways are issuing and held, twice in a row, so
    // that each victim's node comes from the tag write in flight. Way w is
    // freed by a list that leaves before the banks are held. The two
    // victims' nodes are all ones and all zeros above the hashed bits.
    for (int way = 0; way < 4; way++) begin
      logic [33:0] nodes [4][7];
      int          set;
      int          displaced;
      begin_case($sformatf("R2 displaced right after opening, way %0d", way), 2);
      expect_window = 20000;
      set = 9 + way;
      for (int b = 0; b < 4; b++) begin
        for (int i = 0; i < 4; i++) begin
          nodes[b][i] = fresh_node(b, set);
          void'(send(b, nodes[b][i]));
        end
        void'(send(b, nodes[b][way]));
      end
      wait_sent();
      wait_expected();
      dispatch_ready_percent = 0;
      block_banks(2, set);
      for (int b = 0; b < 4; b++)
        for (int i = 0; i < 4; i++)
          if (i != way) void'(send(b, nodes[b][i]));
      wait_sent();
      wait_cycles(20);
      for (int b = 0; b < 4; b++) begin
        nodes[b][4] = node_at(b, set, sb.seed_now(), 27'h7ff_ffff);
        nodes[b][5] = node_at(b, set, sb.seed_now(), 27'h000_0000);
        nodes[b][6] = fresh_node(b, set);
        for (int i = 4; i < 7; i++) void'(send(b, nodes[b][i]));
      end
      wait_sent();
      wait_cycles(100);
      displaced = 0;
      foreach (sb.expected[i]) if (sb.expected[i].kind == LIST_DISPLACE) displaced++;
      if (displaced != 8) fail($sformatf("%0d displacements while the banks were held, 8 planned", displaced));
      dispatch_ready_percent = 100;
      wait_expected(3000);
      end_case();
    end

    // R2: age-outs granted while inserts arrive
    begin
      begin_case("R2 age-out against inserts", 16, 0);
      set_age_limit(1);
      for (int spacing = 1; spacing <= 4; spacing++) begin
        logic [33:0] nodes [4];
        for (int p = 0; p < 4; p++) nodes[p] = fresh_node(p, random_below(MODEL_SETS));
        for (int i = 0; i < 48; i++)
          for (int p = 0; p < 4; p++) void'(send(p, nodes[p], spacing - 1 + (p == 3 ? i % 3 : 0)));
        wait_sent();
      end
      end_case();
      set_age_limit(63);
    end

    // age limit 0 with a new node every cycle: every list is checked for its node
    for (int round = 0; round < 2; round++) begin
      begin_case($sformatf("age limit 0, opens every cycle, threshold %0d", round == 0 ? 16 : 1), round == 0 ? 16 : 1, 0);
      set_age_limit(0);
      for (int i = 0; i < 200; i++) void'(send(i % 4, fresh_node(i % 4, (i / 4) % 2)));
      for (int i = 0; i < 64; i++) void'(send(0, fresh_node(0, 7)));
      wait_sent();
      end_case();
      set_age_limit(63);
    end

    // ports that meet at one bank are served in turn
    begin
      longint first [4];
      longint total;
      begin_case("round robin among ports", 16, 0);
      for (int i = 0; i < 60; i++)
        for (int p = 0; p < 4; p++) void'(send(p, fresh_node(1, random_below(MODEL_SETS))));
      wait_cycles(40);
      for (int p = 0; p < 4; p++) first[p] = port_takes[p];
      wait_cycles(100);
      total = 0;
      for (int p = 0; p < 4; p++) total += port_takes[p] - first[p];
      if (total < 40) fail($sformatf("the bank took only %0d requests in 100 cycles", total));
      for (int p = 0; p < 4; p++)
        if (4 * (port_takes[p] - first[p]) < total - 12 || 4 * (port_takes[p] - first[p]) > total + 12)
          fail($sformatf("port %0d took %0d of %0d requests to one bank", p, port_takes[p] - first[p], total));
      wait_sent();
      end_case();
    end

    // requests one and two behind the open of their node hit the forwarded
    // tag, for nodes of all ones, alternating bits and zeros in every bank
    begin
      logic [26:0] patterns [4] = '{27'h7ff_ffff, 27'h555_5555, 27'h2aa_aaaa, 27'h000_0000};
      int          fills [3] = '{16, 2, 3};
      foreach (fills[f]) begin
        begin_case($sformatf("tag forwarding of every node bit, threshold %0d", fills[f]), fills[f]);
        foreach (patterns[k]) begin
          for (int b = 0; b < 4; b++) begin
            logic [33:0] first;
            logic [33:0] second;
            int          set;
            set = random_below(MODEL_SETS);
            first = node_at(b, set, sb.seed_now(), patterns[k]);
            second = node_at(b, set, sb.seed_now(), ~patterns[k]);
            void'(send(b, first));
            void'(send(b, second));
            void'(send(b, first));
            void'(send(b, second));
            void'(send(b, first));
            void'(send(b, first));
          end
          wait_sent();
          flush();
        end
        end_case();
      end
    end

    // with every bank's landing queue waiting, lists are appended in turn
    begin
      int turns;
      int step;
      begin_case("banks taken in turn at the east end", 1);
      fetch_banks.delete();
      record_fetch_banks = 1;
      for (int i = 0; i < 40; i++)
        for (int p = 0; p < 4; p++) void'(send(p, fresh_node(p, random_below(MODEL_SETS))));
      wait_sent();
      wait_expected();
      record_fetch_banks = 0;
      // either direction of the turn is a round robin
      turns = 0;
      step = (fetch_banks[8] - fetch_banks[7] + 4) % 4;
      if (step != 1 && step != 3) turns++;
      for (int k = 8; k < fetch_banks.size() - 8; k++)
        if ((fetch_banks[k] - fetch_banks[k - 1] + 4) % 4 != step) turns++;
      if (turns != 0) begin
        string text;
        text = "";
        foreach (fetch_banks[k]) text = {text, $sformatf("%0d", fetch_banks[k])};
        fail($sformatf("%0d of %0d lists broke the turn of the banks: %s", turns, fetch_banks.size() - 16, text));
      end
      end_case();
    end

    // With the fetch port held, three lists of bank 0 fill the fetch path
    // and nothing is staged. One list of every bank then fills at one edge,
    // so the four reach the east end together and wait there. Bank 0 was
    // taken last, so its list must leave after the other three.
    begin
      int rays [4];
      string text;
      begin_case("four banks waiting behind a full fetch path", 1);
      fetch_ready_percent = 0;
      for (int i = 0; i < 3; i++) begin
        void'(send(0, fresh_node(0, random_below(MODEL_SETS))));
        wait_sent(200, 4'h1);
        wait_cycles(12);
      end
      fetch_banks.delete();
      record_fetch_banks = 1;
      for (int b = 0; b < 4; b++) rays[b] = send(b, fresh_node(b, random_below(MODEL_SETS)));
      wait_sent();
      wait_cycles(30);
      fetch_ready_percent = 100;
      wait_expected();
      record_fetch_banks = 0;
      text = "";
      foreach (fetch_banks[k]) text = {text, $sformatf("%0d", fetch_banks[k])};
      for (int b = 1; b < 4; b++)
        if (sb.ray_taken[rays[b]] != sb.ray_taken[rays[0]]) fail("the four requests were not taken at one edge");
      if (fetch_banks.size() != 7 || text.substr(0, 2) != "000" || fetch_banks[6] != 0 ||
          fetch_banks[3] == fetch_banks[4] || fetch_banks[3] == fetch_banks[5] || fetch_banks[4] == fetch_banks[5])
        fail($sformatf("banks of the fetches %s, expected 000 then banks 1 to 3 in turn and 0 last", text));
      end_case();
    end

    // victims by opening order in every set: a filled bucket frees way 2,
    // the next node opens there, and the displacements that follow must
    // skip it as the youngest
    begin
      logic [33:0] nodes [4][MODEL_SETS][8];
      begin_case("victim order in every set", 2);
      for (int set = 0; set < MODEL_SETS; set++)
        for (int b = 0; b < 4; b++)
          for (int k = 0; k < 8; k++) nodes[b][set][k] = fresh_node(b, set);
      for (int set = 0; set < MODEL_SETS; set++)
        for (int b = 0; b < 4; b++) begin
          for (int k = 0; k < 4; k++) void'(send(b, nodes[b][set][k]));
          void'(send(b, nodes[b][set][2]));
        end
      wait_sent();
      wait_expected();
      wait_cycles(20);
      for (int set = 0; set < MODEL_SETS; set++)
        for (int b = 0; b < 4; b++)
          for (int k = 4; k < 8; k++) void'(send(b, nodes[b][set][k]));
      wait_sent();
      wait_expected();
      end_case();
    end

    // Every bucket is freed by the read of its own list: the four ways of a
    // set fill and leave, then four new nodes must open in the four free
    // ways, and a fifth must displace the first of them. The new buckets
    // then fill too, so that none ages out later. The sets are taken in
    // order, so no later read of another bucket can free a bucket that its
    // own read left issuing.
    begin
      begin_case("every bucket freed by its own read", 2);
      for (int set = 0; set < MODEL_SETS; set++) begin
        logic [33:0] nodes [4][9];
        for (int b = 0; b < 4; b++) begin
          for (int k = 0; k < 9; k++) nodes[b][k] = fresh_node(b, set);
          for (int k = 0; k < 4; k++) void'(send(b, nodes[b][k]));
          for (int k = 0; k < 4; k++) void'(send(b, nodes[b][k]));
        end
        wait_sent();
        wait_expected();
        for (int b = 0; b < 4; b++) begin
          for (int k = 4; k < 9; k++) void'(send(b, nodes[b][k]));
          for (int k = 5; k < 9; k++) void'(send(b, nodes[b][k]));
        end
        wait_sent();
        wait_expected();
      end
      end_case();
    end

    // R3: a fill and a displacement two requests behind it
    for (int between = 0; between < 4; between++) begin
      logic [33:0] victims [5];
      logic [33:0] filler;
      int          bank;
      int          set;
      int          fill_set;
      begin_case($sformatf("R3 fill then displacement, %0d between", between), 8);
      max_fill_latency = 12;
      bank = (between + 1) % 4;
      set = random_below(MODEL_SETS);
      fill_set = other_set(set);
      for (int i = 0; i < 5; i++) victims[i] = fresh_node(bank, set);
      filler = fresh_node(bank, fill_set);
      for (int i = 0; i < 4; i++) void'(send(0, victims[i]));
      for (int i = 0; i < 7; i++) void'(send(0, filler));
      wait_sent();
      wait_cycles(30);
      void'(send(0, filler));
      for (int i = 0; i < between; i++) void'(send(0, fresh_node(bank, other_set(set))));
      void'(send(0, victims[4]));
      wait_sent();
      wait_expected();
      end_case();
    end

    // R5: eight 16-ray lists filled in two cycles
    begin
      logic [33:0] nodes [4][2];
      begin_case("R5 burst of eight lists", 16);
      for (int b = 0; b < 4; b++)
        for (int k = 0; k < 2; k++) nodes[b][k] = fresh_node(b, random_below(MODEL_SETS));
      for (int i = 0; i < 15; i++)
        for (int b = 0; b < 4; b++)
          for (int k = 0; k < 2; k++) void'(send(b, nodes[b][k]));
      wait_sent();
      wait_cycles(40);
      for (int k = 0; k < 2; k++)
        for (int b = 0; b < 4; b++) void'(send(b, nodes[b][k]));
      wait_sent();
      wait_expected();
      end_case();
    end

    // R15: a row that held 16 rays reopened and aged out with fewer
    foreach (thresholds[t]) begin
      logic [33:0] full_node;
      logic [33:0] small_node;
      int          bank;
      int          set;
      int          counts [3] = '{3, 9, 1};
      begin_case($sformatf("R15 reopened row with %0d rays", counts[t]), 16);
      bank = random_below(4);
      set = random_below(MODEL_SETS);
      full_node = fresh_node(bank, set);
      small_node = fresh_node(bank, set);
      for (int i = 0; i < 16; i++) void'(send(t, full_node));
      wait_sent();
      wait_expected();
      for (int i = 0; i < counts[t]; i++) void'(send(t, small_node));
      wait_sent();
      end_case();
    end

    // R16: raw set indices s and s + 16 meet in one set when there are 16 sets
    begin
      logic [33:0] nodes [5];
      int          bank;
      int          set;
      begin_case("R16 set index modulo the set count", 16);
      bank = 2;
      set = 5;
      for (int i = 0; i < 5; i++) nodes[i] = node_at(bank, (i % 2 == 0) ? set : set + 16, sb.seed_now(), 27'(random32()));
      for (int i = 0; i < 5; i++) void'(send(3, nodes[i], 2));
      wait_sent();
      wait_expected();
      end_case();
    end

    // a seed change splits the rays of one node
    begin
      logic [33:0] node;
      logic [31:0] new_seed;
      begin_case("seed change between requests", 16);
      node = random_node();
      for (int i = 0; i < 3; i++) void'(send(1, node));
      wait_sent();
      do new_seed = random32(); while (hash_place(node, new_seed) == hash_place(node, sb.seed_now()));
      set_seed(new_seed);
      for (int i = 0; i < 3; i++) void'(send(2, node));
      wait_sent();
      end_case();
      check_seed("a seed change");
    end
  endtask

  // DIRECTED B

  task automatic test_directed_b();

    // R4: one-ray buckets age out under traffic to other sets
    begin
      int rays [8];
      logic [33:0] targets [8];
      begin_case("R4 age-out under traffic", 8, 0);
      set_age_limit(2);
      workload_threshold = 8;
      workload_slots = 1;
      start_generator(GEN_WORKLOAD);
      for (int i = 0; i < 8; i++) begin
        int bank;
        int set;
        bank = i % 4;
        do set = random_below(MODEL_SETS); while (set_users[bank][set] != 0);
        set_users[bank][set] += 10;
        targets[i] = fresh_node(bank, set);
      end
      wait_cycles(300);
      for (int i = 0; i < 8; i++) begin
        longint start;
        generator = GEN_NONE;
        wait_sent();
        rays[i] = send(i % 4, targets[i]);
        start = cycle;
        generator = GEN_WORKLOAD;
        while (sb.reserved[rays[i]] && cycle - start < 16 * 3 + 160 + 16) @(posedge clk);
        if (sb.reserved[rays[i]])
          fail($sformatf("aged-out ray %0d of node %09h not dispatched within %0d cycles",
                         rays[i], targets[i], 16 * 3 + 160 + 16));
      end
      stop_generator();
      workload_slots = 16;
      end_case();
      set_age_limit(63);
    end

    // age-out time, one bucket in each bank
    begin
      int limits [4] = '{2, 4, 7, 63};
      begin_case("age-out time", 16);
      foreach (limits[l]) begin
        set_age_limit(limits[l]);
        age_out_limit = limits[l];
        for (int b = 0; b < 4; b++) void'(send(b, fresh_node(b, random_below(MODEL_SETS)), b));
        wait_sent();
        age_out_limit = -1;
        wait_expected(16 * (limits[l] + 1) + 400);
      end
      end_case();
      set_age_limit(63);
    end

    // every bucket of every bank ages on its own: none leaves early, none
    // stays. The lists leave at one fetch a cycle, so the later ones wait
    // for room in their bank's queue past the 160-cycle bound.
    begin
      int limits [2] = '{8, 63};
      longint start;
      begin_case("age of every bucket", 16);
      foreach (limits[l]) begin
        set_age_limit(limits[l]);
        age_out_limit = limits[l];
        age_out_room = limits[l] == 63 ? 700 : 1100;
        start = cycle;
        for (int i = 0; i < 4 * MODEL_SETS; i++)
          for (int b = 0; b < 4; b++) void'(send(b, fresh_node(b, i % MODEL_SETS)));
        wait_sent();
        age_out_limit = -1;
        age_out_room = 0;

        // As the first buckets reach 63 the fetch port stops for 200
        // cycles, so that buckets wait at the saturated age over several
        // ticks. The deadline falls before a bucket that wrapped to age 0
        // could age out again.
        if (limits[l] == 63) begin
          wait_cycles(int'(start + 16 * 62 + 40 - cycle));
          fetch_ready_percent = 0;
          wait_cycles(200);
          fetch_ready_percent = 100;
        end
        wait_expected(16 * (limits[l] + 1) + 2000);
      end
      end_case();
      set_age_limit(63);
    end

    // every bucket again, with the four ways of a set opened together and
    // one open per bank every five to seven cycles, so that lists leave as
    // fast as they age out. A bucket that ages early then reaches the fetch
    // port before its bound instead of waiting behind older lists. The
    // limit is odd because an age that is one high in alternate cycles
    // reaches an odd limit two ticks early.
    begin
      int rounds = 2;
      void'($value$plusargs("age_rounds=%d", rounds));
      begin_case("age of every bucket, staggered", 16);
      set_age_limit(9);
      for (int round = 0; round < rounds; round++) begin
        age_out_limit = 9;
        for (int set = 0; set < MODEL_SETS; set++)
          for (int way = 0; way < 4; way++)
            for (int b = 0; b < 4; b++) void'(send(b, fresh_node(b, set), 4 + round % 3));
        wait_sent();
        age_out_limit = -1;
        wait_expected(16 * 10 + 400);
      end
      end_case();
      set_age_limit(63);
    end

    // R7: fetch port held until the issue credits run out, then five nodes of one set
    begin
      logic [33:0] nodes [5];
      begin_case("R7 five nodes to one set, fetch held", 1);
      expect_window = 20000;
      fetch_ready_percent = 0;
      block_east(1, 4);
      for (int i = 0; i < 5; i++) nodes[i] = fresh_node(0, 4);
      for (int i = 0; i < 5; i++) void'(send(0, nodes[i]));
      for (int i = 0; i < 20; i++) void'(send(0, fresh_node(0, other_set(4))));
      wait_cycles(300);
      if (port_ray[0].size() == 0) fail("port 0 never stalled, so the set was not held");
      note($sformatf("%0d requests held at port 0", port_ray[0].size()));
      fetch_ready_percent = 100;
      wait_sent();
      wait_expected(3000);
      end_case();
    end

    // dispatch port held until the issue credits run out, four buckets of
    // one set fill and wait, and the next request to the set stalls
    begin
      logic [33:0] nodes [5];
      begin_case("full set behind a held dispatch port", 1);
      expect_window = 20000;
      dispatch_ready_percent = 0;
      block_east(1, 11);
      for (int i = 0; i < 5; i++) nodes[i] = fresh_node(0, 11);
      for (int i = 0; i < 4; i++) void'(send(0, nodes[i]));
      wait_sent(2000, 4'h1);
      wait_cycles(20);
      void'(send(0, nodes[4]));
      for (int i = 0; i < 20; i++) void'(send(0, fresh_node(0, other_set(11))));
      wait_cycles(300);
      if (port_ray[0].size() == 0) fail("port 0 never stalled, so the set was not held");
      note($sformatf("%0d requests held at port 0", port_ray[0].size()));
      dispatch_ready_percent = 100;
      wait_sent();
      wait_expected(3000);
      end_case();
    end

    // R7 and R5 with the ports stopped for 1,000 cycles at thresholds 1 and 16
    for (int round = 0; round < 2; round++) begin
      int threshold;
      threshold = round == 0 ? 1 : 16;
      begin_case($sformatf("ports held 1000 cycles, threshold %0d", threshold), threshold, 0);
      hot_sets = 4;
      fill_pool();
      generator = GEN_RANDOM;
      wait_cycles(300);
      if (round == 0) fetch_ready_percent = 0;
      else dispatch_ready_percent = 0;
      wait_cycles(1000);
      fetch_ready_percent = 100;
      dispatch_ready_percent = 100;
      wait_cycles(300);
      stop_generator();
      hot_sets = 0;
      end_case();
    end

    // R8: threshold lowered below a bucket's count
    begin
      logic [33:0] node;
      begin_case("R8 threshold 16 to 8 on 10 rays", 16);
      expect_window = config_window + 160 + 48;
      node = random_node();
      for (int i = 0; i < 10; i++) void'(send(0, node));
      wait_sent();
      wait_cycles(30);
      set_threshold(8);
      wait_expected();
      for (int i = 0; i < 8; i++) void'(send(0, node));
      wait_sent();
      wait_expected();
      end_case();
    end

    // R8: out-of-range writes change nothing
    begin
      logic [33:0] node;
      begin_case("R8 threshold write of 20", 8);
      apb_write(12'h000, 32'd20);
      apb_write(12'h000, 32'd0);
      apb_write(12'h004, 32'd64);
      apb_check(12'h000);
      apb_check(12'h004);
      settle();
      node = random_node();
      for (int i = 0; i < 8; i++) void'(send(1, node));
      wait_sent();
      wait_expected();
      end_case();
    end

    // R8: age limit lowered below a bucket's age
    begin
      logic [33:0] node;
      begin_case("R8 age limit 50 to 30", 16);
      set_age_limit(50);
      node = random_node();
      void'(send(2, node));
      wait_sent();
      wait_cycles(16 * 41);
      expect_window = config_window + 160 + 48;
      model.age_out_node(node, sb.seed_now());
      collect_predictions();
      apb_write(12'h004, 32'd30);
      settle();
      wait_expected();
      end_case();
      set_age_limit(63);
    end

    // R8: threshold lowered while one node streams
    begin
      logic [33:0] node;
      begin_case("R8 threshold lowered under a stream", 16, 0);
      node = random_node();
      for (int i = 0; i < 18; i++) void'(send(3, node, 3));
      wait_cycles(30);
      apb_write(12'h000, 32'd8);
      wait_sent();
      end_case();
    end

    // fetch port stopped while the dispatch port is idle
    for (int round = 0; round < 4; round++) begin
      logic [33:0] node;
      begin_case($sformatf("fetch held with the dispatch port idle, round %0d", round), 4 + round * 4);
      node = random_node();
      for (int i = 0; i < 4 + round * 4; i++) void'(send(round, node));
      wait_sent();
      wait_cycles(round * 2);
      fetch_ready_percent = 0;
      wait_cycles(20);
      fetch_ready_percent = 100;
      wait_expected();
      end_case();
    end

    // an aged-out ray must not starve behind fills of one bank while the
    // fetch port takes one fetch in 16 cycles
    begin
      int          ray;
      longint      start;
      logic [33:0] node;
      begin_case("aged-out ray behind 32 busy buckets", 2, 0);
      set_age_limit(1);
      node = fresh_node(0, 20);
      ray = send(0, node);
      wait_sent();
      start = cycle;
      fetch_pulse_period = 16;
      set_traffic_left = 0;
      generator = GEN_SETS;
      while (sb.reserved[ray] && cycle - start < 2000) @(posedge clk);
      if (sb.reserved[ray])
        fail($sformatf("aged-out ray %0d starved for %0d cycles", ray, cycle - start));
      else if (cycle - start > 600)
        fail($sformatf("aged-out ray %0d took %0d cycles", ray, cycle - start));
      else
        note($sformatf("aged-out ray left after %0d cycles", cycle - start));
      generator = GEN_NONE;
      fetch_pulse_period = 0;
      stop_generator();
      end_case();
      set_age_limit(63);
    end
  endtask

  // RANDOM
  // Traffic from a pool of nodes, some crowded into a few sets of bank 0,
  // with short age limits and random backpressure on both output ports.

  task automatic test_random();
    int threshold = 16;
    int changes = 0;
    void'($value$plusargs("threshold=%d", threshold));
    void'($value$plusargs("changes=%d", changes));
    begin_case($sformatf("random threshold %0d", threshold), threshold, 0);
    set_age_limit(2 + random_below(6));
    if (changes != 0) set_seed(random32());
    hot_sets = 4;
    valid_percent = 80;
    fill_pool();
    fetch_ready_percent = 70;
    dispatch_ready_percent = 70;
    generator = GEN_RANDOM;
    for (int step = 0; step < 12; step++) begin
      wait_cycles(500);
      if (changes == 0) continue;
      case (random_below(4))
        0: apb_write(12'h000, 32'(1 + random_below(16)));
        1: apb_write(12'h004, 32'(random_below(12)));
        2: apb_write(12'h008, random32());
        default: begin
          apb_write(12'h000, 32'(1 + random_below(16)));
          apb_write(12'h000, 32'(1 + random_below(16)));
          apb_write(12'h008, random32());
        end
      endcase
    end
    fetch_ready_percent = 0;
    wait_cycles(1000);
    fetch_ready_percent = 100;
    wait_cycles(500);
    dispatch_ready_percent = 0;
    wait_cycles(1000);
    dispatch_ready_percent = 70;
    wait_cycles(1000);
    stop_generator();
    fetch_ready_percent = 100;
    dispatch_ready_percent = 100;
    hot_sets = 0;
    valid_percent = 100;
    end_case();
    apb_check(12'h000);
    apb_check(12'h004);
    apb_check(12'h008);
  endtask

  // RESETS

  task automatic traffic_on(int threshold);
    begin_case($sformatf("traffic at threshold %0d", threshold), threshold, 0);
    hot_sets = 2;
    fill_pool();
    fetch_ready_percent = 80;
    dispatch_ready_percent = 80;
    generator = GEN_RANDOM;
  endtask

  task automatic traffic_off();
    stop_generator();
    fetch_ready_percent = 100;
    dispatch_ready_percent = 100;
    hot_sets = 0;
    end_case();
  endtask

  // Checks the rise of ready after rst_n rose, and that a request offered
  // in the first cycle after the reset is taken
  task automatic after_core_reset(string what, int limit = 200);
    longint start;
    start = cycle;
    wait_ready(limit, what);
    note($sformatf("ready %0d cycles after rst_n rose (%s)", cycle - start, what));
  endtask

  task automatic test_resets();
    // R9: the core keeps the registers' values over its own reset
    begin_case("R9 threshold over a core reset", 16, 0);
    set_threshold(4);
    apb_write(12'h004, 32'd40);
    set_seed(32'h5a5a_1234);
    core_reset(6);
    void'(send(0, random_node()));
    after_core_reset("a core reset alone");
    apb_check(12'h000);
    apb_check(12'h004);
    apb_check(12'h008);
    flush();
    check_threshold(4, "a core reset alone");
    check_seed("a core reset alone");

    // core reset alone in mid-traffic, at random points in a cycle, the
    // first one at its minimum length
    for (int round = 0; round < 4; round++) begin
      traffic_on(5);
      wait_cycles(200 + random_below(300));
      core_reset(round == 0 ? 4.0 : 4.0 + real'(random_below(8)));
      after_core_reset($sformatf("core reset %0d in traffic", round));
      apb_check(12'h000);
      wait_cycles(200);
      traffic_off();
    end
    check_threshold(5, "core resets in traffic");

    // APB reset alone in mid-traffic: the core keeps its rays and takes the defaults
    for (int round = 0; round < 3; round++) begin
      traffic_on(6);
      set_seed(random32());
      apb_write(12'h004, 32'd20);
      wait_cycles(100 + random_below(200));
      apb_reset(round == 0 ? 4.0 : 4.0 + real'(random_below(6)));
      apb_first_access(12'h000);
      apb_check(12'h004);
      apb_check(12'h008);
      wait_cycles(200);
      traffic_off();
    end
    if (shadow_threshold != 16) fail("threshold shadow not at its default");
    model.threshold = 16;
    check_threshold(16, "APB resets in traffic");
    check_seed("APB resets in traffic");

    // write 4 then an APB reset alone: the defaults must still be sent
    set_threshold(4);
    apb_reset(4.0);
    apb_first_access(12'h000);
    settle();
    check_threshold(16, "a write of 4 and an APB reset");

    // both resets, rst_n released first and then presetn, and the other way
    for (int round = 0; round < 4; round++) begin
      traffic_on(3);
      set_seed(random32());
      wait_cycles(100 + random_below(200));
      fork
        apb_reset(round < 2 ? 4.0 : 12.0);
        core_reset(round < 2 ? 4.0 + real'(random_below(20)) : 6.0);
      join
      apb_first_access(12'h008);
      after_core_reset($sformatf("both resets, round %0d", round), 400);
      wait_cycles(200);
      traffic_off();
      check_threshold(16, $sformatf("both resets, round %0d", round));
    end
    check_seed("both resets");

    // an APB access in the first cycle after a core reset
    core_reset(4);
    apb_check(12'h000);
    after_core_reset("a core reset with an APB access");
  endtask

  // Resets at every point of a configuration transfer: a threshold write,
  // then a reset started a swept time later.
  task automatic test_sweep();
    int value;
    int expected;
    for (int kind = 0; kind < 3; kind++) begin
      int steps;
      steps = kind == 0 ? int'(config_window) + 8 : 28;
      for (int step = 0; step < steps; step++) begin
        value = shadow_threshold == 3 ? 5 : 3;
        case_name = $sformatf("sweep %s step %0d", kind == 0 ? "core" : kind == 1 ? "APB" : "both", step);
        apb_write(12'h000, 32'(value));
        if (kind == 0) begin
          wait_cycles(step);
          core_reset(step % 2 == 0 ? 4.0 : 5.0);
          after_core_reset(case_name);
          expected = value;
        end else if (kind == 1) begin
          #(pclk_period_ns * real'(step) / 2.0);
          apb_reset(4.0);
          apb_first_access(12'h000);
          expected = 16;
          wait_cycles(int'(config_window) + 8);
        end else begin
          #(pclk_period_ns * real'(step) / 2.0);
          fork
            apb_reset(4.0);
            core_reset(4.0 + real'(step % 3));
          join
          after_core_reset(case_name, 400);
          settle();
          expected = 16;
        end
        check_threshold(expected, case_name);
      end
    end
  endtask

  // APB
  // Every register at its limits, each error case, and writes that follow
  // one another faster than a transfer

  task automatic test_apb();
    logic [11:0] unmapped [10] = '{12'h00c, 12'h001, 12'h002, 12'h003, 12'h005, 12'h010,
                                   12'h100, 12'h800, 12'hffc, 12'hfff};
    case_name = "APB map";
    apb_check(12'h000);
    apb_check(12'h004);
    apb_check(12'h008);
    foreach (unmapped[i]) begin
      apb_check(unmapped[i]);
      apb_write(unmapped[i], 32'h0000_0004);
    end
    apb_write(12'h000, 32'd1);
    apb_check(12'h000);
    apb_write(12'h000, 32'd16);
    apb_check(12'h000);
    apb_write(12'h000, 32'd0);
    apb_write(12'h000, 32'd17);
    apb_write(12'h000, 32'd31);
    apb_write(12'h000, 32'd32);
    apb_write(12'h000, 32'h8000_0008);
    apb_write(12'h000, 32'hffff_ffff);
    apb_check(12'h000);
    apb_write(12'h004, 32'd0);
    apb_check(12'h004);
    apb_write(12'h004, 32'd63);
    apb_check(12'h004);
    apb_write(12'h004, 32'd64);
    apb_write(12'h004, 32'h8000_0001);
    apb_write(12'h004, 32'hffff_ffff);
    apb_check(12'h004);
    apb_write(12'h008, 32'hffff_ffff);
    apb_check(12'h008);
    apb_write(12'h008, 32'hdead_beef);
    apb_check(12'h008);
    foreach (unmapped[i]) apb_check(unmapped[i]);
    apb_check(12'h000);
    apb_check(12'h004);
    apb_check(12'h008);
    settle();
    check_threshold(16, "writes out of range");
    check_seed("writes of the seed");

    // writes closer together than a transfer: the last one wins
    for (int round = 0; round < 6; round++) begin
      int last;
      case_name = $sformatf("writes back to back, round %0d", round);
      for (int i = 0; i <= round; i++) apb_write(12'h000, 32'(2 + random_below(14)));
      last = shadow_threshold;
      apb_write(12'h008, random32());
      settle();
      apb_check(12'h000);
      check_threshold(last, case_name);
    end
    check_seed("writes back to back");

    // a second write at each pclk cycle of the first one's transfer
    for (int delay = 0; delay < 15; delay++) begin
      int first;
      int second;
      case_name = $sformatf("second write %0d pclk cycles into a transfer", delay);
      first = shadow_threshold == 5 ? 7 : 5;
      second = first == 5 ? 9 : 3;
      apb_write(12'h000, 32'(first));
      repeat (delay) @(posedge pclk);
      apb_write(12'h000, 32'(second));
      settle();
      check_threshold(second, case_name);
    end

    // A write whose setup phase follows the first write's access phase
    // directly ends two pclk cycles after it, while the first transfer's
    // request is up and its acknowledge is not yet back.
    for (int round = 0; round < 4; round++) begin
      int first;
      int second;
      case_name = $sformatf("second write with no idle cycle, round %0d", round);
      first = shadow_threshold == 6 ? 10 : 6;
      second = 2 + round * 4;
      apb_write(12'h000, 32'(first));
      apb_write(12'h000, 32'(second), 1);
      if (round % 2 == 1) apb_write(12'h008, random32(), 1);
      settle();
      apb_check(12'h000);
      check_threshold(second, case_name);
    end
    check_seed("writes with no idle cycle");

    // a failed access just before an APB reset leaves no error flag behind
    case_name = "failed access before an APB reset";
    apb_write(12'h00c, 32'h1);
    apb_reset(4.0);
    apb_first_access(12'h000);
    apb_check(12'h004);
    apb_write(12'h000, 32'd40);
    apb_reset(6.0);
    apb_first_access(12'h008);
    settle();
    check_threshold(16, case_name);

    // An access to an unmapped address from the release of the APB reset:
    // its error may only show in the cycle that ends it.
    case_name = "failed access through the end of an APB reset";
    apb_reset(4.0);
    apb_first_access(12'h00c);
    apb_reset(5.0);
    apb_first_access(12'h010);
    apb_check(12'h000);
  endtask

endmodule
