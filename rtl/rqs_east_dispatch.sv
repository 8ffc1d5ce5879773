// Dispatch queue: words wait here until their list's fetch has been taken, then leave through the dispatch register.
module rqs_east_dispatch
  import rqs_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  // WORDS IN LIST ORDER
  input  logic                 push,
  input  logic                 push_last,
  input  logic [BEAT_BITS-1:0] push_word,
  input  logic [1:0]           reserved_words,       // promised by lists already on their way, 0 to 2
  output logic                 room_for_list,

  // RELEASE BY THE FETCH TRANSFER
  input  logic                 release_list,
  input  logic                 release_two,          // the released list has two words
  input  logic                 fetch_offered,
  output logic                 backlog_low_next,     // at most three words to send after this edge

  // DISPATCH PORT
  output logic                 dispatch_valid,
  output logic                 dispatch_last,
  output logic [BEAT_BITS-1:0] dispatch_data,
  input  logic                 dispatch_ready
);

  localparam int DEPTH = 8;
  localparam int MOST_AHEAD = 3;            // words still to send when a fetch is offered

  typedef struct packed {
    logic                 last;
    logic [BEAT_BITS-1:0] word;
  } word_t;

  word_t            incoming;
  word_t            stored [DEPTH];
  word_t            oldest;
  logic [DEPTH-1:0] write_select;           // one-hot
  logic [DEPTH-1:0] read_select;            // one-hot
  logic [3:0]       released;               // released words in the storage
  logic [3:0]       released_next;
  logic [3:0]       released_added;
  logic [3:0]       backlog;                // released words not yet sent, the head's included
  logic [3:0]       backlog_added;
  logic [1:0]       release_words;
  logic             head_valid;
  logic             head_valid_next;
  logic             head_free;
  logic             head_load;
  logic             dispatch_transfer;
  logic [3:0]       stored_count;
  logic [2:0]       stored_over;            // stored_count above DEPTH - 4, - 3 and - 2
  logic [3:0]       fetched_lists;          // checks only
  logic             at_list_start;          // checks only

  assign incoming.last = push_last;
  assign incoming.word = push_word;

  // STORAGE
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic gated_clk;

    rqs_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & write_select[entry]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    word_t entry_value;

    always_ff @(posedge gated_clk) begin
      entry_value <= incoming;
    end

    assign stored[entry] = entry_value;
  end

  always_comb begin
    oldest = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      oldest = oldest | (read_select[entry] ? stored[entry] : '0);
    end
  end

  // ROOM FOR A LIST
  // The room stands before the list arbiter, so the count's compares against
  // DEPTH - 4 to DEPTH - 2 are kept as registers. Each is picked from compares
  // of the present count by the late push and load, and is low from a cleared
  // start, as for an empty storage.
  for (genvar limit = 0; limit < 3; limit++) begin : g_over
    localparam logic [3:0] MOST = 4'(DEPTH - 4 + limit);

    always_ff @(posedge clk) begin
      if (reset) begin
        stored_over[limit] <= 1'b0;
      end else if (push == head_load) begin
        stored_over[limit] <= stored_count > MOST;
      end else if (push) begin
        stored_over[limit] <= stored_count > MOST - 4'd1;
      end else begin
        stored_over[limit] <= stored_count > MOST + 4'd1;
      end
    end
  end

  always_comb begin
    case (reserved_words)
      2'd0:    room_for_list = ~stored_over[2];
      2'd1:    room_for_list = ~stored_over[1];
      default: room_for_list = ~stored_over[0];
    endcase
  end

  // RELEASE AND HEAD LOAD
  // A list's first word is in the storage before its fetch can be offered,
  // so a release with nothing released yet can load the head at once.
  assign dispatch_valid = head_valid & ~reset;
  assign dispatch_transfer = dispatch_valid & dispatch_ready;
  assign head_free = ~head_valid | dispatch_transfer;
  assign release_words = release_list ? (release_two ? 2'd2 : 2'd1) : 2'd0;
  assign head_load = head_free & ((released != 4'd0) | release_list);

  assign released_added = released + 4'(release_words);
  assign released_next = head_load ? released_added - 4'd1 : released_added;
  assign head_valid_next = head_load | (head_valid & ~dispatch_transfer);

  // The backlog only grows by a release and only shrinks by a dispatch
  // transfer, so the late port inputs choose between precomputed sums.
  assign backlog_added = backlog + 4'(release_words);
  assign backlog_low_next = dispatch_transfer ? (backlog_added <= 4'(MOST_AHEAD + 1)) : (backlog_added <= 4'(MOST_AHEAD));

  always_ff @(posedge clk) begin
    if (reset) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      stored_count <= 4'd0;
      released <= 4'd0;
      backlog <= 4'd0;
      head_valid <= 1'b0;
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (head_load) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      stored_count <= (push == head_load) ? stored_count : (push ? stored_count + 4'd1 : stored_count - 4'd1);
      released <= released_next;
      backlog <= backlog_added - 4'(dispatch_transfer);
      head_valid <= head_valid_next;
    end
  end

  // DISPATCH REGISTER
  // The last flag is reset as well, so no flag of the port is ever unknown.
  always_ff @(posedge clk) begin
    if (reset) begin
      dispatch_last <= 1'b0;
    end else if (head_load) begin
      dispatch_last <= oldest.last;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      dispatch_data <= oldest.word;
    end
  end

  // CHECKS
  // Lists whose fetch has been taken but whose first word has not yet
  // reached the dispatch register; a first word must never overtake its fetch.
  always_ff @(posedge clk) begin
    if (reset) begin
      fetched_lists <= 4'd0;
      at_list_start <= 1'b1;
    end else begin
      fetched_lists <= fetched_lists + 4'(release_list) - 4'(head_load & at_list_start);
      if (head_load) begin
        at_list_start <= oldest.last;
      end
    end
  end

  no_word_before_fetch: assert property (@(posedge clk) disable iff (reset !== 1'b0) head_load && at_list_start |-> fetched_lists != 4'd0 || release_list);
  few_words_ahead_of_fetch: assert property (@(posedge clk) disable iff (reset !== 1'b0) fetch_offered |-> released + 4'(head_valid) <= 4'(MOST_AHEAD));
  backlog_counts_words: assert property (@(posedge clk) disable iff (reset !== 1'b0) backlog == released + 4'(head_valid));
  no_storage_overflow: assert property (@(posedge clk) disable iff (reset !== 1'b0) push |-> (stored_count < 4'(DEPTH)) || head_load);
  no_word_before_release: assert property (@(posedge clk) disable iff (reset !== 1'b0) head_load |-> stored_count != 4'd0);
  room_flags_match: assert property (@(posedge clk) disable iff (reset !== 1'b0) stored_over == {stored_count > 4'(DEPTH - 2), stored_count > 4'(DEPTH - 3), stored_count > 4'(DEPTH - 4)});
  released_words_stored: assert property (@(posedge clk) disable iff (reset !== 1'b0) released <= stored_count);

endmodule
