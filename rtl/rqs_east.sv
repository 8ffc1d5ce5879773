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

  localparam int STAGED_LISTS = 32;            // a power of two, so the indexes wrap
  localparam int LIST_BITS = $clog2(STAGED_LISTS);
  localparam int WORD_BITS = 9;             // staging word address; bit 0 picks the macro
  localparam int MACROS = 2;

  logic reset;

  // Landing heads
  logic [BANKS-1:0]                  head_valid;
  logic [BANKS-1:0]                  head_last;
  logic [BANKS-1:0][NODE_BITS-1:0]   head_node;
  logic [BANKS-1:0][COUNT_BITS-1:0]  head_count;
  logic [BANKS-1:0][BEAT_BITS-1:0]   head_slots;
  logic [BANKS-1:0]                  head_room;
  logic [BANKS-1:0]                  pop;

  // List arbiter
  logic [BANKS-1:0]        lane_request;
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
  logic                    staging_empty;
  logic                    bypass_ok;
  logic                    hold_in_landing;
  logic                    take_first;
  logic                    take_second;
  logic                    first_bypass;
  logic                    append_first;
  logic                    append_second;
  logic                    list_staged;

  // Staging
  logic [WORD_BITS-1:0]    write_word;
  logic [WORD_BITS-1:0]    read_word;
  logic [WORD_BITS-1:0]    write_word_next;
  logic [WORD_BITS-1:0]    read_word_next;
  logic [NODE_BITS-1:0]    descriptor_nodes [STAGED_LISTS];
  logic [COUNT_BITS-1:0]   descriptor_counts [STAGED_LISTS];
  logic [LIST_BITS-1:0]    descriptor_tail;
  logic [LIST_BITS-1:0]    descriptor_head;
  logic [LIST_BITS:0]      staged;                // committed lists
  logic                    descriptor_write;
  logic                    descriptor_commit;
  logic                    descriptors_held;
  logic                    descriptors_empty;
  logic                    descriptors_full;
  logic [NODE_BITS-1:0]    descriptor_node;
  logic [COUNT_BITS-1:0]   descriptor_count;
  logic                    read_first;
  logic                    read_second;
  logic                    reading;
  logic                    write_blocked;
  logic                    first_pending;         // first word of the list read at the last edge
  logic                    second_pending;        // second word read at the last edge
  logic                    pending_macro;
  logic [NODE_BITS-1:0]    pending_node;
  logic                    pending_two;
  logic [MACROS-1:0]       macro_read;
  logic [MACROS-1:0]       macro_write;
  logic [BEAT_BITS-1:0]    macro_read_data [MACROS];
  logic [BEAT_BITS-1:0]    staged_word;
  logic                    appended_macro;        // checks only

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
  logic                    next_full;             // one list waits behind the fetch register
  logic                    after_full;            // two do
  logic [NODE_BITS-1:0]    behind_node [2];
  logic                    behind_two [2];
  logic                    behind_head;
  logic                    behind_tail;
  logic                    behind_push;
  logic                    behind_pop;

  // Dispatch queue
  logic                    push;
  logic                    push_last;
  logic [BEAT_BITS-1:0]    push_word;
  logic [1:0]              words_in_flight;
  logic                    storage_room;
  logic                    backlog_low_next;

  // LOCAL RESET
  always_ff @(posedge clk) begin
    reset <= reset_in;
  end

  // LANDING
  for (genvar lane = 0; lane < BANKS; lane++) begin : g_lane
    rqs_east_landing u_landing (
      .clk         (clk),
      .reset       (reset),
      .scan_en     (scan_en),
      .beat_valid  (lane_valid[lane]),
      .beat_last   (lane_last[lane]),
      .beat_node   (lane_node[lane*NODE_BITS +: NODE_BITS]),
      .beat_count  (lane_count[lane*COUNT_BITS +: COUNT_BITS]),
      .beat_slots  (lane_slots[lane*BEAT_BITS +: BEAT_BITS]),
      .pop         (pop[lane]),
      .head_valid  (head_valid[lane]),
      .head_last   (head_last[lane]),
      .head_node   (head_node[lane]),
      .head_count  (head_count[lane]),
      .head_slots  (head_slots[lane]),
      .room_behind (head_room[lane]),
      .credit      (lane_credit[lane])
    );
  end

  // BYPASS, WAIT OR APPEND
  // A list goes straight to the fetch path only while nothing is staged, so
  // that every lane's lists keep their order. A list read from the staging
  // counts as staged until its words are out of the macros. When the staging
  // is empty but the fetch path is busy, a list stays in its landing queue
  // while a whole list still fits behind it, and is appended otherwise.
  assign staging_empty = descriptors_empty & ~first_pending & ~second_pending;
  assign bypass_ok = staging_empty & ~after_full & storage_room;
  assign hold_in_landing = staging_empty & ~bypass_ok;
  assign lane_request = head_valid & ~(hold_in_landing ? head_room : '0);

  // LIST ARBITER
  // A lane is chosen for the first beat of a list and held for its second.
  rqs_round_robin u_lane_arbiter (
    .clk     (clk),
    .reset   (reset),
    .request (lane_request),
    .advance (take_first),
    .grant   (first_grant)
  );

  assign lane_select = in_list ? list_lane : first_grant;

  // The arbiter grants whenever a lane asks, so validity skips the grant.
  assign selected_valid = in_list ? ((head_valid & list_lane) != '0) : (lane_request != '0);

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

  // A staged word waits in its landing queue while a read holds its macro.
  assign write_blocked = reading & (read_word[0] == write_word[0]);

  assign take_first = ~in_list & selected_valid & (bypass_ok | (~descriptors_full & ~write_blocked));
  assign first_bypass = bypass_ok;
  assign take_second = in_list & selected_valid & (list_bypass | ~write_blocked);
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

  // STAGING DESCRIPTORS
  // Node and count of every staged list, in list order. The tail entry is
  // written with the first beat and counts once the last word is in a
  // macro, so a list is never read before all its words are. Each entry is
  // written through its own clock gate, which replaces a hold mux on every bit.
  assign descriptor_write = append_first;
  assign descriptor_commit = list_staged;

  for (genvar entry = 0; entry < STAGED_LISTS; entry++) begin : g_descriptor
    logic gated_clk;

    rqs_clock_gate u_gate (
      .clk         (clk),
      .enable      (descriptor_write && (descriptor_tail == LIST_BITS'(entry))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [NODE_BITS-1:0]  entry_node;
    logic [COUNT_BITS-1:0] entry_count;

    always_ff @(posedge gated_clk) begin
      entry_node <= selected_node;
      entry_count <= selected_count;
    end

    assign descriptor_nodes[entry] = entry_node;
    assign descriptor_counts[entry] = entry_count;
  end

  // The flags are kept as registers, since they stand before the list
  // arbiter. Both are low from a cleared start, as for an empty queue.
  always_ff @(posedge clk) begin
    if (reset) begin
      descriptor_tail <= '0;
      descriptor_head <= '0;
      staged <= '0;
      descriptors_held <= 1'b0;
      descriptors_full <= 1'b0;
    end else begin
      if (descriptor_commit) begin
        descriptor_tail <= descriptor_tail + LIST_BITS'(1);
      end
      if (read_first) begin
        descriptor_head <= descriptor_head + LIST_BITS'(1);
      end
      if (descriptor_commit != read_first) begin
        staged <= descriptor_commit ? staged + (LIST_BITS+1)'(1) : staged - (LIST_BITS+1)'(1);
        descriptors_held <= descriptor_commit || (staged != (LIST_BITS+1)'(1));
        descriptors_full <= descriptor_commit && (staged == (LIST_BITS+1)'(STAGED_LISTS - 1));
      end
    end
  end

  assign descriptors_empty = ~descriptors_held;
  assign descriptor_node = descriptor_nodes[descriptor_head];
  assign descriptor_count = descriptor_counts[descriptor_head];

  // STAGING WORDS
  // One circular buffer of 512 words, even addresses in the first macro and
  // odd ones in the second, so the two words of a list sit in different
  // macros. One word is read a cycle, and a read takes its macro's single
  // port before a write.
  assign read_second = first_pending & pending_two;
  assign read_first = ~descriptors_empty & ~read_second & ~after_full & ~(next_full & first_pending) & storage_room;
  assign reading = read_first | read_second;

  // The next addresses are formed ahead of the late decisions that pick them.
  assign write_word_next = write_word + WORD_BITS'(1);
  assign read_word_next = read_word + WORD_BITS'(1);

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    assign macro_read[macro] = reading & (read_word[0] == 1'(macro));
    assign macro_write[macro] = (append_first | append_second) & (write_word[0] == 1'(macro));

    rqs_ram_stage u_stage (
      .clk        (clk),
      .enable     (macro_read[macro] | macro_write[macro]),
      .write      (~macro_read[macro]),
      .address    (macro_read[macro] ? read_word[WORD_BITS-1:1] : write_word[WORD_BITS-1:1]),
      .write_data (masked_slots),
      .read_data  (macro_read_data[macro])
    );
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_word <= '0;
      read_word <= '0;
      first_pending <= 1'b0;
      second_pending <= 1'b0;
    end else begin
      write_word <= (append_first | append_second) ? write_word_next : write_word;
      read_word <= reading ? read_word_next : read_word;
      first_pending <= read_first;
      second_pending <= read_second;
    end
  end

  always_ff @(posedge clk) begin
    if (reading) begin
      pending_macro <= read_word[0];
    end
    if (read_first) begin
      pending_node <= descriptor_node;
      pending_two <= descriptor_count > COUNT_BITS'(SLOTS_PER_BEAT);
    end
  end

  assign staged_word = macro_read_data[pending_macro];

  // FETCH PATH
  // Two entries queue behind the fetch register, so that the arbiter and the
  // staging never wait on fetch_ready and a staged list read now still finds
  // room when its first word arrives. The entries do not move, so fetch_ready
  // only enables the fetch register and the pointers.
  assign path_push = (take_first & first_bypass) | first_pending;
  assign path_node = first_pending ? pending_node : selected_node;
  assign path_two = first_pending ? pending_two : ~selected_last;

  assign fetch_valid = fetch_offer & ~reset;
  assign fetch_transfer = fetch_valid & fetch_ready;
  assign fetch_free = ~fetch_full | fetch_transfer;
  assign fetch_full_next = (fetch_full & ~fetch_transfer) | next_full | path_push;

  assign behind_push = path_push & ~(fetch_free & ~next_full);
  assign behind_pop = fetch_free & next_full;

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_full <= 1'b0;
      fetch_offer <= 1'b0;
      next_full <= 1'b0;
      after_full <= 1'b0;
      behind_head <= 1'b0;
      behind_tail <= 1'b0;
    end else begin
      fetch_full <= fetch_full_next;
      fetch_offer <= fetch_full_next & backlog_low_next;
      next_full <= behind_push ? 1'b1 : (behind_pop ? after_full : next_full);
      after_full <= behind_push ? (next_full & ~behind_pop) : (behind_pop ? 1'b0 : after_full);
      behind_head <= behind_head ^ behind_pop;
      behind_tail <= behind_tail ^ behind_push;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_free) begin
      fetch_node <= next_full ? behind_node[behind_head] : path_node;
      fetch_two <= next_full ? behind_two[behind_head] : path_two;
    end
  end

  // The tail entry is free whenever a list may be pushed, so it is loaded on
  // every push and only counts once the tail moves past it.
  for (genvar entry = 0; entry < 2; entry++) begin : g_behind
    always_ff @(posedge clk) begin
      if (path_push && (behind_tail == 1'(entry))) begin
        behind_node[entry] <= path_node;
        behind_two[entry] <= path_two;
      end
    end
  end

  // DISPATCH QUEUE
  assign push = (take_first & first_bypass) | (take_second & list_bypass) | first_pending | second_pending;

  // At most one of these is up: reads only run while no bypassed list is under way.
  assign words_in_flight = first_pending ? 2'd2 : {1'b0, second_pending | (in_list & list_bypass)};

  always_comb begin
    if (first_pending) begin
      push_word = staged_word;
      push_last = ~pending_two;
    end else if (second_pending) begin
      push_word = staged_word;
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
  always_ff @(posedge clk) begin
    if (append_first) begin
      appended_macro <= write_word[0];
    end
  end

  one_reservation_at_a_time: assert property (@(posedge clk) disable iff (reset !== 1'b0) 2'(first_pending) + 2'(second_pending) + 2'(in_list & list_bypass) <= 2'd1);
  one_push_at_a_time: assert property (@(posedge clk) disable iff (reset !== 1'b0) 2'(take_first & first_bypass) + 2'(take_second & list_bypass) + 2'(first_pending) + 2'(second_pending) <= 2'd1);
  fetch_path_has_room: assert property (@(posedge clk) disable iff (reset !== 1'b0) path_push |-> !after_full);
  second_beat_follows: assert property (@(posedge clk) disable iff (reset !== 1'b0) in_list |-> selected_valid);
  no_fetch_in_reset: assert property (@(posedge clk) fetch_transfer |-> !reset);
  no_descriptor_overflow: assert property (@(posedge clk) disable iff (reset !== 1'b0) descriptor_commit |-> !descriptors_full || read_first);
  no_descriptor_write_when_full: assert property (@(posedge clk) disable iff (reset !== 1'b0) descriptor_write |-> !descriptors_full);
  descriptor_flags_match: assert property (@(posedge clk) disable iff (reset !== 1'b0) descriptors_held == (staged != '0) && descriptors_full == (staged == (LIST_BITS+1)'(STAGED_LISTS)));
  no_read_when_nothing_staged: assert property (@(posedge clk) disable iff (reset !== 1'b0) read_first |-> !descriptors_empty);
  no_bypass_past_staged: assert property (@(posedge clk) disable iff (reset !== 1'b0) take_first && first_bypass |-> descriptors_empty && !first_pending && !second_pending);
  one_port_use_per_macro: assert property (@(posedge clk) disable iff (reset !== 1'b0) (macro_read & macro_write) == '0);
  written_words_alternate: assert property (@(posedge clk) disable iff (reset !== 1'b0) append_second |-> write_word[0] != appended_macro);
  read_words_alternate: assert property (@(posedge clk) disable iff (reset !== 1'b0) read_second |-> read_word[0] != pending_macro);
  word_buffer_within_lists: assert property (@(posedge clk) disable iff (reset !== 1'b0) WORD_BITS'(write_word - read_word) <= WORD_BITS'(2 * STAGED_LISTS));
  no_read_past_writes: assert property (@(posedge clk) disable iff (reset !== 1'b0) reading |-> write_word != read_word);

endmodule
