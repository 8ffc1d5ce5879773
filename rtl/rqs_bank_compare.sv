// Tag store, tag read port and compare stage, with the write stage behind it.
module rqs_bank_compare
  import rqs_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic [THRESHOLD_BITS-1:0]           threshold,

  // ENTRY QUEUE HEAD
  input  logic                                head_valid,
  input  logic [RAY_BITS-1:0]                 head_ray,
  input  logic [NODE_BITS-1:0]                head_node,
  input  logic [SET_BITS-1:0]                 head_set,
  output logic                                head_take,

  // NODE LOOKUP
  input  logic                                lookup,              // the scan takes the tag read port
  input  logic                                scan_conflict,       // the scan wanted the bucket written here
  input  logic [SET_BITS-1:0]                 lookup_set,
  output logic [WAYS-1:0][NODE_BITS-1:0]      tag_node,            // tags read at the last edge, forwarded

  // BUCKETS OF THE COMPARED SET
  output logic [SET_BITS-1:0]                 compare_set,
  input  logic [WAYS-1:0]                     way_open,
  input  logic [WAYS-1:0]                     way_issuing,
  input  logic [WAYS-1:0][COUNT_BITS-1:0]     way_count,
  input  logic [5:0]                          set_order,
  output logic                                compare_write,
  output logic [WAYS-1:0]                     compare_way,
  output logic                                compare_opening,
  output logic                                compare_fill,
  output logic [COUNT_BITS-1:0]               compare_new_count,
  output logic [5:0]                          compare_new_order,

  // ROOM IN THE ISSUE QUEUES
  input  logic                                node_room,
  input  logic                                victim_room,

  // FILL
  output logic                                fill_push,
  output logic [BUCKET_BITS-1:0]              fill_bucket,
  output logic [NODE_BITS-1:0]                fill_node,
  output logic [COUNT_BITS-1:0]               fill_count,

  // DISPLACEMENT
  output logic                                displace,
  output logic [BUCKET_BITS-1:0]              victim_row,
  output logic [NODE_BITS-1:0]                victim_node,
  output logic [COUNT_BITS-1:0]               victim_count,

  // RAY WRITE AND THE WRITE DONE AT THE LAST EDGE
  output logic                                ray_write_valid,
  output logic [BUCKET_BITS-1:0]              ray_write_row,
  output logic [3:0]                          ray_write_slot,
  output logic [RAY_BITS-1:0]                 ray_write_ray,
  output logic                                ray_written_valid,
  output logic [BUCKET_BITS-1:0]              ray_written_row,
  output logic [3:0]                          ray_written_slot,
  output logic [RAY_BITS-1:0]                 ray_written_ray
);

  localparam int TAG_BITS = 46;
  localparam logic [TAG_BITS-1:0] TAG_MASK = TAG_BITS'({NODE_BITS{1'b1}});

  // compare stage
  logic                           compare_valid_q;
  logic                           compare_fresh_q;     // tags of its set were read at the last edge
  logic [SET_BITS-1:0]            compare_set_q;
  logic [NODE_BITS-1:0]           compare_node_q;
  logic [RAY_BITS-1:0]            compare_ray_q;
  logic [SET_BITS-1:0]            read_set_q;

  // write stage and the write done at the last edge
  logic                           write_ray_valid_q;
  logic                           write_tag_valid_q;
  logic [SET_BITS-1:0]            write_set_q;
  logic [WAY_BITS-1:0]            write_way_q;
  logic [3:0]                     write_slot_q;
  logic [NODE_BITS-1:0]           write_node_q;
  logic [RAY_BITS-1:0]            write_ray_q;
  logic                           written_ray_valid_q;
  logic                           written_tag_valid_q;
  logic [SET_BITS-1:0]            written_set_q;
  logic [WAY_BITS-1:0]            written_way_q;
  logic [3:0]                     written_slot_q;
  logic [NODE_BITS-1:0]           written_node_q;
  logic [RAY_BITS-1:0]            written_ray_q;

  logic [WAYS-1:0][TAG_BITS-1:0]  tag_read_data;
  logic                           tag_read_enable;
  logic [SET_BITS-1:0]            tag_read_set;
  logic [WAYS-1:0]                write_match;
  logic [WAYS-1:0]                written_match;
  logic                           write_equal;
  logic                           written_equal;
  logic [WAYS-1:0]                tag_equal;
  logic [WAYS-1:0]                hit;
  logic                           any_hit;
  logic [WAYS-1:0]                free_way;
  logic                           any_free;
  logic [WAYS-1:0]                victim_way;
  logic                           any_open;
  logic [WAYS-1:0]                open_way;
  logic [WAYS-1:0][COUNT_BITS-1:0] count_plus;
  logic [WAYS-1:0]                fill_on_hit;
  logic                           fill_on_open;
  logic [COUNT_BITS-1:0]          hit_count;
  logic [COUNT_BITS-1:0]          hit_count_plus;
  logic [WAYS-1:0]                target_way;
  logic [WAY_BITS-1:0]            target_index;
  logic [WAY_BITS-1:0]            victim_index;
  logic                           displace_case;
  logic                           blocked;
  logic                           fill;
  logic                           wait_request;
  logic                           proceed;
  logic                           replay;
  logic [COUNT_BITS-1:0]          new_count;
  logic [3:0]                     slot;

  function automatic logic [WAY_BITS-1:0] way_index(logic [WAYS-1:0] one_hot);
    logic [WAY_BITS-1:0] index;
    index = '0;
    for (int way = 0; way < WAYS; way++) begin
      index = index | (WAY_BITS'(way) & {WAY_BITS{one_hot[way]}});
    end
    return index;
  endfunction

  // TAG STORE
  for (genvar way = 0; way < WAYS; way++) begin : g_tag
    rqs_ram_tag u_tag (
      .clk           (clk),
      .read_enable   (tag_read_enable),
      .read_address  (tag_read_set),
      .read_data     (tag_read_data[way]),
      .write_enable  (write_tag_valid_q & (write_way_q == WAY_BITS'(way))),
      .write_address (write_set_q),
      .write_data    (TAG_BITS'(write_node_q)),
      .write_mask    (TAG_MASK)
    );
  end

  // TAG READ PORT
  // A lookup goes first, then the replay of a request held in the compare stage, then the
  // head of the entry queue.
  assign replay = compare_valid_q & !proceed;
  assign head_take = !lookup & !replay & head_valid;
  assign tag_read_enable = lookup | replay | head_valid;

  always_comb begin
    if (lookup) begin
      tag_read_set = lookup_set;
    end else if (replay) begin
      tag_read_set = compare_set_q;
    end else begin
      tag_read_set = head_set;
    end
  end

  // A request that follows a conflict with the scan is compared again a cycle later, so that
  // it cannot take the bucket that the scan marks in between.
  always_ff @(posedge clk) begin
    if (rst) begin
      compare_valid_q <= 1'b0;
      compare_fresh_q <= 1'b0;
    end else begin
      compare_valid_q <= replay | head_take;
      compare_fresh_q <= !lookup & !scan_conflict & (replay | head_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (head_take) begin
      compare_set_q <= head_set;
      compare_node_q <= head_node;
      compare_ray_q <= head_ray;
    end
  end

  always_ff @(posedge clk) begin
    read_set_q <= tag_read_set;
  end

  assign compare_set = compare_set_q;

  // TAG FORWARDING
  // The macro returns the old word when a row is read and written at one edge, so the write
  // in the write stage and the one done at the read edge replace the ways that they write.
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      write_match[way] = write_tag_valid_q & (write_way_q == WAY_BITS'(way)) & (write_set_q == read_set_q);
      written_match[way] = written_tag_valid_q & (written_way_q == WAY_BITS'(way)) & (written_set_q == read_set_q);
    end
  end

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      if (write_match[way]) begin
        tag_node[way] = write_node_q;
      end else if (written_match[way]) begin
        tag_node[way] = written_node_q;
      end else begin
        tag_node[way] = tag_read_data[way][NODE_BITS-1:0];
      end
    end
  end

  // COMPARE
  // Forwarded tags are compared on their own, so only the macro's word sits ahead of the
  // wide comparison.
  assign write_equal = write_node_q == compare_node_q;
  assign written_equal = written_node_q == compare_node_q;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      if (write_match[way]) begin
        tag_equal[way] = write_equal;
      end else if (written_match[way]) begin
        tag_equal[way] = written_equal;
      end else begin
        tag_equal[way] = tag_read_data[way][NODE_BITS-1:0] == compare_node_q;
      end
    end
  end

  assign hit = way_open & tag_equal;
  assign any_hit = |hit;

  // WAY CHOICE ON A MISS
  rqs_bank_evict u_evict (
    .way_open         (way_open),
    .way_issuing      (way_issuing),
    .order            (set_order),
    .open_way         (open_way),
    .free_way         (free_way),
    .any_free         (any_free),
    .victim_way       (victim_way),
    .any_open         (any_open),
    .order_after_open (compare_new_order)
  );

  assign open_way = any_free ? free_way : victim_way;
  assign victim_index = way_index(victim_way);

  // COUNTS
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      count_plus[way] = way_count[way] + 1'b1;
      fill_on_hit[way] = (count_plus[way] >= threshold) | (count_plus[way] >= COUNT_BITS'(SLOTS_PER_BUCKET));
    end
  end

  assign fill_on_open = threshold <= THRESHOLD_BITS'(1);

  always_comb begin
    hit_count = '0;
    hit_count_plus = '0;
    for (int way = 0; way < WAYS; way++) begin
      hit_count = hit_count | (way_count[way] & {COUNT_BITS{hit[way]}});
      hit_count_plus = hit_count_plus | (count_plus[way] & {COUNT_BITS{hit[way]}});
    end
  end

  always_comb begin
    victim_count = '0;
    victim_node = '0;
    for (int way = 0; way < WAYS; way++) begin
      victim_count = victim_count | (way_count[way] & {COUNT_BITS{victim_way[way]}});
      victim_node = victim_node | (tag_node[way] & {NODE_BITS{victim_way[way]}});
    end
  end

  // DECISION
  assign target_way = any_hit ? hit : open_way;
  assign target_index = way_index(target_way);
  assign displace_case = !any_hit & !any_free & any_open;
  assign blocked = !any_hit & !any_free & !any_open;
  assign fill = any_hit ? |(hit & fill_on_hit) : fill_on_open;
  assign wait_request = blocked | (displace_case & !victim_room) | (fill & !node_room);
  assign proceed = compare_valid_q & compare_fresh_q & !wait_request;
  assign new_count = any_hit ? hit_count_plus : COUNT_BITS'(1);
  assign slot = any_hit ? hit_count[3:0] : 4'd0;

  assign compare_write = proceed;
  assign compare_way = target_way;
  assign compare_opening = !any_hit;
  assign compare_fill = fill;
  assign compare_new_count = new_count;

  assign fill_push = proceed & fill;
  assign fill_bucket = {compare_set_q, target_index};
  assign fill_node = compare_node_q;
  assign fill_count = new_count;

  assign displace = proceed & displace_case;
  assign victim_row = {compare_set_q, victim_index};

  // WRITE STAGE
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ray_valid_q <= 1'b0;
      write_tag_valid_q <= 1'b0;
      written_ray_valid_q <= 1'b0;
      written_tag_valid_q <= 1'b0;
    end else begin
      write_ray_valid_q <= proceed;
      write_tag_valid_q <= proceed & !any_hit;
      written_ray_valid_q <= write_ray_valid_q;
      written_tag_valid_q <= write_tag_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    write_set_q <= compare_set_q;
    write_way_q <= target_index;
    write_slot_q <= slot;
    write_node_q <= compare_node_q;
    write_ray_q <= compare_ray_q;
    written_set_q <= write_set_q;
    written_way_q <= write_way_q;
    written_slot_q <= write_slot_q;
    written_node_q <= write_node_q;
    written_ray_q <= write_ray_q;
  end

  assign ray_write_valid = write_ray_valid_q;
  assign ray_write_row = {write_set_q, write_way_q};
  assign ray_write_slot = write_slot_q;
  assign ray_write_ray = write_ray_q;
  assign ray_written_valid = written_ray_valid_q;
  assign ray_written_row = {written_set_q, written_way_q};
  assign ray_written_slot = written_slot_q;
  assign ray_written_ray = written_ray_q;

  // CHECKS
  assert_one_hit: assert property (@(posedge clk) disable iff (rst !== 1'b0) compare_valid_q && compare_fresh_q |-> (hit & (hit - 1'b1)) == '0);
  assert_set_range: assert property (@(posedge clk) disable iff (rst !== 1'b0) compare_valid_q |-> int'(compare_set_q) < SETS);

endmodule
