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
  realtime first_clk_edge_time = 0;
  realtime pclk_edge_time = 0;

  // Both phases are whole picoseconds, high for the floor of half the
  // period. Half of an odd period such as 1.111 ns would otherwise be
  // rounded up twice to the 1 ps precision.
  initial begin
    longint period_ps;
    longint high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = longint'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0) clk = 1'b1;
      #(real'(high_ps) / 1000.0) clk = 1'b0;
    end
  end

  bit     pclk_held = 0;                     // pclk stays low until this is cleared

  initial begin
    #(pclk_phase_ns);
    forever begin
      wait (!pclk_held);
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
  bit              age_ticks = 0;             // such age-outs are judged from the tick of the limit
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

  int          shadow_threshold = RESET_THRESHOLD;
  int          shadow_age_limit = RESET_AGE_LIMIT;
  logic [31:0] shadow_seed = RESET_SEED;
  longint      config_window;                 // clk cycles for a write to reach every bank

  // Cases run at the longest age limit unless they lower it themselves. At
  // the reset value the workload's buckets would age out before they fill.
  localparam int CASE_AGE_LIMIT = 63;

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
  bit     apb_reset_acted = 0;                // the APB outputs have been reset once
  bit     apb_reset_recent = 0;
  longint release_edge = 0;                   // first edge that sampled rst_n high after a core reset
  longint all_ready_edge = 0;                 // first edge with every reqN_ready high after the core reset acted, 0: none
  bit     ready_seen = 0;                     // every ready high since the core reset acted
  longint ready_edge = 0;
  bit     apb_reset_over_release = 0;         // presetn was low when rst_n rose, and has not risen since

  always @(posedge rst_n) apb_reset_over_release = !presetn;
  always @(posedge presetn) apb_reset_over_release = 0;

  always @(negedge rst_n) begin
    reset_edges = 0;
    reset_touched = 1;
    core_waiting = 1;
    core_reset_done = 0;
    all_ready_edge = 0;
    ready_seen = 0;
  end

  always @(posedge clk) begin
    cycle++;
    sb.now = cycle;
    clk_edge_time = $realtime;
    if (cycle == 1) first_clk_edge_time = $realtime;
    reset_edges++;
    if (!rst_n) reset_touched = 1;
    if (rst_n && reset_touched) release_edge = cycle;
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
      if (apb_reset_over_release) fail("reqN_ready rose while the APB reset was still asserted");
      if (!core_reset_done) clear_core();
      core_waiting = 0;
    end
    if (all_ready_edge == 0 && rst_n && reset_edges >= 5 && req_ready == 4'hf) all_ready_edge = cycle;
    if (!ready_seen && rst_n && reset_edges >= 5 && req_ready == 4'hf) begin
      ready_seen = 1;
      ready_edge = cycle;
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
          collect_aged(age_out_limit, cycle);
        end
      end
    end

    // lists
    if (fetch_valid && sb.outstanding_count == 0 && reset_edges >= 5)
      fail($sformatf("fetch of node %09h with no ray outstanding", fetch_node));
    sb.list_done = 0;
    sb.dispatch_edge(dispatch_valid, dispatch_ready, dispatch_last, dispatch_data);
    if (sb.list_done) watch_list();
    if (fetch_valid && fetch_ready) begin
      last_progress = cycle;
      if (record_fetch_banks) fetch_banks.push_back(hash_bank(fetch_node, sb.seed_now()));
      if (model_on)
        model.free_list(fetch_node);
    end
    watch_offers();
    sb.fetch_edge(fetch_valid, fetch_ready, fetch_node);
    if (dispatch_valid && dispatch_ready) last_progress = cycle;
    if (model_on) collect_predictions();
    sb.check_deadlines();
  endfunction

  // A bucket of age a has been open more than 16(a - 1) cycles, and an
  // eligible one starts issuing within ELIGIBLE_CYCLES once its bank has room

  function automatic void collect_aged(int limit, longint taken);
    rqs_expect item;
    while (model.issued.size() > 0) begin
      rqs_list list;
      list = model.issued.pop_front();
      item = sb.expect_list(list, exact_rays, ordered_lists, expect_window, case_name);
      item.not_before = taken + 16 * (limit - 1) + 1;
      item.deadline = taken + 16 * (limit + 1) + ELIGIBLE_CYCLES + age_out_room;
      if (age_ticks) begin
        if (next_tick(taken) <= taken + 8) fail("request taken within 8 edges of an age tick");
        item.reference = next_tick(taken) + 16 * (limit - 1);
        item.not_before = item.reference + 9 - list.bank;
        item.not_after = item.not_before + MODEL_SETS;   // one scan round, and an edge for the synchronizer
        item.deadline = item.not_after + 200;
      end
    end
  endfunction

  // Every bank's ages advance at the edges release_edge + 20 + 16m
  function automatic longint next_tick(longint after);
    longint first;
    first = release_edge + 20;
    if (after < first) return first;
    return first + 16 * ((after - first) / 16 + 1);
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
      if (presetn_edges >= 3) apb_reset_acted = 1;
      if (checks_on && presetn_edges >= 3 && (apb_pready || apb_pslverr))
        fail("apb_pready or apb_pslverr high in the APB reset");
    end
    // With pclk stopped at power-up the core reset can act long before the
    // APB reset, whose outputs are not judged until it has acted.
    if (checks_on && apb_reset_acted && apb_pslverr && !(apb_pready && apb_psel && apb_penable))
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

  // Under traffic the ports can be full again before the wait begins, so an
  // edge since the core reset acted at which every port showed ready counts.
  // That edge is judged from the release of rst_n, not from the wait.
  task automatic wait_ready(int limit, string what);
    longint start;
    start = cycle;
    if (all_ready_edge != 0 && req_ready != 4'hf)
      note($sformatf("every reqN_ready was high at cycle %0d, %0d cycles after rst_n rose, before the wait (%s)",
                     all_ready_edge, all_ready_edge - release_edge, what));
    while (req_ready != 4'hf && all_ready_edge == 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("reqN_ready not high within %0d cycles %s", limit, what));
        return;
      end
    end
    check_ready_edge(all_ready_edge != 0 ? all_ready_edge : cycle, limit, what);
  endtask

  function automatic void check_ready_edge(longint ready_at, int limit, string what);
    if (ready_at - release_edge > limit)
      fail($sformatf("every reqN_ready first high at cycle %0d, %0d cycles after rst_n rose, over %0d %s",
                     ready_at, ready_at - release_edge, limit, what));
  endfunction

  // APB

  realtime apb_skew = 2.5;
  int      apb_waits;
  longint  apb_access_cycle;                  // last clk edge before the access phase began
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
    apb_access_cycle = cycle;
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
    shadow_threshold = RESET_THRESHOLD;
    shadow_age_limit = RESET_AGE_LIMIT;
    shadow_seed = RESET_SEED;
    sb.threshold_begin(RESET_THRESHOLD);
    sb.seed_begin(RESET_SEED);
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
  // +start=power_up also has requests waiting at the ports (POWER-UP below),
  // and +test=power_up is that start alone. The design's own assertions judge
  // state that only a reset makes legal, so they are off until the first reset
  // has reached every register.
  task automatic start_up();
    string start = "long";
    void'($value$plusargs("start=%s", start));
    if (test_name == "power_up") start = "power_up";
    $assertoff;
    rst_n = 1'b0;
    presetn = 1'b0;
    if (start == "power_up") begin
      power_up();
    end else if (start == "short") begin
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

  // POWER-UP
  // Both resets at their minimum length from time 0, and no register write.
  // Port 0 holds 16 requests for one node from the first edge after the core
  // reset has acted, so the ports open onto them and the first take sees the
  // configuration that the core opened with. It must be the reset values, which
  // give two lists of 8. With +pclk=late, pclk is stopped until a random time
  // after rst_n has risen, and presetn is held over four of its edges from then.

  longint pclk_start_cycle = 0;
  longint presetn_rise_cycle = 0;

  task automatic power_up();
    bit          late_pclk;
    logic [33:0] node;
    late_pclk = $test$plusargs("pclk=late");
    pclk_held = late_pclk;
    case_name = late_pclk ? "power-up, pclk started late" : "power-up";
    model.reset();
    model.threshold = RESET_THRESHOLD;
    model_on = 1;
    sb.exact_mode = 1;
    node = fresh_node(random_below(4), random_below(MODEL_SETS));

    // resets
    #(period_ns * 4.0 + 0.01);
    rst_n = 1'b1;
    for (int i = 0; i < 2 * RESET_THRESHOLD; i++) void'(send(0, node));
    if (late_pclk) begin
      wait_cycles(1 + random_below(40));
      #(period_ns * (0.1 + 0.8 * real'(random_below(1000)) / 1000.0));
      pclk_held = 0;
      pclk_start_cycle = cycle;
      #(pclk_period_ns * 3.5);
    end else begin
      #(pclk_period_ns * 4.0 - period_ns * 4.0);
    end
    presetn = 1'b1;
    presetn_rise_cycle = cycle;

    // The core reset's bound of 200 cycles holds from the edge at which pclk
    // runs and presetn is high, so it is counted here from the rise of presetn.
    while (!ready_seen && cycle - presetn_rise_cycle <= 200) @(posedge clk);
    if (!ready_seen)
      fail("reqN_ready not high within 200 cycles of presetn rising");
    else
      note($sformatf("every reqN_ready high %0d cycles after rst_n rose, %0d after presetn rose%s",
                     ready_edge - release_edge, ready_edge - presetn_rise_cycle,
                     late_pclk ? $sformatf(", pclk started %0d cycles after rst_n rose",
                                           pclk_start_cycle - release_edge) : ""));
    $asserton;

    // lists
    wait_sent(400, 4'h1);
    wait_expected(400);
    if (sb.expected.size() == 0)
      note($sformatf("power-up lists of node %09h (bank %0d, set %0d) dispatched", node,
                     hash_bank(node, RESET_SEED), hash_set(node, RESET_SEED)));
    model_on = 0;
    sb.exact_mode = 0;
    case_name = "start";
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
    if (cycle > 1)
      note($sformatf("clk period %0.6f ns, measured over %0d cycles", (clk_edge_time - first_clk_edge_time) / real'(cycle - 1),
                     cycle - 1));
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
      "held_banks": test_held_banks();
      "random":     test_random();
      "resets":     test_resets();
      "sweep":      test_sweep();
      "apb":        test_apb();
      "defaults":   test_defaults();
      "age_scan":   test_age_scan();
      "power_up":   ;
      default:      fail({"no test named ", test_name});
    endcase
    case_name = "end";
    wait_cycles(20);
    sb.final_check();
    note($sformatf("%0d requests, %0d lists, %0d rays dispatched", takes, sb.lists, sb.rays_dispatched));
    finish_run();
  end

  // TESTS

  // Every case starts from an idle core with the named threshold, the case
  // age limit and predicted lists, and ends with its open buckets flushed.
  task automatic begin_case(string name, int threshold, bit predicted = 1);
    case_name = name;
    note({"case ", name});
    model_on = 0;
    sb.exact_mode = 0;
    if (shadow_threshold != threshold) set_threshold(threshold);
    if (shadow_age_limit != CASE_AGE_LIMIT) set_age_limit(CASE_AGE_LIMIT);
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

  // A set of the bank whose four buckets are all free in the model
  function automatic int free_set(int bank, int avoid);
    int set;
    bit free;
    do begin
      set = other_set(avoid);
      free = 1;
      for (int way = 0; way < MODEL_WAYS; way++)
        if (model.buckets[model.index(bank, set, way)].state != BUCKET_FREE) free = 0;
    end while (!free);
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
  // No set of a bank takes a fifth node, which would wait in the model but
  // not in the bank (see hold_banks). At 16 sets 20 random draws often do.
  task automatic block_banks(int threshold, int avoid_set);
    for (int b = 0; b < 4; b++) begin
      int used [MODEL_SETS] = '{default: 0};
      for (int n = 0; n < 20; n++) begin
        logic [33:0] node;
        int          set;
        do set = other_set(avoid_set); while (used[set] == MODEL_WAYS);
        used[set]++;
        node = fresh_node(b, set);
        for (int i = 0; i < threshold; i++) void'(send(b, node));
      end
    end
    wait_sent();
    wait_cycles(100);
  endtask

  // As block_banks, with every node of a bank in a set of its own. The
  // model frees a bucket at its list's fetch, later than the bank does, so
  // a fifth node in a set would wait in the model but not in the bank.
  // With fewer than 22 sets a bank sends a list to every set but the avoided
  // one and one left free for free_set: 4 x 14 lists at 16 sets, one more
  // than the east end takes in with the dispatch port stopped (55), so no
  // bank has an issue credit left.
  localparam int HOLD_LISTS = MODEL_SETS - 2 < 20 ? MODEL_SETS - 2 : 20;

  task automatic hold_banks(int threshold, int avoid_set);
    for (int b = 0; b < 4; b++) begin
      bit used [MODEL_SETS] = '{default: 0};
      for (int n = 0; n < HOLD_LISTS; n++) begin
        logic [33:0] node;
        int          set;
        do set = other_set(avoid_set); while (used[set]);
        used[set] = 1;
        node = fresh_node(b, set);
        for (int i = 0; i < threshold; i++) void'(send(b, node));
      end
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

    // R2: opens and displacements back to back in every set of every bank,
    // eight nodes sent twice. The victims take the ways in turn, so each
    // pair of ways is judged in both directions, and a set whose opening
    // order is kept wrong displaces a younger bucket than the model. Eight
    // sets are sent at a time and then flushed, because the lists of all
    // 32 take longer to leave than the age limit of 63 allows.
    begin
      logic [33:0] nodes [4][8];
      begin_case("R2 open and displace back to back, every set", 16);
      for (int first = 0; first < MODEL_SETS; first += 8) begin
        for (int set = first; set < first + 8; set++)
          for (int b = 0; b < 4; b++) begin
            for (int k = 0; k < 8; k++) nodes[b][k] = fresh_node(b, set);
            for (int round = 0; round < 2; round++)
              for (int k = 0; k < 8; k++) void'(send(b, nodes[b][k]));
          end
        wait_sent();
        wait_expected();
        flush();
      end
      end_case();
    end

    // Every bucket ages out alone at the even limit 4, in eight passes: the
    // sets in four orders, each at both parities of the take. With one
    // bucket a bank reaching the limit at each tick, the scan loses a cycle
    // a tick, so starting the order two sets later moves the scan's visit of
    // a set by eight cycles against the tick. In one of the four orders the
    // scan visits each set in the tick interval before the set's buckets
    // reach the limit, so a bucket whose age runs a tick ahead is marked
    // there, before its bound.
    begin
      begin_case("age-out at the tick, four orders of the sets", 16);
      set_age_limit(4);
      age_ticks = 1;
      age_out_limit = 4;
      for (int pass = 0; pass < 8; pass++)
        for (int step = 0; step < 4 * MODEL_SETS; step++) begin
          int slot;
          slot = (step + 8 * (pass / 2)) % (4 * MODEL_SETS);
          wait_cycles(int'(next_tick(cycle) + pass % 2 - cycle));
          for (int b = 0; b < 4; b++) void'(send(b, fresh_node(b, slot / 4)));
        end
      wait_sent();
      age_out_limit = -1;
      age_ticks = 0;
      wait_expected(16 * 5 + 300);
      for (int b = 0; b < 4; b++)
        note($sformatf("bank %0d: fetches %0d to %0d cycles after the tick", b, sb.offset_low[b], sb.offset_high[b]));
      end_case();
      set_age_limit(63);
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
        while (sb.reserved[rays[i]] && cycle - start < 16 * 3 + ELIGIBLE_CYCLES + 16) @(posedge clk);
        if (sb.reserved[rays[i]])
          fail($sformatf("aged-out ray %0d of node %09h not dispatched within %0d cycles",
                         rays[i], targets[i], 16 * 3 + ELIGIBLE_CYCLES + 16));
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
    // for room in their bank's queue past the eligible-bucket bound.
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

    // Every bucket waits unmarked at age 63 across at least one tick. The
    // fetch port is held from the first request, so the first lists of each
    // bank fill the east end and the bank's issue queue, and the later
    // buckets stay open at the saturated age until the release. The sets
    // open in rising order, then in falling order, so that every set waits
    // in one of the two passes. The deadline covers the hold and 512 lists
    // at one fetch a cycle, and falls before a bucket whose age wrapped to 0
    // could age out again 63 ticks later.
    begin
      begin_case("every bucket held at age 63", 16);
      for (int pass = 0; pass < 2; pass++) begin
        fetch_ready_percent = 0;
        age_out_limit = 63;
        age_out_room = 750;
        for (int i = 0; i < MODEL_SETS; i++)
          for (int way = 0; way < 4; way++)
            for (int b = 0; b < 4; b++) void'(send(b, fresh_node(b, pass == 0 ? i : MODEL_SETS - 1 - i)));
        wait_sent();
        age_out_limit = -1;
        age_out_room = 0;

        // release once the last bucket opened has been at 63 over a tick
        wait_cycles(16 * 65 + 8);
        fetch_ready_percent = 100;
        wait_expected(2000);
      end
      end_case();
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

    // Every bucket ages out alone. In each tick interval every bank opens
    // one bucket, the ways of a set in turn, so one bucket a bank reaches
    // the limit at each tick. The second pass opens each bucket one cycle
    // later after its tick, so that it meets the ticks at the other parity.
    begin
      begin_case("age-out at the tick", 16);
      set_age_limit(5);
      age_ticks = 1;
      age_out_limit = 5;
      for (int pass = 0; pass < 2; pass++)
        for (int slot = 0; slot < 4 * MODEL_SETS; slot++) begin
          wait_cycles(int'(next_tick(cycle) + pass - cycle));
          for (int b = 0; b < 4; b++) void'(send(b, fresh_node(b, slot / 4)));
        end
      wait_sent();
      age_out_limit = -1;
      age_ticks = 0;
      wait_expected(16 * 6 + 300);
      for (int b = 0; b < 4; b++)
        note($sformatf("bank %0d: fetches %0d to %0d cycles after the tick", b, sb.offset_low[b], sb.offset_high[b]));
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
      expect_window = config_window + ELIGIBLE_CYCLES + 48;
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
      expect_window = config_window + ELIGIBLE_CYCLES + 48;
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

    test_held_banks();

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

    // The top's sign-off runs the age scan cases here, since its design file
    // holds the most runs that sign-off takes.
    test_age_scan();
  endtask

  // HELD BANKS
  // R8 with rays that wait in their bank across a threshold write. With both
  // output ports held, the four buckets of one set fill and stay issuing, and
  // the rays that follow for the bank wait at its entry. The threshold is
  // written while they wait, and they enter their buckets only after the
  // release. Part of directed_b, and a run of its own for the bench on a
  // broken bank. The order of the lists that hold the banks is left to the
  // other cases, so that a bank which issues them out of order still reaches
  // the lists under test before the run stops on its errors.

  task automatic hold_set(int bank, int set, int threshold);
    for (int k = 0; k < 4; k++) begin
      logic [33:0] node;
      node = fresh_node(bank, set);
      for (int i = 0; i < threshold; i++) void'(send(bank, node));
    end
    wait_sent(2000, 4'(1 << bank));

    // A bank that leaves a filled bucket to its age scan has the set full
    // only after a scan round.
    wait_cycles(2 * MODEL_SETS);
  endtask

  task automatic expect_waiting(int bank, int rays);
    wait_sent(2000, 4'(1 << bank));
    wait_cycles(20);
    if (model.waiting[bank].size() != rays)
      fail($sformatf("%0d rays wait in bank %0d, %0d planned", model.waiting[bank].size(), bank, rays));
  endtask

  task automatic test_held_banks();
    // Raised from 2 to 6: the node of the full set must leave with its 4
    // rays when it ages out, and the node of a free set behind it must fill
    // at 6 and keep its seventh ray for a bucket of its own.
    begin
      logic [33:0] between;
      logic [33:0] filling;
      int          set;
      begin_case("R8 threshold 2 to 6 on rays held in their bank", 2);
      expect_window = 20000;
      set = random_below(MODEL_SETS);
      dispatch_ready_percent = 0;
      ordered_lists = 0;
      hold_banks(2, set);
      ordered_lists = 1;
      fetch_ready_percent = 0;
      hold_set(2, set, 2);
      between = fresh_node(2, set);
      filling = fresh_node(2, free_set(2, set));
      for (int i = 0; i < 4; i++) void'(send(2, between));
      for (int i = 0; i < 7; i++) void'(send(2, filling));
      expect_waiting(2, 11);
      set_threshold(6);
      fetch_ready_percent = 100;
      dispatch_ready_percent = 100;
      wait_expected(3000);
      end_case();
    end

    // Lowered from 6 to 2: a bucket open with 4 rays must issue with them at
    // the write, and the 5 rays held behind the full set must leave in lists
    // of 2, 2 and 1.
    begin
      logic [33:0] open_node;
      logic [33:0] held_node;
      int          set;
      begin_case("R8 threshold 6 to 2 on rays held in their bank", 6);
      expect_window = 20000;
      set = random_below(MODEL_SETS);
      dispatch_ready_percent = 0;
      ordered_lists = 0;
      hold_banks(6, set);
      ordered_lists = 1;
      fetch_ready_percent = 0;
      hold_set(1, set, 6);
      open_node = fresh_node(1, free_set(1, set));
      for (int i = 0; i < 4; i++) void'(send(1, open_node));
      held_node = fresh_node(1, set);
      for (int i = 0; i < 5; i++) void'(send(1, held_node));
      expect_waiting(1, 5);
      set_threshold(2);
      fetch_ready_percent = 100;
      dispatch_ready_percent = 100;
      wait_expected(3000);
      end_case();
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
  // in the first cycle after the reset is taken. Ready counts from the first
  // edge at which every port showed it, because under traffic the ports can
  // be full again before this task starts to look.
  task automatic after_core_reset(string what, int limit = 200);
    longint start;
    start = cycle;
    while (!ready_seen && cycle - start <= limit) @(posedge clk);
    if (!ready_seen) begin
      fail($sformatf("reqN_ready not high within %0d cycles %s", limit, what));
    end else begin
      note($sformatf("ready %0d cycles after rst_n rose (%s)", ready_edge - release_edge, what));
      check_ready_edge(ready_edge, limit, what);
    end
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
    if (shadow_threshold != RESET_THRESHOLD) fail("threshold shadow not at its reset value");
    model.threshold = RESET_THRESHOLD;
    check_threshold(RESET_THRESHOLD, "APB resets in traffic");
    check_seed("APB resets in traffic");

    // write 4 then an APB reset alone: the defaults must still be sent
    set_threshold(4);
    apb_reset(4.0);
    apb_first_access(12'h000);
    settle();
    check_threshold(RESET_THRESHOLD, "a write of 4 and an APB reset");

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
      check_threshold(RESET_THRESHOLD, $sformatf("both resets, round %0d", round));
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
          expected = RESET_THRESHOLD;
          wait_cycles(int'(config_window) + 8);
        end else begin
          #(pclk_period_ns * real'(step) / 2.0);
          fork
            apb_reset(4.0);
            core_reset(4.0 + real'(step % 3));
          join
          after_core_reset(case_name, 400);
          settle();
          expected = RESET_THRESHOLD;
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
    check_threshold(RESET_THRESHOLD, case_name);

    // An access to an unmapped address from the release of the APB reset:
    // its error may only show in the cycle that ends it.
    case_name = "failed access through the end of an APB reset";
    apb_reset(4.0);
    apb_first_access(12'h00c);
    apb_reset(5.0);
    apb_first_access(12'h010);
    apb_check(12'h000);
  endtask

  // DEFAULTS
  // Nothing is written over APB in this run, so the core must work with the
  // registers' reset values from its first request on.

  task automatic expect_reset_value(logic [11:0] address, string name, logic [31:0] value);
    logic [31:0] read_data;
    bit          failed;
    apb_access(1'b0, address, 32'h0, read_data, failed);
    if (failed || read_data !== value)
      fail($sformatf("%s reads %0d (apb_pslverr %b) after the APB reset, expected %0d",
                     name, read_data, failed, value));
  endtask

  // The bucket that the ray taken at edge taken opened is expected to age
  // out at the limit, in the window after the tick that brings it there
  function automatic void expect_age_out(logic [33:0] node, longint taken, int limit);
    model.age_out_node(node, sb.seed_now());
    collect_aged(limit, taken);
  endfunction

  // Requests sent at an edge are taken one a cycle from the next edge on.
  // Waits for the edge that puts the take of request number first on the
  // third edge after an age tick, well clear of the tick that follows.
  task automatic wait_before_tick(int first);
    wait_cycles(int'(next_tick(cycle + first) + 2 - first - cycle));
  endtask

  task automatic test_defaults();
    logic [33:0] nodes [4];
    int          rays [4][20];
    int          lone [4];

    case_name = "register reset values";
    expect_reset_value(12'h000, "THRESHOLD", RESET_THRESHOLD);
    expect_reset_value(12'h004, "AGE_LIMIT", RESET_AGE_LIMIT);
    expect_reset_value(12'h008, "HASH_SEED", RESET_SEED);

    case_name = "first traffic at the reset values";
    model.reset();
    model.threshold = RESET_THRESHOLD;
    model_on = 1;
    sb.exact_mode = 1;
    exact_rays = 1;
    ordered_lists = 1;
    expect_window = 300;
    age_ticks = 1;

    // 20 rays of one node on each port and bank: two full lists at the
    // threshold, then a bucket of the last four that ages out at the limit
    for (int b = 0; b < 4; b++) nodes[b] = fresh_node(b, random_below(MODEL_SETS));
    wait_before_tick(2 * RESET_THRESHOLD);
    for (int i = 0; i < 20; i++)
      for (int b = 0; b < 4; b++) rays[b][i] = send(b, nodes[b]);
    wait_sent();
    for (int b = 0; b < 4; b++)
      expect_age_out(nodes[b], sb.ray_taken[rays[b][2 * RESET_THRESHOLD]], RESET_AGE_LIMIT);
    wait_expected(16 * (RESET_AGE_LIMIT + 2) + 300);

    // one ray to a fresh node in each bank, alone in its bucket
    case_name = "lone bucket at the reset age limit";
    for (int b = 0; b < 4; b++) nodes[b] = fresh_node(b, random_below(MODEL_SETS));
    wait_before_tick(0);
    for (int b = 0; b < 4; b++) lone[b] = send(b, nodes[b]);
    wait_sent();
    for (int b = 0; b < 4; b++) expect_age_out(nodes[b], sb.ray_taken[lone[b]], RESET_AGE_LIMIT);
    wait_expected(16 * (RESET_AGE_LIMIT + 2) + 300);

    for (int b = 0; b < 4; b++)
      note($sformatf("bank %0d: aged-out fetches %0d to %0d cycles after the tick", b, sb.offset_low[b], sb.offset_high[b]));
    age_ticks = 0;
    model_on = 0;
    sb.exact_mode = 0;
  endtask

  // AGE SCAN
  // A request that writes an eligible bucket in the cycle that the age scan
  // reaches it. The scan's position is not visible at the ports, so every case
  // repeats with its hits at each offset of a scan round, one sub-case an
  // offset. A core reset returns the scan to set 0 and restarts the age
  // counter with it, and until the scan first stays on a set it visits set s
  // in the cycle that ends at edge 5 + s of a round, counted as the ticks are.
  // Each sub-case therefore starts with a core reset and a case keeps its
  // buckets in the same sets, so that the scan meets them at the same edges in
  // every sub-case and the offsets cover the whole round. Lists are not
  // predicted, because such a request may join the bucket's list or open a
  // new bucket. The list of the bucket under test is watched at the fetch port
  // instead.

  localparam int SCAN_HITS = 14;                   // hits that keep a one-ray bucket below 16
  localparam int STREAM_REQUESTS = 600;
  localparam int HELD_SETS = MODEL_SETS * 5 / 16;  // ten at 32 sets, five at 16
  localparam int QUEUE_BANK = 1;
  localparam int BACKLOG_PORT = 0;
  localparam int SCAN_PERIOD = MODEL_SETS % 16 == 0 ? MODEL_SETS : 16 * MODEL_SETS;  // whole ticks and scan rounds

  // Backlog of the full queue case. With fetch_ready low the sorter holds at
  // most 55 two-ray lists of one bank: 16 in its issue queue, 4 one-beat lists
  // in its lane and 35 at the east end. The backlog sends nothing that can be
  // displaced. Port 0 then takes at most 126 requests: the held lists' rays,
  // the ray that opens the next list and the one that waits to fill it, 12
  // behind that one and 2 in the port. The backlog is larger, so port 0 must
  // stop within those 126.
  localparam int HELD_LISTS = 16 + 4 + 35;
  localparam int BACKLOG_TAKEN_MAX = 2 * HELD_LISTS + 2 + 12 + 2;
  localparam int BACKLOG_LISTS = HELD_LISTS + 9;

  logic [33:0] watch_node [4];
  bit          watch_on [4];
  int          watch_rays [4][$];                // rays sent for the node, in order
  int          watch_next [4];                   // index of the first ray of its next list
  longint      watch_offer [4];                  // first edge of its first fetch offer, -1: none yet

  string       scan_label;
  int          scan_sets [4];                    // set of the bucket under test in each bank
  bit          scan_measured;
  int          scan_latest;
  string       scan_latest_at;
  int          scan_margin;                      // least first offer less the window's start
  string       scan_margin_at;

  function automatic void watch_start(int bank, logic [33:0] node, int ray);
    watch_node[bank] = node;
    watch_rays[bank].delete();
    watch_rays[bank].push_back(ray);
    watch_next[bank] = 0;
    watch_offer[bank] = -1;
    watch_on[bank] = 1;
  endfunction

  // Called before the scoreboard sees the edge, so that a new offer is known
  // by the scoreboard's offer start still being clear
  function automatic void watch_offers();
    if (!fetch_valid || sb.offer_start >= 0) return;
    for (int b = 0; b < 4; b++)
      if (watch_on[b] && watch_offer[b] < 0 && fetch_node == watch_node[b]) watch_offer[b] = cycle;
  endfunction

  // Each list of a watched node holds the node's next rays in the order sent:
  // a request either joins the open list or opens a new one.
  function automatic void watch_list();
    for (int b = 0; b < 4; b++) begin
      if (!watch_on[b] || sb.last_list_node != watch_node[b]) continue;
      foreach (sb.last_list_rays[i]) begin
        if (watch_next[b] + i >= watch_rays[b].size() ||
            sb.last_list_rays[i] != watch_rays[b][watch_next[b] + i]) begin
          fail($sformatf("bank %0d: list of node %09h does not hold the node's next %0d rays in order",
                         b, watch_node[b], sb.last_list_rays.size()));
          break;
        end
      end
      watch_next[b] += sb.last_list_rays.size();
    end
  endfunction

  function automatic bit watch_waiting();
    for (int b = 0; b < 4; b++)
      if (watch_on[b] && watch_offer[b] < 0) return 1;
    return 0;
  endfunction

  task automatic wait_offers(longint last);
    while (watch_waiting() && cycle < last) @(posedge clk);
  endtask

  // Returns just after the planned edge, before the ports are driven, so
  // that a request sent then is taken at the next edge
  task automatic wait_until(longint planned);
    if (!(cycle == planned && $realtime - clk_edge_time < period_ns * 0.2)) begin
      do begin
        @(posedge clk);
        #(period_ns * 0.1);
      end while (cycle < planned);
    end
    if (cycle != planned) fail($sformatf("stimulus planned for edge %0d came at edge %0d", planned, cycle));
  endtask

  function automatic int fetches_between(longint first, longint last);
    int count = 0;
    foreach (sb.fetch_history[i])
      if (sb.fetch_history[i] > first && sb.fetch_history[i] < last) count++;
    return count;
  endfunction

  // Edge that ends the scan's first visit to set after edge after, on the
  // schedule that the core reset gives it: set s at edge 5 + s of a round
  function automatic longint scan_visit(longint after, int set);
    longint wait_edges;
    wait_edges = (release_edge + 5 + set - after - 1) % MODEL_SETS;
    if (wait_edges < 0) wait_edges += MODEL_SETS;
    return after + 1 + wait_edges;
  endfunction

  // Earliest first offer of the watched list of bank k, eligible from edge
  // eligible. While the scan cannot have stayed on a set before its next
  // visit to the list's set, it keeps its schedule, and the list is offered
  // 8 - k edges after that visit at the soonest. After a possible stay only
  // 9 - k edges after the eligible edge hold.
  string offer_rule;

  function automatic longint earliest_offer(int bank, longint eligible, bit scheduled);
    longint visit;
    if (!scheduled) begin
      offer_rule = $sformatf("9 - %0d edges after edge %0d", bank, eligible);
      return eligible + 9 - bank;
    end
    visit = scan_visit(eligible, scan_sets[bank]);
    offer_rule = $sformatf("8 - %0d edges after the scan's visit to set %0d at edge %0d, its first after edge %0d",
                           bank, scan_sets[bank], visit, eligible);
    return visit + 8 - bank;
  endfunction

  // The watched list of bank k must be first offered by the window's upper
  // end, 8 - k + sets edges after the edge that made its bucket eligible, and
  // within the eligible-bucket bound. A bucket marked c cycles after that
  // edge is offered 8 - k + c edges after it, so at the fetch port the bound
  // is ELIGIBLE_CYCLES + 8 - k edges. Each other list whose fetch transfers
  // in that time adds an edge to both. Without window only the bound applies.
  // The window's start is the earliest first offer and holds in every case.
  function automatic void judge_offer(int bank, longint reference, string from, bit window, longint earliest);
    int    others;
    int    figure;
    int    window_start;
    int    window_end;
    int    bound_end;
    string misses;
    if (!watch_on[bank]) return;
    window_start = int'(earliest - reference);
    if (watch_offer[bank] < 0) begin
      figure = int'(cycle - reference);
      fail($sformatf("bank %0d: list of node %09h not offered by %0d edges after %s",
                     bank, watch_node[bank], figure, from));
      figure++;
    end else begin
      others = fetches_between(reference, watch_offer[bank]);
      figure = int'(watch_offer[bank] - reference);
      window_end = 8 - bank + MODEL_SETS + others;
      bound_end = ELIGIBLE_CYCLES + 8 - bank + others;
      if (figure < window_start)
        fail($sformatf("bank %0d: offered before its bucket can be eligible: list of node %09h first offered %0d edges after %s, before the window's start at %0d (%s)",
                       bank, watch_node[bank], figure, from, window_start, offer_rule));
      misses = "";
      if (window && figure > window_end)
        misses = $sformatf("after the window's end at %0d (8 - %0d + %0d sets)", window_end, bank, MODEL_SETS);
      if (figure > bound_end)
        misses = {misses, misses == "" ? "" : " and ",
                  $sformatf("over the bound of %0d (%0d cycles and 8 - %0d)", bound_end, ELIGIBLE_CYCLES, bank)};
      if (misses != "")
        fail($sformatf("bank %0d: list of node %09h first offered %0d edges after %s, %s, with %0d other fetches",
                       bank, watch_node[bank], figure, from, misses, others));
      if (figure - window_start < scan_margin) begin
        scan_margin = figure - window_start;
        scan_margin_at = $sformatf("%s, bank %0d, offer %0d, window start %0d, %s", case_name, bank, figure,
                                   window_start, offer_rule);
      end
    end
    if (!scan_measured || figure > scan_latest) begin
      scan_measured = 1;
      scan_latest = figure;
      scan_latest_at = $sformatf("%s, bank %0d", case_name, bank);
      if (watch_offer[bank] < 0) scan_latest_at = {scan_latest_at, ", not offered"};
      else if (window)
        scan_latest_at = {scan_latest_at, $sformatf(", window %0d to %0d, bound %0d", window_start, window_end, bound_end)};
      else scan_latest_at = {scan_latest_at, $sformatf(", window start %0d, bound %0d", window_start, bound_end)};
    end
  endfunction

  function automatic string offer_text(longint reference);
    string text;
    text = "";
    for (int b = 0; b < 4; b++) begin
      if (!watch_on[b]) continue;
      if (watch_offer[b] < 0) text = {text, $sformatf(" bank %0d none", b)};
      else text = {text, $sformatf(" bank %0d %0d", b, watch_offer[b] - reference)};
    end
    return text;
  endfunction

  // Every hit must be taken at its planned edge, or its offset was not covered
  function automatic void check_takes(int rays[$], longint edges_planned[$]);
    foreach (rays[i])
      if (sb.ray_taken[rays[i]] != edges_planned[i])
        fail($sformatf("ray %0d taken at edge %0d, planned for %0d", rays[i], sb.ray_taken[rays[i]], edges_planned[i]));
  endfunction

  task automatic scan_restart();
    core_reset(6.0);
    after_core_reset(case_name);
    wait_cycles(8);
  endtask

  // The first tick from after on that is a whole number of scan rounds after
  // the first tick since the reset. Until the scan first stays, each such
  // tick ends its visit to set 15, as the first one does.
  function automatic longint scan_tick(longint after);
    longint tick;
    tick = next_tick(after);
    while ((tick - next_tick(release_edge)) % SCAN_PERIOD != 0) tick += 16;
    return tick;
  endfunction

  // Waits for every ray to leave, the open buckets by their own age-out
  task automatic drain(int limit);
    longint start;
    wait_sent();
    start = cycle;
    while (sb.outstanding_count != 0 && cycle - start <= limit) @(posedge clk);
    if (sb.outstanding_count != 0)
      fail($sformatf("%0d rays still outstanding %0d cycles after the sub-case", sb.outstanding_count, limit));
    wait_cycles(4);
    for (int b = 0; b < 4; b++) watch_on[b] = 0;
  endtask

  function automatic bit scan_selected(string name);
    string chosen = "all";
    void'($value$plusargs("age_case=%s", chosen));
    return chosen == "all" || chosen == name;
  endfunction

  task automatic scan_case_begin(string label, int limit);
    begin_case({"age scan ", label}, 16, 0);
    if (shadow_age_limit != limit) set_age_limit(limit);
    scan_label = label;
    scan_measured = 0;
    scan_margin = 1000000;
    scan_margin_at = "none offered";
    for (int b = 0; b < 4; b++) scan_sets[b] = random_below(MODEL_SETS);
  endtask

  task automatic scan_case_end();
    case_name = {"age scan ", scan_label};
    note($sformatf("age scan %s: latest first offer %0d edges (%s)", scan_label, scan_latest, scan_latest_at));
    note($sformatf("age scan %s: earliest first offer %0d edges after the window's start (%s)", scan_label,
                   scan_margin, scan_margin_at));
    end_case();
  endtask

  // A one-ray bucket in each bank, opened two edges after a tick, or a ray
  // of a lower way first and the bucket under test next. With own set the
  // bucket under test is hit, otherwise the lower way is, once a round at one
  // offset from the tick that makes them eligible. At limit 0 they are
  // eligible from the open, taken as the 8th edge after the take, the latest
  // that the note allows, for the window's end, and as edge A + 3 + k, the
  // earliest placement, for its start. A request reaches its bucket 1 to 8
  // edges after it is taken, so at a limit above 0 the offsets start 8 edges
  // before the tick. Hits stop once the watched list is offered. Nothing in a
  // bank is eligible before the bucket under test or the lower way, and no
  // hit can meet them before the scan's first visit after that, so the scan
  // keeps its schedule until then and the window starts from that visit.
  task automatic scan_hits(bit own, int limit, int offset);
    logic [33:0] hit_nodes [4];
    int          rays [$];
    longint      planned [$];
    longint      start;
    longint      target_take;
    longint      reference;
    longint      eligible [4];
    longint      first_hit;
    string       from;
    case_name = $sformatf("age scan %s, offset %0d", scan_label, offset);
    scan_restart();

    start = scan_tick(cycle + 4);
    wait_until(start + 1);
    target_take = own ? start + 2 : start + 3;
    for (int b = 0; b < 4; b++) begin
      if (!own) begin
        hit_nodes[b] = fresh_node(b, scan_sets[b]);
        rays.push_back(send(b, hit_nodes[b]));
        planned.push_back(start + 2);
      end
      watch_start(b, fresh_node(b, scan_sets[b]), 0);
      watch_rays[b][0] = send(b, watch_node[b]);
      if (own) hit_nodes[b] = watch_node[b];
      rays.push_back(watch_rays[b][0]);
      planned.push_back(target_take);
    end
    if (limit > 0) begin
      reference = next_tick(target_take) + 16 * (limit - 1);
      for (int b = 0; b < 4; b++) eligible[b] = reference;
      first_hit = reference - 8 + offset;
      from = "the tick";
    end else begin
      reference = target_take + 8;
      for (int b = 0; b < 4; b++) eligible[b] = target_take + 3 + b;
      first_hit = target_take + 1 + offset;
      from = "the open";
    end

    for (int k = 0; k < SCAN_HITS; k++) begin
      wait_until(first_hit + k * MODEL_SETS - 1);
      for (int b = 0; b < 4; b++) begin
        int ray;
        if (watch_offer[b] >= 0) continue;
        ray = send(b, hit_nodes[b]);
        rays.push_back(ray);
        planned.push_back(first_hit + k * MODEL_SETS);
        if (own) watch_rays[b].push_back(ray);
      end
    end
    wait_offers(reference + ELIGIBLE_CYCLES + (SCAN_HITS + 2) * MODEL_SETS);
    wait_sent();
    check_takes(rays, planned);
    for (int b = 0; b < 4; b++) judge_offer(b, reference, from, 1, earliest_offer(b, eligible[b], 1));
    note($sformatf("%s: first offers%s edges after %s", case_name, offer_text(reference), from));
    drain(16 * (limit + 2) + ELIGIBLE_CYCLES + 200);
  endtask

  // Age limit 0. In each bank a node N opens the lowest way of an empty set,
  // two fillers the next two ways and the bucket under test the highest, at
  // the case age limit. The fillers fill and leave. Port k then sends N every
  // cycle, so N's buckets fill, issue and reopen in the ways below the one
  // under test, and the age limit is written to 0 under the stream. The scan
  // can take the bucket under test only in a cycle in which N's bucket is not
  // written, the cycle of an open, so phase moves the stream's opens against
  // the scan. The write may apply from the start of its access phase until
  // 12 pclk cycles after its end, and the ports do not show when, so the
  // window starts 9 - k edges after the start of the access phase and
  // its start is that whole span early.
  task automatic scan_stream(int phase);
    logic [33:0] streams [4];
    logic [33:0] fillers [4][2];
    longint      reference;
    case_name = $sformatf("age scan %s, phase %0d", scan_label, phase);
    if (shadow_age_limit != CASE_AGE_LIMIT) set_age_limit(CASE_AGE_LIMIT);
    scan_restart();
    for (int b = 0; b < 4; b++) begin
      streams[b] = fresh_node(b, scan_sets[b]);
      fillers[b][0] = fresh_node(b, scan_sets[b]);
      fillers[b][1] = fresh_node(b, scan_sets[b]);
      void'(send(b, streams[b]));
      void'(send(b, fillers[b][0]));
      void'(send(b, fillers[b][1]));
      watch_start(b, fresh_node(b, scan_sets[b]), 0);
      watch_rays[b][0] = send(b, watch_node[b]);
      for (int i = 1; i < 16; i++) begin
        void'(send(b, fillers[b][0]));
        void'(send(b, fillers[b][1]));
      end
    end
    wait_sent();
    wait_cycles(40);

    wait_until(scan_tick(cycle + 2) + phase);
    for (int b = 0; b < 4; b++)
      for (int i = 0; i < STREAM_REQUESTS; i++) void'(send(b, streams[b]));
    wait_cycles(40);
    apb_write(12'h004, 32'd0);
    reference = apb_end_cycle + config_window;
    wait_offers(reference + ELIGIBLE_CYCLES + STREAM_REQUESTS + 2 * MODEL_SETS);
    for (int b = 0; b < 4; b++)
      judge_offer(b, reference, "the age limit write", 1, earliest_offer(b, apb_access_cycle + 1, 0));
    note($sformatf("%s: first offers%s edges after the age limit write, which may apply from edge %0d to %0d, a tolerance of %0d edges on the window's start",
                   case_name, offer_text(reference), apb_access_cycle + 1, reference, reference - apb_access_cycle - 1));
    drain(STREAM_REQUESTS + ELIGIBLE_CYCLES + 200);
  endtask

  // A one-ray bucket X in bank 0 and one in each of the held sets that follow
  // X's set in scan order, opened X first from two edges after a tick. Port 0
  // then sends 15 rays to each of the others in turn, from offset edges
  // after 8 before the tick of X, so that the scan meets them while they are
  // written. The buckets taken after the eighth edge may open after the next
  // tick and age out a tick later. The scan can stay on a held set only
  // after the tick, so it keeps its schedule up to its first visit to X's
  // set unless it passes a held set first.
  task automatic scan_held_sets(int offset);
    logic [33:0] held [HELD_SETS];
    longint      start;
    longint      reference;
    bit          scheduled;
    case_name = $sformatf("age scan %s, offset %0d", scan_label, offset);
    scan_restart();
    start = scan_tick(cycle + 4);
    wait_until(start + 1);
    watch_start(0, fresh_node(0, scan_sets[0]), 0);
    watch_rays[0][0] = send(0, watch_node[0]);
    for (int i = 0; i < HELD_SETS; i++) begin
      held[i] = fresh_node(0, (scan_sets[0] + 1 + i) % MODEL_SETS);
      void'(send(0, held[i]));
    end
    reference = next_tick(start + 2) + 16 * (shadow_age_limit - 1);

    wait_until(reference - 8 + offset - 1);
    for (int i = 0; i < HELD_SETS; i++)
      for (int k = 0; k < 15; k++) void'(send(0, held[i]));
    wait_offers(reference + ELIGIBLE_CYCLES + 15 * HELD_SETS + MODEL_SETS);
    wait_sent();
    if (sb.ray_taken[watch_rays[0][0]] != start + 2)
      fail($sformatf("ray %0d taken at edge %0d, planned for %0d", watch_rays[0][0], sb.ray_taken[watch_rays[0][0]],
                     start + 2));
    scheduled = 1;
    for (int i = 0; i < HELD_SETS; i++)
      if (scan_visit(reference, (scan_sets[0] + 1 + i) % MODEL_SETS) < scan_visit(reference, scan_sets[0]))
        scheduled = 0;
    judge_offer(0, reference, "the tick", 1, earliest_offer(0, reference, scheduled));
    note($sformatf("%s: first offer%s edges after the tick", case_name, offer_text(reference)));
    drain(16 * (shadow_age_limit + 2) + ELIGIBLE_CYCLES + 200);
  endtask

  // Fetch port held, age limit 63. X opens in the queue bank, and long after
  // it, with the threshold at 2, port 0 alone sends two rays to each of
  // BACKLOG_LISTS new buckets, which go round the sets other than X's. Each
  // second ray fills its bucket. Once the node queue and the lists beyond it
  // are full, the ray that would add to the queue waits in the bank with the
  // requests behind it, and when the bank holds no more of them port 0 stops
  // taking. The lists still in the bank are the latest 20 at most, and these
  // take at most two ways of a set even at 16 sets, so no request waits for a
  // way and none displaces a bucket. A port that takes nothing for a round
  // while it offers a request therefore shows the queue full, and it must stop
  // within BACKLOG_TAKEN_MAX requests. The threshold then goes back to 16, so
  // that the waiting ray joins its bucket without filling it and port 0 drains
  // before X's first hit. No list leaves before fetch_ready rises, and the
  // lists that could not move on while the ray waited cannot move on before
  // then, so the queue is still full when the scan first passes X's set after
  // the tick. The backlog is never eligible for the scan, which keeps the
  // phase that the reset gave it. X reaches age 63 alone, and the fetch port
  // is released a round after X's tick. X is hit once a round at offset edges
  // from 8 before the tick. The bound is counted from the edge at which
  // fetch_ready rises, with an edge for each other fetch, because the queue
  // gains room as the lists ahead of X leave. Nothing in the bank is eligible
  // before X's tick, so the window's start follows the scan's schedule.
  task automatic scan_full_queue(int offset);
    int          rays [$];
    longint      planned [$];
    longint      start;
    longint      reference;
    longint      ready_rise;
    longint      first_hit;
    longint      last_take;
    longint      backlog_open;
    int          count;
    int          requests;
    int          left;
    int          held_requests;
    logic [3:0]  backlog_port;
    case_name = $sformatf("age scan %s, offset %0d", scan_label, offset);
    if (shadow_age_limit != 63) set_age_limit(63);
    scan_restart();
    fetch_ready_percent = 0;
    start = scan_tick(cycle + 4);
    wait_until(start + 1);
    watch_start(QUEUE_BANK, fresh_node(QUEUE_BANK, scan_sets[QUEUE_BANK]), 0);
    watch_rays[QUEUE_BANK][0] = send(QUEUE_BANK, watch_node[QUEUE_BANK]);
    rays.push_back(watch_rays[QUEUE_BANK][0]);
    planned.push_back(start + 2);
    reference = start + 16 * 63;
    ready_rise = reference + MODEL_SETS;
    first_hit = reference - 8 + offset;

    // the backlog reaches age 63 after X's last hit and the round after it
    backlog_open = cycle + (SCAN_HITS + 1) * MODEL_SETS + 16;
    apb_write(12'h000, 32'd2);
    settle();
    wait_until(backlog_open);

    count = BACKLOG_LISTS;
    requests = 2 * count;
    for (int list = 0; list < count; list++) begin
      logic [33:0] node;
      node = fresh_node(QUEUE_BANK, (scan_sets[QUEUE_BANK] + 1 + list % (MODEL_SETS - 1)) % MODEL_SETS);
      void'(send(BACKLOG_PORT, node));
      void'(send(BACKLOG_PORT, node));
    end

    // wait for port 0 to stop taking
    left = port_ray[BACKLOG_PORT].size();
    last_take = cycle;
    while (left != 0 && cycle - last_take < MODEL_SETS) begin
      @(posedge clk);
      if (port_ray[BACKLOG_PORT].size() != left) begin
        left = port_ray[BACKLOG_PORT].size();
        last_take = cycle;
      end
    end
    held_requests = requests - left;
    if (held_requests > BACKLOG_TAKEN_MAX)
      fail($sformatf("bank %0d: the backlog did not fill the node queue: port %0d took %s%0d requests for %0d two-ray lists with the fetch port held, more than the %0d that %0d held lists and the requests waiting for the issue queue account for",
                     QUEUE_BANK, BACKLOG_PORT, left == 0 ? "all " : "", held_requests, count, BACKLOG_TAKEN_MAX,
                     HELD_LISTS));

    apb_write(12'h000, 32'd16);
    if (first_hit <= apb_end_cycle + config_window)
      fail($sformatf("threshold write ended at edge %0d, too late for the first hit at %0d", apb_end_cycle, first_hit));
    backlog_port = 4'b1 << BACKLOG_PORT;
    while (!ports_empty_of(backlog_port) && cycle < first_hit - 8) @(posedge clk);
    if (!ports_empty_of(backlog_port))
      fail($sformatf("bank %0d: port %0d still held %0d backlog requests 8 edges before the first hit at %0d",
                     QUEUE_BANK, BACKLOG_PORT, port_ray[BACKLOG_PORT].size(), first_hit));

    for (int k = 0; k < SCAN_HITS; k++) begin
      int ray;
      if (fetch_ready_percent == 0 && first_hit + k * MODEL_SETS >= ready_rise) begin
        wait_until(ready_rise - 1);
        fetch_ready_percent = 100;
      end
      wait_until(first_hit + k * MODEL_SETS - 1);
      if (watch_offer[QUEUE_BANK] >= 0) continue;
      ray = send(QUEUE_BANK, watch_node[QUEUE_BANK]);
      rays.push_back(ray);
      planned.push_back(first_hit + k * MODEL_SETS);
      watch_rays[QUEUE_BANK].push_back(ray);
    end
    if (fetch_ready_percent == 0) begin
      wait_until(ready_rise - 1);
      fetch_ready_percent = 100;
    end
    wait_offers(ready_rise + ELIGIBLE_CYCLES + (SCAN_HITS + 2) * MODEL_SETS + count);
    wait_sent();
    check_takes(rays, planned);
    judge_offer(QUEUE_BANK, ready_rise, "fetch_ready rose", 0, earliest_offer(QUEUE_BANK, reference, 1));
    note($sformatf("%s: first offer%s edges after fetch_ready rose, %0d other fetches, %0d lists ahead of X, port %0d stopped after %0d of %0d backlog requests",
                   case_name, offer_text(ready_rise),
                   watch_offer[QUEUE_BANK] < 0 ? 0 : fetches_between(ready_rise, watch_offer[QUEUE_BANK]),
                   watch_offer[QUEUE_BANK] < 0 ? 0 : fetches_between(ready_rise - 1, watch_offer[QUEUE_BANK]),
                   BACKLOG_PORT, held_requests, requests));

    // the backlog left open ages out at once
    apb_write(12'h004, 32'd0);
    drain(ELIGIBLE_CYCLES + requests + 300);
  endtask

  // +age_case=NAME runs one case: x_hit_2, lower_way_2, x_hit_0,
  // lower_way_0, stream_0, held_sets_2 or full_queue
  task automatic test_age_scan();
    int limits [2] = '{2, 0};

    foreach (limits[l]) begin
      int offsets;
      offsets = limits[l] > 0 ? MODEL_SETS + 9 : MODEL_SETS + 2;
      if (scan_selected($sformatf("x_hit_%0d", limits[l]))) begin
        scan_case_begin($sformatf("X hit, limit %0d", limits[l]), limits[l]);
        for (int offset = 0; offset < offsets; offset++) scan_hits(1, limits[l], offset);
        scan_case_end();
      end
      if (scan_selected($sformatf("lower_way_%0d", limits[l]))) begin
        scan_case_begin($sformatf("lower way hit, limit %0d", limits[l]), limits[l]);
        for (int offset = 0; offset < offsets; offset++) scan_hits(0, limits[l], offset);
        scan_case_end();
      end
    end

    if (scan_selected("stream_0")) begin
      scan_case_begin("stream below X, limit 0", CASE_AGE_LIMIT);
      for (int phase = 0; phase < 16; phase += 4) scan_stream(phase);
      scan_case_end();
    end

    if (scan_selected("held_sets_2")) begin
      scan_case_begin("held sets, limit 2", 2);
      for (int offset = 0; offset < MODEL_SETS; offset++) scan_held_sets(offset);
      scan_case_end();
    end

    if (scan_selected("full_queue")) begin
      scan_case_begin("full issue queue", 63);
      for (int offset = 0; offset < MODEL_SETS + 9; offset++) scan_full_queue(offset);
      scan_case_end();
    end
  endtask

endmodule
