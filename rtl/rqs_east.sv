// East end: landing queues, list arbiter, staging in two SRAMs, fetch register and dispatch queue.
module rqs_east
  import rqs_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_in,             // from the distribution register
  input  logic                       scan_en,

  // ISSUE LANES, LANE J FROM BANK 3 - J
  input  logic [BANKS-1:0]           lane_valid,
  input  logic [BANKS-1:0]           lane_last,
  input  logic [BANKS*NODE_BITS-1:0] lane_node,
  input  logic [BANKS*COUNT_BITS-1:0] lane_count,
  input  logic [BANKS*BEAT_BITS-1:0] lane_slots,
  output logic [BANKS-1:0]           lane_credit,

  // NODE FETCH PORT
  output logic                       fetch_valid,
  output logic [NODE_BITS-1:0]       fetch_node,
  input  logic                       fetch_ready,

  // DISPATCH PORT
  output logic                       dispatch_valid,
  output logic                       dispatch_last,
  output logic [BEAT_BITS-1:0]       dispatch_data,
  input  logic                       dispatch_ready
);

  localparam int STAGING_SLOTS = 128;       // two rows of each SRAM per list
  localparam int STAGING_INDEX_BITS = 7;
  localparam int ROW_LAST = NODE_BITS + COUNT_BITS;

  logic reset;

  // Landing heads
  logic [BANKS-1:0]                  head_valid;
  logic [BANKS-1:0]                  head_last;
  logic [BANKS-1:0][NODE_BITS-1:0]   head_node;
  logic [BANKS-1:0][COUNT_BITS-1:0]  head_count;
  logic [BANKS-1:0][BEAT_BITS-1:0]   head_slots;
  logic [BANKS-1:0]                  pop;

  // List arbiter
  logic [BANKS-1:0]        first_grant;
  logic [BANKS-1:0]        lane_select;
  logic                    in_list;                // second beat of a list still to move
  logic [BANKS-1:0]        list_lane;
  logic                    list_bypass;
  logic                    selected_valid;
  logic                    selected_last;
  logic [NODE_BITS-1:0]    selected_node;
  logic [COUNT_BITS-1:0]   selected_count;
  logic [BEAT_BITS-1:0]    selected_slots;
  logic [BANKS-1:0][SLOTS_PER_BEAT-1:0] head_first_mask;
  logic [SLOTS_PER_BEAT-1:0] selected_first_mask;
  logic [SLOTS_PER_BEAT-1:0] second_mask;         // slots of the list's second word
  logic [SLOTS_PER_BEAT-1:0] slot_mask;
  logic [BEAT_BITS-1:0]    masked_slots;
  logic                    take_first;
  logic                    take_second;
  logic                    first_bypass;
  logic                    bypass_ok;
  logic                    append_ok;
  logic                    append_first;
  logic                    append_second;
  logic                    list_staged;

  // Staging
  logic [STAGING_INDEX_BITS-1:0] tail_slot;
  logic [STAGING_INDEX_BITS-1:0] head_slot;
  logic [STAGING_INDEX_BITS-1:0] read_slot;
  logic [7:0]              slots_used;
  logic [7:0]              committed;
  logic                    staging_empty;
  logic                    read_issue;
  logic                    read_node_pending;     // node, count and word 0 are at the SRAM outputs
  logic                    read_word1;
  logic                    read_word1_pending;    // word 1 is at the second SRAM's output
  logic                    first_enable;
  logic                    first_write;
  logic [7:0]              first_address;
  logic [BEAT_BITS-1:0]    first_write_data;
  logic [BEAT_BITS-1:0]    first_read_data;
  logic                    second_enable;
  logic                    second_write;
  logic [7:0]              second_address;
  logic [BEAT_BITS-1:0]    second_write_data;
  logic [BEAT_BITS-1:0]    second_read_data;
  logic                    row_last;

  // Fetch path
  logic                    path_push;
  logic [NODE_BITS-1:0]    path_node;
  logic                    path_two;
  logic                    fetch_full;
  logic                    fetch_full_next;
  logic                    fetch_offer;
  logic                    fetch_two;
  logic                    fetch_transfer;
  logic                    fetch_free;
  logic                    next_full;
  logic [NODE_BITS-1:0]    next_node;
  logic                    next_two;

  // Dispatch queue
  logic                    push;
  logic                    push_last;
  logic [BEAT_BITS-1:0]    push_word;
  logic [3:0]              words_in_flight;
  logic                    storage_room;
  logic                    backlog_low_next;

  // LOCAL RESET
  always_ff @(posedge clk) begin
    reset <= reset_in;
  end

  // LANDING
  for (genvar lane = 0; lane < BANKS; lane++) begin : g_lane
    rqs_east_landing u_landing (
      .clk        (clk),
      .reset      (reset),
      .scan_en    (scan_en),
      .beat_valid (lane_valid[lane]),
      .beat_last  (lane_last[lane]),
      .beat_node  (lane_node[lane*NODE_BITS +: NODE_BITS]),
      .beat_count (lane_count[lane*COUNT_BITS +: COUNT_BITS]),
      .beat_slots (lane_slots[lane*BEAT_BITS +: BEAT_BITS]),
      .pop        (pop[lane]),
      .head_valid (head_valid[lane]),
      .head_last  (head_last[lane]),
      .head_node  (head_node[lane]),
      .head_count (head_count[lane]),
      .head_slots (head_slots[lane]),
      .credit     (lane_credit[lane])
    );
  end

  // LIST ARBITER
  // A lane is chosen for the first beat of a list and held for its second.
  rqs_round_robin u_lane_arbiter (
    .clk     (clk),
    .reset   (reset),
    .request (head_valid),
    .advance (take_first),
    .grant   (first_grant)
  );

  assign lane_select = in_list ? list_lane : first_grant;

  // The arbiter grants whenever a lane has a beat, so validity skips the grant.
  assign selected_valid = in_list ? ((head_valid & list_lane) != '0) : (head_valid != '0);

  // Slots beyond the list's count leave as zero. Each lane's first-word mask
  // is formed before the lane is chosen, and the second word's when the
  // first is taken.
  for (genvar lane = 0; lane < BANKS; lane++) begin : g_first_mask
    for (genvar slot = 0; slot < SLOTS_PER_BEAT; slot++) begin : g_slot
      assign head_first_mask[lane][slot] = COUNT_BITS'(slot) < head_count[lane];
    end
  end

  always_comb begin
    selected_last = 1'b0;
    selected_node = '0;
    selected_count = '0;
    selected_slots = '0;
    selected_first_mask = '0;
    for (int lane = 0; lane < BANKS; lane++) begin
      selected_last = selected_last | (lane_select[lane] & head_last[lane]);
      selected_node = selected_node | (lane_select[lane] ? head_node[lane] : '0);
      selected_count = selected_count | (lane_select[lane] ? head_count[lane] : '0);
      selected_slots = selected_slots | (lane_select[lane] ? head_slots[lane] : '0);
      selected_first_mask = selected_first_mask | (lane_select[lane] ? head_first_mask[lane] : '0);
    end
  end

  assign slot_mask = in_list ? second_mask : selected_first_mask;

  for (genvar slot = 0; slot < SLOTS_PER_BEAT; slot++) begin : g_mask
    assign masked_slots[slot*SLOT_BITS +: SLOT_BITS] = slot_mask[slot] ? selected_slots[slot*SLOT_BITS +: SLOT_BITS] : '0;
  end

  // A list goes straight to the fetch path only while nothing is staged,
  // so that every lane's lists keep their order.
  assign staging_empty = (slots_used == 8'd0) & ~read_node_pending & ~read_word1_pending;
  assign words_in_flight = (read_node_pending ? 4'd2 : 4'd0) + 4'(read_word1_pending) + 4'(in_list & list_bypass);
  assign bypass_ok = staging_empty & ~next_full & storage_room;
  assign append_ok = (slots_used != 8'(STAGING_SLOTS)) & ~read_issue & ~read_word1;

  assign take_first = ~in_list & selected_valid & (bypass_ok | append_ok);
  assign first_bypass = bypass_ok;
  assign take_second = in_list & selected_valid & (list_bypass | (~read_issue & ~read_word1));
  assign append_first = take_first & ~first_bypass;
  assign append_second = take_second & ~list_bypass;
  assign list_staged = (append_first & selected_last) | append_second;

  assign pop = (take_first ? first_grant : '0) | (take_second ? list_lane : '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      in_list <= 1'b0;
    end else if (take_first) begin
      in_list <= ~selected_last;
    end else if (take_second) begin
      in_list <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_first) begin
      list_lane <= first_grant;
      list_bypass <= first_bypass;
      for (int slot = 0; slot < SLOTS_PER_BEAT; slot++) begin
        second_mask[slot] <= COUNT_BITS'(SLOTS_PER_BEAT + slot) < selected_count;
      end
    end
  end

  // STAGING
  // Reads take each single port before writes; a write waits in its landing queue.
  assign row_last = second_read_data[ROW_LAST];
  assign read_word1 = read_node_pending & ~row_last;
  assign read_issue = (committed != 8'd0) & ~read_word1 & ~next_full & ~(fetch_full & read_node_pending) & storage_room;

  assign first_enable = read_issue | append_first;
  assign first_write = ~read_issue;
  assign first_address = read_issue ? {head_slot, 1'b0} : {tail_slot, 1'b0};
  assign first_write_data = masked_slots;

  assign second_enable = read_issue | read_word1 | append_first | append_second;
  assign second_write = ~read_issue & ~read_word1;

  always_comb begin
    if (read_issue) begin
      second_address = {head_slot, 1'b1};
    end else if (read_word1) begin
      second_address = {read_slot, 1'b0};
    end else begin
      second_address = {tail_slot, ~in_list};
    end
  end

  // A write to the second SRAM is a first beat's node row unless a list is under way.
  assign second_write_data = in_list ? masked_slots : BEAT_BITS'({selected_last, selected_count, selected_node});

  rqs_ram_stage u_stage_first (
    .clk        (clk),
    .enable     (first_enable),
    .write      (first_write),
    .address    (first_address),
    .write_data (first_write_data),
    .read_data  (first_read_data)
  );

  rqs_ram_stage u_stage_second (
    .clk        (clk),
    .enable     (second_enable),
    .write      (second_write),
    .address    (second_address),
    .write_data (second_write_data),
    .read_data  (second_read_data)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      tail_slot <= '0;
      head_slot <= '0;
      slots_used <= 8'd0;
      committed <= 8'd0;
      read_node_pending <= 1'b0;
      read_word1_pending <= 1'b0;
    end else begin
      tail_slot <= list_staged ? tail_slot + STAGING_INDEX_BITS'(1) : tail_slot;
      head_slot <= read_issue ? head_slot + STAGING_INDEX_BITS'(1) : head_slot;
      slots_used <= step(slots_used, append_first, read_issue);
      committed <= step(committed, list_staged, read_issue);
      read_node_pending <= read_issue;
      read_word1_pending <= read_word1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_slot <= head_slot;
    end
  end

  // Counts step by one either way; both steps are ready before the late
  // decisions pick one.
  function automatic logic [7:0] step(input logic [7:0] count, input logic up, input logic down);
    logic [7:0] raised;
    logic [7:0] lowered;
    raised = count + 8'd1;
    lowered = count - 8'd1;
    step = (up == down) ? count : (up ? raised : lowered);
  endfunction

  // FETCH PATH
  // The fetch register has a second register behind it, so that a fetch can
  // be offered in every cycle without the arbiter waiting on fetch_ready.
  assign path_push = (take_first & first_bypass) | read_node_pending;
  assign path_node = read_node_pending ? second_read_data[NODE_BITS-1:0] : selected_node;
  assign path_two = read_node_pending ? ~row_last : ~selected_last;

  assign fetch_valid = fetch_offer & ~reset;
  assign fetch_transfer = fetch_valid & fetch_ready;
  assign fetch_free = ~fetch_full | fetch_transfer;
  assign fetch_full_next = (fetch_full & ~fetch_transfer) | next_full | path_push;

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_full <= 1'b0;
      fetch_offer <= 1'b0;
      next_full <= 1'b0;
    end else begin
      fetch_full <= fetch_full_next;
      fetch_offer <= fetch_full_next & backlog_low_next;
      next_full <= ~fetch_free & (next_full | path_push);
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_free) begin
      fetch_node <= next_full ? next_node : path_node;
      fetch_two <= next_full ? next_two : path_two;
    end
    // Loaded on every push, since it only counts while the fetch register is held.
    if (path_push) begin
      next_node <= path_node;
      next_two <= path_two;
    end
  end

  // DISPATCH QUEUE
  assign push = (take_first & first_bypass) | (take_second & list_bypass) | read_node_pending | read_word1_pending;

  always_comb begin
    if (read_node_pending) begin
      push_word = first_read_data;
      push_last = row_last;
    end else if (read_word1_pending) begin
      push_word = second_read_data;
      push_last = 1'b1;
    end else begin
      push_word = masked_slots;
      push_last = in_list | selected_last;
    end
  end

  rqs_east_dispatch u_dispatch (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .push             (push),
    .push_last        (push_last),
    .push_word        (push_word),
    .reserved_words   (words_in_flight),
    .room_for_list    (storage_room),
    .release_list     (fetch_transfer),
    .release_two      (fetch_two),
    .fetch_offered    (fetch_valid),
    .backlog_low_next (backlog_low_next),
    .dispatch_valid   (dispatch_valid),
    .dispatch_last    (dispatch_last),
    .dispatch_data    (dispatch_data),
    .dispatch_ready   (dispatch_ready)
  );

  // CHECKS
  one_push_at_a_time: assert property (@(posedge clk) disable iff (reset !== 1'b0) 2'(take_first & first_bypass) + 2'(take_second & list_bypass) + 2'(read_node_pending) + 2'(read_word1_pending) <= 2'd1);
  fetch_path_has_room: assert property (@(posedge clk) disable iff (reset !== 1'b0) path_push |-> !next_full);
  staging_within_slots: assert property (@(posedge clk) disable iff (reset !== 1'b0) slots_used <= 8'(STAGING_SLOTS));
  second_beat_follows: assert property (@(posedge clk) disable iff (reset !== 1'b0) in_list |-> selected_valid);
  no_fetch_in_reset: assert property (@(posedge clk) fetch_transfer |-> !reset);

endmodule
