package rqs_model;

  import rqs_pkg::BUCKETS_PER_BANK;

  localparam int MODEL_BANKS = 4;
  localparam int MODEL_WAYS = 4;
  localparam int MODEL_SETS = BUCKETS_PER_BANK / 4;
  // An eligible bucket starts issuing within a scan round and a cycle for
  // each bucket of its bank: 160 cycles at 32 sets, 80 at 16
  localparam int ELIGIBLE_CYCLES = MODEL_SETS + BUCKETS_PER_BANK;
  localparam int MODEL_SLOTS = 16;
  localparam int RAY_IDS = 32768;
  localparam longint FOREVER = 64'h7fff_ffff_ffff_ffff;

  // REGISTER RESET VALUES
  localparam int          RESET_THRESHOLD = 8;
  localparam int          RESET_AGE_LIMIT = 16;
  localparam logic [31:0] RESET_SEED = 32'h0;

  typedef enum int {LIST_FILL, LIST_DISPLACE, LIST_AGE} list_kind_t;
  typedef enum int {BUCKET_FREE, BUCKET_OPEN, BUCKET_ISSUING} bucket_state_t;

  // HASH

  function automatic logic [6:0] hash_index(logic [33:0] node, logic [31:0] seed);
    logic [33:0] x;
    x = node ^ {seed[1:0], seed};
    return x[6:0] ^ x[13:7] ^ x[20:14] ^ x[27:21] ^ {1'b0, x[33:28]};
  endfunction

  function automatic int hash_bank(logic [33:0] node, logic [31:0] seed);
    logic [6:0] h;
    h = hash_index(node, seed);
    return int'(h[1:0]);
  endfunction

  function automatic int hash_set(logic [33:0] node, logic [31:0] seed);
    logic [6:0] h;
    h = hash_index(node, seed);
    return int'(h[6:2]) % MODEL_SETS;
  endfunction

  function automatic int hash_place(logic [33:0] node, logic [31:0] seed);
    return hash_bank(node, seed) * MODEL_SETS + hash_set(node, seed);
  endfunction

  // Builds a node that lands on a chosen bank and raw set index. The hash is
  // linear, so the low seven bits are solved from the others. A raw set index
  // at or above MODEL_SETS aliases onto its set modulo MODEL_SETS.
  function automatic logic [33:0] node_at(int bank, int raw_set, logic [31:0] seed,
                                          logic [26:0] upper);
    logic [33:0] x;
    logic [6:0]  target;
    target = {raw_set[4:0], bank[1:0]};
    x[33:7] = upper;
    x[6:0] = target ^ x[13:7] ^ x[20:14] ^ x[27:21] ^ {1'b0, x[33:28]};
    return x ^ {seed[1:0], seed};
  endfunction

  // LISTS

  class rqs_list;
    logic [33:0] node;
    int          rays[$];
    int          bank;
    int          set;
    list_kind_t  kind;
    int          order;
  endclass

  class rqs_bucket;
    bucket_state_t state = BUCKET_FREE;
    logic [33:0]   node;
    int            rays[$];
    longint        opened;
  endclass

  class rqs_waiting;
    int          ray;
    logic [33:0] node;
    logic [31:0] seed;
  endclass

  // BUCKET MODEL
  // Transaction-level banks. Requests are applied in the order in which a
  // bank takes them, and every list that starts issuing is appended to
  // issued. A bucket stays issuing until free_list is called for its node,
  // which the bench does when it sees the list's fetch.

  class rqs_bucket_model;
    int          threshold = RESET_THRESHOLD;
    rqs_bucket   buckets[MODEL_BANKS * MODEL_SETS * MODEL_WAYS];
    rqs_waiting  waiting[MODEL_BANKS][$];
    rqs_list     issued[$];
    longint      open_count = 0;
    int          list_count = 0;

    function new();
      foreach (buckets[i]) buckets[i] = new();
    endfunction

    function void reset();
      foreach (buckets[i]) begin
        buckets[i].state = BUCKET_FREE;
        buckets[i].rays.delete();
      end
      foreach (waiting[b]) waiting[b].delete();
      issued.delete();
    endfunction

    function int index(int bank, int set, int way);
      return (bank * MODEL_SETS + set) * MODEL_WAYS + way;
    endfunction

    function void issue(int bank, int set, int way, list_kind_t kind);
      rqs_list   list;
      rqs_bucket bucket;
      bucket = buckets[index(bank, set, way)];
      list = new();
      list.node = bucket.node;
      list.rays = bucket.rays;
      list.bank = bank;
      list.set = set;
      list.kind = kind;
      list.order = list_count++;
      issued.push_back(list);
      bucket.state = BUCKET_ISSUING;
      bucket.rays.delete();
    endfunction

    function bit full(rqs_bucket bucket);
      return bucket.rays.size() >= threshold || bucket.rays.size() >= MODEL_SLOTS;
    endfunction

    // Returns 0 when the request must wait in its bank
    function bit place(int ray, logic [33:0] node, logic [31:0] seed);
      int        bank;
      int        set;
      int        victim;
      longint    oldest;
      rqs_bucket bucket;
      bank = hash_bank(node, seed);
      set = hash_set(node, seed);

      for (int way = 0; way < MODEL_WAYS; way++) begin
        bucket = buckets[index(bank, set, way)];
        if (bucket.state == BUCKET_OPEN && bucket.node == node) begin
          bucket.rays.push_back(ray);
          if (full(bucket)) issue(bank, set, way, LIST_FILL);
          return 1;
        end
      end

      for (int way = 0; way < MODEL_WAYS; way++) begin
        bucket = buckets[index(bank, set, way)];
        if (bucket.state == BUCKET_FREE) begin
          open_way(bank, set, way, ray, node);
          return 1;
        end
      end

      victim = -1;
      oldest = 0;
      for (int way = 0; way < MODEL_WAYS; way++) begin
        bucket = buckets[index(bank, set, way)];
        if (bucket.state == BUCKET_OPEN && (victim < 0 || bucket.opened < oldest)) begin
          victim = way;
          oldest = bucket.opened;
        end
      end
      if (victim >= 0) begin
        issue(bank, set, victim, LIST_DISPLACE);
        open_way(bank, set, victim, ray, node);
        return 1;
      end
      return 0;
    endfunction

    function void open_way(int bank, int set, int way, int ray, logic [33:0] node);
      rqs_bucket bucket;
      bucket = buckets[index(bank, set, way)];
      bucket.state = BUCKET_OPEN;
      bucket.node = node;
      bucket.rays.delete();
      bucket.rays.push_back(ray);
      bucket.opened = open_count++;
      if (full(bucket)) issue(bank, set, way, LIST_FILL);
    endfunction

    // A request waits behind any earlier waiting request of its bank
    function void request(int ray, logic [33:0] node, logic [31:0] seed);
      rqs_waiting entry;
      int bank;
      bank = hash_bank(node, seed);
      if (waiting[bank].size() == 0 && place(ray, node, seed)) return;
      entry = new();
      entry.ray = ray;
      entry.node = node;
      entry.seed = seed;
      waiting[bank].push_back(entry);
    endfunction

    function void retry(int bank);
      while (waiting[bank].size() > 0) begin
        if (!place(waiting[bank][0].ray, waiting[bank][0].node, waiting[bank][0].seed)) break;
        void'(waiting[bank].pop_front());
      end
    endfunction

    // Frees the oldest issuing bucket of this node, wherever a seed put it
    function void free_list(logic [33:0] node);
      int     found;
      longint oldest;
      found = -1;
      foreach (buckets[i]) begin
        if (buckets[i].state == BUCKET_ISSUING && buckets[i].node == node &&
            (found < 0 || buckets[i].opened < oldest)) begin
          found = i;
          oldest = buckets[i].opened;
        end
      end
      if (found < 0) return;
      buckets[found].state = BUCKET_FREE;
      retry(found / (MODEL_SETS * MODEL_WAYS));
    endfunction

    // Every open bucket issues, as after an age limit of 0
    function void age_out_all();
      for (int bank = 0; bank < MODEL_BANKS; bank++)
        for (int set = 0; set < MODEL_SETS; set++)
          for (int way = 0; way < MODEL_WAYS; way++)
            if (buckets[index(bank, set, way)].state == BUCKET_OPEN)
              issue(bank, set, way, LIST_AGE);
    endfunction

    function void age_out_node(logic [33:0] node, logic [31:0] seed);
      int bank;
      int set;
      bank = hash_bank(node, seed);
      set = hash_set(node, seed);
      for (int way = 0; way < MODEL_WAYS; way++)
        if (buckets[index(bank, set, way)].state == BUCKET_OPEN &&
            buckets[index(bank, set, way)].node == node)
          issue(bank, set, way, LIST_AGE);
    endfunction

    // A lowered threshold makes every bucket at or above it issue
    function void set_threshold(int value);
      threshold = value;
      for (int bank = 0; bank < MODEL_BANKS; bank++)
        for (int set = 0; set < MODEL_SETS; set++)
          for (int way = 0; way < MODEL_WAYS; way++)
            if (buckets[index(bank, set, way)].state == BUCKET_OPEN &&
                full(buckets[index(bank, set, way)]))
              issue(bank, set, way, LIST_AGE);
    endfunction

    function int open_buckets();
      int total = 0;
      foreach (buckets[i]) if (buckets[i].state == BUCKET_OPEN) total++;
      return total;
    endfunction

    function int waiting_requests();
      int total = 0;
      foreach (waiting[b]) total += waiting[b].size();
      return total;
    endfunction
  endclass

  // EXPECTED LISTS
  // A list that the model predicts. With exact set, the list must hold
  // exactly these rays in this slot order; otherwise only the node and the
  // count are fixed, because the order of requests from several ports is free.

  class rqs_expect;
    logic [33:0] node;
    int          count;
    int          rays[$];
    bit          exact;
    bit          ordered;
    list_kind_t  kind;
    int          bank;
    int          order;
    longint      not_before;
    longint      not_after = FOREVER;         // latest edge at which its fetch is first offered
    longint      deadline;
    int          max_latency;
    longint      reference = -1;              // edge that the fetch offset is measured from
    string       label;
  endclass

  // SCOREBOARD

  class rqs_scoreboard;
    // ray table
    bit          reserved[RAY_IDS];
    bit          outstanding[RAY_IDS];
    logic [33:0] ray_node[RAY_IDS];
    int          ray_port[RAY_IDS];
    longint      ray_order[RAY_IDS];
    longint      ray_taken[RAY_IDS];
    int          ray_places[RAY_IDS][4];
    int          ray_place_count[RAY_IDS];
    int          next_ray = 0;
    int          outstanding_count = 0;
    longint      port_order[4];

    // configuration history: values and the last cycle at which each may still apply
    logic [31:0] seed_value[$];
    longint      seed_until[$];
    int          threshold_value[$];
    longint      threshold_from[$];           // first cycle at which the value may apply
    longint      threshold_until[$];

    // fetch and dispatch
    logic [33:0] fetch_node_queue[$];
    longint      fetch_seen_queue[$];
    longint      fetch_edge_queue[$];
    bit          fetch_steady_queue[$];
    longint      fetch_history[$];            // recent fetch transfer edges
    longint      offer_start = -1;
    logic [33:0] offer_node;
    bit          in_list = 0;
    logic [127:0] first_word;
    logic [33:0] list_node;
    longint      list_fetch_seen;
    longint      list_fetch_edge;
    longint      list_first_edge;
    bit          list_ready_steady;
    int          last_list_rays[$];
    logic [33:0] last_list_node;
    bit          list_done = 0;
    bit          measure_latency = 0;

    // expectations
    rqs_expect   expected[$];
    bit          exact_mode = 0;
    int          expect_count = 0;

    // figures and results
    int          errors = 0;
    int          lists = 0;
    int          rays_dispatched = 0;
    int          worst_fill_to_fetch = -1;
    int          worst_fetch_to_dispatch = -1;
    int          latency_lists = 0;
    int          offset_low[4] = '{default: 1000000};
    int          offset_high[4] = '{default: -1000000};
    longint      now = 0;
    bit          quiet = 0;

    function new();
      seed_value.push_back(RESET_SEED);
      seed_until.push_back(FOREVER);
      threshold_value.push_back(RESET_THRESHOLD);
      threshold_from.push_back(0);
      threshold_until.push_back(FOREVER);
    endfunction

    function void error(string text);
      errors++;
      if (errors <= 40) $display("ERROR cycle %0d: %s", now, text);
    endfunction

    // RAY IDS

    function int allocate_ray();
      for (int i = 0; i < RAY_IDS; i++) begin
        int id;
        id = (next_ray + i) % RAY_IDS;
        if (!reserved[id]) begin
          reserved[id] = 1;
          next_ray = (id + 1) % RAY_IDS;
          return id;
        end
      end
      error("no free ray ID");
      return 0;
    endfunction

    function void release_ray(int id);
      reserved[id] = 0;
    endfunction

    // CONFIGURATION
    // A written value may apply from the start of the access, and the old
    // one stays a candidate until the write has reached every bank.

    function void seed_begin(logic [31:0] value);
      seed_value.push_back(value);
      seed_until.push_back(FOREVER);
      while (seed_value.size() > 8) begin
        void'(seed_value.pop_front());
        void'(seed_until.pop_front());
      end
    endfunction

    function void seed_end(longint old_until);
      for (int i = 0; i < seed_until.size() - 1; i++)
        if (seed_until[i] == FOREVER) seed_until[i] = old_until;
    endfunction

    // A list may be checked against any threshold since its earliest ray
    // was taken, so a value is dropped only once it ended before the take
    // of every ray still outstanding.
    function void threshold_begin(int value);
      longint oldest;
      oldest = oldest_take();
      threshold_value.push_back(value);
      threshold_from.push_back(now);
      threshold_until.push_back(FOREVER);
      while (threshold_value.size() > 1 && threshold_until[0] < oldest) begin
        void'(threshold_value.pop_front());
        void'(threshold_from.pop_front());
        void'(threshold_until.pop_front());
      end
    endfunction

    function void threshold_end(longint old_until);
      for (int i = 0; i < threshold_until.size() - 1; i++)
        if (threshold_until[i] == FOREVER) threshold_until[i] = old_until;
    endfunction

    function logic [31:0] seed_now();
      return seed_value[seed_value.size() - 1];
    endfunction

    // The highest threshold that may have applied at some edge from first to last
    function int highest_threshold(longint first, longint last);
      int highest = 0;
      foreach (threshold_value[i])
        if (threshold_from[i] <= last && threshold_until[i] >= first && threshold_value[i] > highest)
          highest = threshold_value[i];
      return highest;
    endfunction

    // The threshold when it is the only one that may have applied from first to last, else 0
    function int only_threshold(longint first, longint last);
      int only = 0;
      foreach (threshold_value[i]) begin
        if (threshold_from[i] > last || threshold_until[i] < first) continue;
        if (only != 0 && threshold_value[i] != only) return 0;
        only = threshold_value[i];
      end
      return only;
    endfunction

    // REQUESTS

    function void take(int port, int ray, logic [33:0] node);
      int count;
      if (outstanding[ray]) error($sformatf("ray %0d taken on port %0d while still outstanding", ray, port));
      if (!reserved[ray]) error($sformatf("ray %0d taken on port %0d was never sent", ray, port));
      outstanding[ray] = 1;
      outstanding_count++;
      ray_node[ray] = node;
      ray_port[ray] = port;
      ray_order[ray] = port_order[port]++;
      ray_taken[ray] = now;
      count = 0;
      for (int i = seed_value.size() - 1; i >= 0 && count < 4; i--) begin
        if (seed_until[i] >= now) begin
          ray_places[ray][count] = hash_place(node, seed_value[i]);
          count++;
        end
      end
      ray_place_count[ray] = count;
    endfunction

    function longint oldest_take();
      longint oldest = now;
      for (int i = 0; i < RAY_IDS; i++)
        if (outstanding[i] && ray_taken[i] < oldest) oldest = ray_taken[i];
      return oldest;
    endfunction

    // Rays taken before a core reset are lost with the core's contents
    function void core_reset();
      for (int i = 0; i < RAY_IDS; i++) begin
        if (outstanding[i]) begin
          outstanding[i] = 0;
          reserved[i] = 0;
        end
      end
      outstanding_count = 0;
      fetch_node_queue.delete();
      fetch_seen_queue.delete();
      fetch_edge_queue.delete();
      fetch_steady_queue.delete();
      offer_start = -1;
      in_list = 0;
      expected.delete();
    endfunction

    // FETCH PORT

    function void fetch_edge(bit valid, bit ready, logic [33:0] node);
      if (valid && offer_start < 0) begin
        offer_start = now;
        offer_node = node;
      end
      if (valid && ready) begin
        fetch_history.push_back(now);
        if (fetch_history.size() > 256) void'(fetch_history.pop_front());
        fetch_node_queue.push_back(node);
        fetch_seen_queue.push_back(offer_start);
        fetch_edge_queue.push_back(now);
        fetch_steady_queue.push_back(1);
        offer_start = -1;
      end
    endfunction

    // DISPATCH PORT
    // Called before fetch_edge at each edge, so that a first word offered
    // at the edge of its fetch transfer is caught.

    function void dispatch_edge(bit valid, bit ready, bit last, logic [127:0] data);
      if (valid && !in_list && fetch_node_queue.size() == 0)
        error("dispatch word offered before the fetch of its list transferred");
      if (!ready) foreach (fetch_steady_queue[i]) fetch_steady_queue[i] = 0;
      if (!(valid && ready)) return;
      if (!in_list) begin
        if (fetch_node_queue.size() == 0) return;
        list_node = fetch_node_queue.pop_front();
        list_fetch_seen = fetch_seen_queue.pop_front();
        list_fetch_edge = fetch_edge_queue.pop_front();
        list_ready_steady = fetch_steady_queue.pop_front();
        list_first_edge = now;
        first_word = data;
        if (now <= list_fetch_edge)
          error($sformatf("first dispatch word at the fetch transfer edge of node %09h", list_node));
        fetch_to_dispatch();
        if (last) finish_list(data, 128'h0, 1);
        else in_list = 1;
      end else begin
        in_list = 0;
        if (!last) error($sformatf("list of node %09h has a third word", list_node));
        finish_list(first_word, data, 2);
      end
    endfunction

    // The 4-cycle rule holds while dispatch_ready stays high after the fetch
    function void fetch_to_dispatch();
      int cycles;
      cycles = int'(list_first_edge - list_fetch_edge);
      if (!list_ready_steady) return;
      if (cycles > 4)
        error($sformatf("first word of node %09h %0d cycles after its fetch", list_node, cycles));
      if (cycles > worst_fetch_to_dispatch) worst_fetch_to_dispatch = cycles;
    endfunction

    function void finish_list(logic [127:0] word0, logic [127:0] word1, int words);
      int         rays[$];
      int         count;
      int         common[$];
      int         bound;
      longint     first_take;
      logic [15:0] slot;
      longint     last_order[4];

      // slots and padding
      count = 0;
      for (int w = 0; w < words; w++) begin
        for (int s = 0; s < 8; s++) begin
          slot = (w == 0) ? word0[16*s +: 16] : word1[16*s +: 16];
          if (slot[15]) begin
            if (count != 8 * w + s)
              error($sformatf("list of node %09h has a gap before word %0d slot %0d", list_node, w, s));
            rays.push_back(int'(slot[14:0]));
            count = 8 * w + s + 1;
          end else if (slot != 16'h0) begin
            error($sformatf("list of node %09h has a non-zero empty slot %0d of word %0d", list_node, s, w));
          end
        end
      end
      lists++;
      if (rays.size() == 0) begin
        error($sformatf("list of node %09h holds no ray", list_node));
        return;
      end
      if (words != (rays.size() + 7) / 8)
        error($sformatf("list of node %09h with %0d rays sent as %0d words", list_node, rays.size(), words));

      // each ray once, for this node, on one bank and set
      for (int i = 0; i < 4; i++) last_order[i] = -1;
      first_take = FOREVER;
      foreach (rays[i]) begin
        int ray;
        ray = rays[i];
        if (!outstanding[ray]) begin
          error($sformatf("ray %0d in list of node %09h was not outstanding", ray, list_node));
          continue;
        end
        if (ray_node[ray] != list_node)
          error($sformatf("ray %0d of node %09h in list of node %09h", ray, ray_node[ray], list_node));
        if (ray_order[ray] <= last_order[ray_port[ray]])
          error($sformatf("ray %0d of port %0d out of port order in list of node %09h", ray, ray_port[ray], list_node));
        last_order[ray_port[ray]] = ray_order[ray];
        if (ray_taken[ray] < first_take) first_take = ray_taken[ray];
        if (i == 0) begin
          for (int k = 0; k < ray_place_count[ray]; k++) common.push_back(ray_places[ray][k]);
        end else begin
          int kept[$];
          foreach (common[k])
            for (int m = 0; m < ray_place_count[ray]; m++)
              if (ray_places[ray][m] == common[k]) kept.push_back(common[k]);
          common = kept;
        end
      end
      if (common.size() == 0)
        error($sformatf("list of node %09h mixes rays of different banks or sets", list_node));

      // A bucket counts the threshold as each ray enters, which can be long
      // after the take under backpressure. The list is bounded by the highest
      // value that may have applied from its first take to its first fetch
      // offer, the last edge at which it can still have been open.
      if (first_take != FOREVER) begin
        bound = highest_threshold(first_take, list_fetch_seen);
        if (rays.size() > bound)
          error($sformatf("list of node %09h holds %0d rays above the threshold %0d", list_node, rays.size(), bound));
      end

      match_expected(rays);
      latency(rays, first_take);

      foreach (rays[i]) begin
        if (outstanding[rays[i]]) begin
          outstanding[rays[i]] = 0;
          reserved[rays[i]] = 0;
          outstanding_count--;
          rays_dispatched++;
        end
      end
      last_list_rays = rays;
      last_list_node = list_node;
      list_done = 1;
    endfunction

    // Fill to fetch: A is the edge that took the list's last ray. A list is
    // taken for a fill only when its count is 16 or the one threshold that
    // may have applied over its whole life.
    function void latency(int rays[$], longint first_take);
      int fill;
      if (!measure_latency) return;
      if (rays.size() != 16 && rays.size() != only_threshold(first_take, list_fetch_seen)) return;
      fill = int'(list_fetch_seen - ray_taken[rays[rays.size() - 1]] - 1);
      latency_lists++;
      if (fill > worst_fill_to_fetch) worst_fill_to_fetch = fill;
      if (fill > 12)
        error($sformatf("list of node %09h reached the fetch port %0d cycles after its filling request", list_node, fill));
    endfunction

    // Fetch transfers of other lists after the tick and before this list's
    // fetch was first offered, each of which may have held it back a cycle
    function int fetches_after(longint tick);
      int count = 0;
      if (tick < 0) return 0;
      foreach (fetch_history[i])
        if (fetch_history[i] > tick && fetch_history[i] < list_fetch_seen) count++;
      return count;
    endfunction

    // EXPECTATIONS

    function rqs_expect expect_list(rqs_list list, bit exact, bit ordered, longint window, string label);
      rqs_expect item;
      item = new();
      item.node = list.node;
      item.count = list.rays.size();
      item.rays = list.rays;
      item.exact = exact;
      item.ordered = ordered;
      item.kind = list.kind;
      item.bank = list.bank;
      item.order = expect_count++;
      item.not_before = now;
      item.deadline = now + window;
      item.label = label;
      expected.push_back(item);
      return item;
    endfunction

    function bit same_rays(int a[$], int b[$]);
      if (a.size() != b.size()) return 0;
      foreach (a[i]) if (a[i] != b[i]) return 0;
      return 1;
    endfunction

    function void match_expected(int rays[$]);
      int found;
      found = -1;
      foreach (expected[i]) begin
        if (expected[i].node != list_node || expected[i].count != rays.size()) continue;
        if (expected[i].exact && !same_rays(expected[i].rays, rays)) continue;
        found = i;
        break;
      end
      if (found < 0) begin
        if (exact_mode) begin
          string text;
          text = $sformatf("unexpected list of node %09h with %0d rays:", list_node, rays.size());
          foreach (rays[i]) text = {text, $sformatf(" %0d", rays[i])};
          foreach (expected[i])
            if (expected[i].node == list_node)
              text = {text, $sformatf(" (expected %0d rays, %s)", expected[i].count, expected[i].label)};
          error(text);
        end
        return;
      end
      if (expected[found].max_latency > 0 && expected[found].kind == LIST_FILL &&
          list_fetch_seen - ray_taken[rays[rays.size() - 1]] - 1 > expected[found].max_latency)
        error($sformatf("list of node %09h (%s) reached the fetch port %0d cycles after its filling request",
                        list_node, expected[found].label,
                        list_fetch_seen - ray_taken[rays[rays.size() - 1]] - 1));
      if (list_fetch_seen < expected[found].not_before)
        error($sformatf("list of node %09h (%s) fetched at cycle %0d, before cycle %0d", list_node,
                        expected[found].label, list_fetch_seen, expected[found].not_before));
      if (list_fetch_seen > expected[found].not_after + fetches_after(expected[found].reference))
        error($sformatf("list of node %09h (%s) fetched at cycle %0d, after cycle %0d and %0d other fetches",
                        list_node, expected[found].label, list_fetch_seen, expected[found].not_after,
                        fetches_after(expected[found].reference)));
      if (expected[found].reference >= 0) begin
        int offset;
        offset = int'(list_fetch_seen - expected[found].reference);
        if (offset < offset_low[expected[found].bank]) offset_low[expected[found].bank] = offset;
        if (offset > offset_high[expected[found].bank]) offset_high[expected[found].bank] = offset;
      end
      if (expected[found].ordered && expected[found].kind != LIST_AGE) begin
        foreach (expected[i]) begin
          if (i < found && expected[i].ordered && expected[i].bank == expected[found].bank &&
              expected[i].kind == expected[found].kind)
            error($sformatf("list of node %09h (%s) left bank %0d ahead of node %09h (%s)",
                            list_node, expected[found].label, expected[found].bank,
                            expected[i].node, expected[i].label));
        end
      end
      expected.delete(found);
    endfunction

    function void check_deadlines();
      foreach (expected[i]) begin
        if (expected[i].deadline < now) begin
          error($sformatf("expected list of node %09h with %0d rays (%s) not dispatched by cycle %0d",
                          expected[i].node, expected[i].count, expected[i].label, expected[i].deadline));
          expected[i].deadline = FOREVER;
        end
      end
    endfunction

    function void final_check();
      if (outstanding_count != 0) begin
        string text;
        int shown = 0;
        text = $sformatf("%0d rays never left:", outstanding_count);
        for (int i = 0; i < RAY_IDS && shown < 8; i++)
          if (outstanding[i]) begin
            text = {text, $sformatf(" %0d (node %09h, cycle %0d)", i, ray_node[i], ray_taken[i])};
            shown++;
          end
        error(text);
      end
      if (expected.size() != 0)
        error($sformatf("%0d expected lists never left", expected.size()));
      if (in_list) error("a list was cut after its first word");
      if (fetch_node_queue.size() != 0) error("a fetch was never followed by its list");
    endfunction
  endclass

endpackage
