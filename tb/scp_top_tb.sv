// Self-checking testbench of scp_top, end to end through all eight tiles, the extent table and the APB port
module scp_top_tb;

  import scp_ref_pkg::*;
  import scp_cluster_ref_pkg::*;

  localparam int STREAMS = 2;
  localparam int CACHE_DEPTH = 9;
  localparam int QUEUE_SLOTS = TILES * QUEUES;
  localparam int RETURN_AT_ONCE = 0;
  localparam int RETURN_RANDOM = 1;

  // Pseudo-random numbers of the bench, independent of the simulator's generator
  class bench_random;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      void'(next());
    endfunction

    function logic [31:0] next();
      logic [63:0] z;
      state = state + 64'h9E37_79B9_7F4A_7C15;
      z = state;
      z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
      z = z ^ (z >> 31);
      return z[31:0];
    endfunction

    function int range(int low, int high);
      if (high <= low) begin
        return low;
      end
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function logic [63:0] wide();
      return {next(), next()};
    endfunction
  endclass

  // One command as the bench follows it
  class bench_command;
    int id;
    logic [3:0] queue;
    logic [511:0] sqe;
    scp_ref_command prediction;
    int expected;
    int seen;
    int unsent;
    int returned;
    int tag;
    logic [7:0] status;
    bit inject_error;
    bit error_sent;
    longint taken_cycle;
    longint entry_cycle;
    real taken_ns;
    real entry_ns;
  endclass

  class bench_completion;
    logic [31:0] data;
    bench_command command;
    bit bad;
  endclass

  typedef struct {
    logic [127:0] data;
    logic last;
    logic [3:0] qid;
    int gap;
  } beat_t;

  // Ports of the design
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [43:0] scan_in = '0;
  logic [43:0] scan_out;

  logic [7:0] cap_valid = '0;
  logic [7:0] cap_ready;
  logic [7:0] cap_last = '0;
  logic [31:0] cap_qid = '0;
  logic [1023:0] cap_data = '0;
  logic [1:0] cqe_valid;
  logic [1:0] cqe_ready = '0;
  logic [255:0] cqe_data;
  logic [7:0] dsc_valid;
  logic [7:0] dsc_ready = '0;
  logic [1023:0] dsc_data;
  logic [7:0] stc_valid = '0;
  logic [7:0] stc_ready;
  logic [255:0] stc_data = '0;

  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  scp_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .cap_valid   (cap_valid),
    .cap_ready   (cap_ready),
    .cap_last    (cap_last),
    .cap_qid     (cap_qid),
    .cap_data    (cap_data),
    .cqe_valid   (cqe_valid),
    .cqe_ready   (cqe_ready),
    .cqe_data    (cqe_data),
    .dsc_valid   (dsc_valid),
    .dsc_ready   (dsc_ready),
    .dsc_data    (dsc_data),
    .stc_valid   (stc_valid),
    .stc_ready   (stc_ready),
    .stc_data    (stc_data),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // Run settings
  string test_name;
  int seed;
  real clk_period_ns;
  bench_random host_random;
  bench_random edge_random;

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 1.0666;
    end
    forever begin
      #(clk_period_ns * 0.5 * 1ns);
      clk = ~clk;
    end
  end

  initial begin
    #(2.3ns);
    forever begin
      #(5ns);
      pclk = ~pclk;
    end
  end

  // Bench state
  longint cycle_count = 0;
  int failures = 0;
  longint first_failure_cycle = 0;
  logic sync_first = 1'b1;
  logic sync_second = 1'b1;
  logic scan_reset_next = 1'b1;
  bit monitoring = 0;
  bit checking_known = 0;
  int resets_entered = 0;
  int resets_left = 0;
  longint reset_left_cycle = 0;

  // The reset_skew run moves the input of one tile's cap and stc synchronizer copies by a clk period. Those two
  // copies are modelled apart from the core's, from the level that the run applies.
  int skew_tile = -1;
  logic skew_input_n = 1'b1;
  logic skew_first = 1'b1;
  logic skew_second = 1'b1;
  longint skew_left_cycle = 0;

  beat_t beats[TILES][$];
  bit presenting[TILES];
  bit head_armed[TILES];
  int gap_left[TILES];
  scp_ref_capsule_parser parser[TILES];
  bench_command dsc_command[TILES][$];
  int dsc_index[TILES][$];
  bench_command entry_expect[QUEUE_SLOTS][$];
  int sqhd_count[QUEUE_SLOTS];
  bench_command tag_owner[TILES][TAGS];
  bench_command unsent[TILES][$];
  bench_completion stc_queue[TILES][$];
  bench_command tile_commands[TILES][$];
  longint expected_events[TILES][EVENTS];
  scp_cluster_cache_model cache[TILES];
  longint beats_taken[TILES];
  longint descriptors_taken[TILES];
  longint completions_taken[TILES];
  longint entries_taken[STREAMS];
  longint entry_cycles[STREAMS][$];
  int command_count = 0;
  logic [15:0] cid_serial = '0;

  // Stream behaviour
  int dsc_ready_percent[TILES];
  bit dsc_ready_low[TILES];
  int cqe_ready_percent[STREAMS];
  int return_mode = RETURN_AT_ONCE;
  int return_percent = 100;
  bit return_hold[TILES];
  int stc_grace[TILES];
  bit egress_backlog = 0;
  bit merge_check = 0;
  int previous_tile[STREAMS];
  int rotations_checked = 0;
  bit probe_record[STREAMS];
  int probe_tiles[STREAMS][$];
  int error_percent = 0;
  bit miss_exact[TILES];
  longint last_activity[TILES];

  // Extent table as written, one snapshot per published change
  logic [127:0] layout[NAMESPACES][EXTENTS];
  scp_ref_model models[$];
  scp_ref_model pending_model;
  bit versioned = 0;
  int first_version[NAMESPACES];
  int last_version[NAMESPACES];
  bit under_update[NAMESPACES];
  int version_uses[int];
  bit verbose = 0;
  int background_spaces[$];

  // Register shadows
  logic [31:0] window_shadow[4];
  logic [31:0] select_shadow;
  logic [31:0] control_shadow = '0;

  function automatic string now_text();
    return $sformatf("%0.3f ns, cycle %0d", $realtime / 1ns, cycle_count);
  endfunction

  function automatic void fail(string message);
    $display("BENCH FAIL at %s: %s", now_text(), message);
    if (failures == 0) begin
      first_failure_cycle = cycle_count;
    end
    failures++;
    if (failures >= 12) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime / 1ns, message);
  endfunction

  // Stop soon after the first failure, so that its neighbours are seen too
  always @(posedge clk) begin
    if (failures > 0 && cycle_count > first_failure_cycle + 200) begin
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Watchdog
  real watchdog_ns = 120000.0;

  initial begin
    #(1ns);
    while ($realtime / 1ns < watchdog_ns) begin
      #(1000ns);
    end
    fail($sformatf("watchdog: the run did not end within %0.0f ns", watchdog_ns));
    $display("BENCH FAIL");
    $finish;
  end

  // Commands and completions

  function automatic void accept_command(int k, logic [511:0] sqe, logic [3:0] queue);
    bench_command c;
    c = new();
    c.id = command_count;
    command_count++;
    c.queue = queue;
    c.sqe = sqe;
    c.prediction = models[models.size() - 1].predict(sqe, queue);
    c.expected = c.prediction.descriptors.size();
    c.status = c.prediction.status;
    c.seen = 0;
    c.unsent = 0;
    c.returned = 0;
    c.tag = -1;
    c.error_sent = 0;
    c.inject_error = error_percent > 0 && c.status == SC_SUCCESS && c.expected > 0 && edge_random.chance(error_percent);
    c.taken_cycle = cycle_count;
    c.taken_ns = $realtime / 1ns;
    tile_commands[k].push_back(c);
    expected_events[k][EVENT_CAPSULE]++;
    if (c.prediction.decode_error) begin
      expected_events[k][EVENT_COMMAND_ERROR]++;
    end else begin
      for (int j = 0; j < c.expected; j++) begin
        dsc_command[k].push_back(c);
        dsc_index[k].push_back(j);
      end
      expected_events[k][EVENT_MISS] += cache[k].fetches(models[models.size() - 1], c.prediction);
      if (miss_exact[k] && cache[k].distinct() > 8) begin
        fail($sformatf("bench: tile %0d touches more than 8 extents, so its fetch count is not exact", k));
      end
    end
    entry_expect[QUEUES * k + int'(queue)].push_back(c);
  endfunction

  function automatic void queue_completion(int k, bench_command c, int credits);
    bench_completion x;
    logic [7:0] status;
    status = 8'h00;
    if (c.inject_error && !c.error_sent) begin
      status = 8'(edge_random.range(1, 255));
      c.error_sent = 1;
    end
    x = new();
    x.data = stc_pack(5'(c.tag), 6'(credits), status);
    x.command = c;
    x.bad = 0;
    c.unsent -= credits;
    stc_queue[k].push_back(x);
  endfunction

  function automatic void queue_bad_completion(int k, logic [4:0] tag, logic [5:0] credits);
    bench_completion x;
    x = new();
    x.data = stc_pack(tag, credits, 8'h00);
    x.command = null;
    x.bad = 1;
    stc_queue[k].push_back(x);
  endfunction

  function automatic bit command_done(bench_command c);
    return c.seen == c.expected && c.returned == c.seen;
  endfunction

  // Handshakes

  function automatic void take_beat(int k);
    beat_t b;
    beat_result_e result;
    if (beats[k].size() == 0) begin
      fail($sformatf("tile %0d: capsule beat taken while the bench presents none", k));
      return;
    end
    b = beats[k].pop_front();
    last_activity[k] = cycle_count;
    presenting[k] = 0;
    head_armed[k] = 0;
    beats_taken[k]++;
    result = parser[k].push(b.data, b.last, b.qid);
    if (result == BEAT_GOOD) begin
      accept_command(k, parser[k].sqe, parser[k].queue);
    end else if (result == BEAT_MALFORMED) begin
      expected_events[k][EVENT_MALFORMED]++;
    end
  endfunction

  function automatic void take_descriptor(int k, logic [127:0] d);
    bench_command c;
    scp_ref_command p;
    int j;
    int n;
    int t;
    bit matched;
    logic [127:0] got;
    logic [127:0] want;
    if (dsc_command[k].size() == 0) begin
      fail($sformatf("tile %0d: unexpected descriptor %h", k, d));
      return;
    end
    c = dsc_command[k].pop_front();
    j = dsc_index[k].pop_front();
    last_activity[k] = cycle_count;
    got = dsc_with_tag(d, 5'd0);
    matched = 0;
    want = c.prediction.descriptors[j];
    if (versioned) begin
      n = int'(c.prediction.ns);
      for (int v = first_version[n]; v <= last_version[n]; v++) begin
        p = models[v].predict(c.sqe, c.queue);
        if (j < p.descriptors.size()) begin
          if (p.descriptors[j] == got && !matched) begin
            matched = 1;
            version_uses[v] = version_uses.exists(v) ? version_uses[v] + 1 : 1;
          end
          want = p.descriptors[j];
        end
      end
    end else begin
      matched = got == want;
    end
    if (!matched && versioned) begin
      string found;
      found = "";
      for (int v = 0; v < models.size(); v++) begin
        p = models[v].predict(c.sqe, c.queue);
        if (j < p.descriptors.size() && p.descriptors[j] == got) begin
          found = {found, $sformatf(" %0d", v)};
        end
      end
      note($sformatf("tile %0d command %0d descriptor %0d matches table versions:%s", k, c.id, j, found));
    end
    if (!matched) begin
      fail($sformatf("tile %0d command %0d (CID %h) descriptor %0d: got %h, expected %h (tag masked)%s",
                     k, c.id, c.prediction.cid, j, d, want,
                     versioned ? $sformatf(" from table versions %0d to %0d", first_version[n], last_version[n]) : ""));
    end

    // Tag of the command
    t = int'(dsc_tag(d));
    if (j == 0) begin
      if (tag_owner[k][t] != null && !command_done(tag_owner[k][t])) begin
        fail($sformatf("tile %0d: tag %0d given to command %0d while command %0d still holds it",
                       k, t, c.id, tag_owner[k][t].id));
      end
      tag_owner[k][t] = c;
      c.tag = t;
    end else if (t != c.tag) begin
      fail($sformatf("tile %0d command %0d descriptor %0d: tag %0d, earlier descriptors had %0d", k, c.id, j, t, c.tag));
    end

    c.seen++;
    c.unsent++;
    descriptors_taken[k]++;
    expected_events[k][EVENT_DESCRIPTOR]++;
    if (return_mode == RETURN_AT_ONCE && !return_hold[k]) begin
      queue_completion(k, c, 1);
    end else if (c.unsent == 1) begin
      unsent[k].push_back(c);
    end
  endfunction

  function automatic void take_completion(int k);
    bench_completion x;
    if (stc_queue[k].size() == 0) begin
      fail($sformatf("tile %0d: storage completion taken while the bench presents none", k));
      return;
    end
    x = stc_queue[k].pop_front();
    last_activity[k] = cycle_count;
    completions_taken[k]++;
    if (x.bad) begin
      expected_events[k][EVENT_COMPLETION_ERROR]++;
    end else begin
      x.command.returned += int'(x.data[13:8]);
      if (x.data[23:16] != 8'h00 && x.command.status == SC_SUCCESS) begin
        x.command.status = SC_TRANSFER;
      end
    end
  endfunction

  function automatic int entries_left(int k);
    int count;
    count = 0;
    for (int q = 0; q < QUEUES; q++) begin
      count += entry_expect[QUEUES * k + q].size();
    end
    return count;
  endfunction

  // While all four tiles of a stream have entries waiting, the merge serves them in turn
  function automatic void check_rotation(int s, int t);
    bit backlog;
    int want;
    backlog = 1;
    for (int k = 4 * s; k < 4 * s + 4; k++) begin
      backlog &= entries_left(k) >= 4;
    end
    if (backlog && previous_tile[s] >= 0) begin
      want = 4 * s + (previous_tile[s] - 4 * s + 1) % 4;
      rotations_checked++;
      if (t != want) begin
        fail($sformatf("stream %0d: entry of tile %0d after one of tile %0d, expected tile %0d while every tile has entries waiting",
                       s, t, previous_tile[s], want));
      end
    end
    previous_tile[s] = t;
  endfunction

  function automatic void take_entry(int s, logic [127:0] e);
    bench_command c;
    int t;
    int slot;
    logic [127:0] want;
    t = cqe_tile(e);
    slot = QUEUES * t + int'(cqe_queue(e));
    entries_taken[s]++;
    entry_cycles[s].push_back(cycle_count);
    last_activity[t] = cycle_count;
    if (cqe_sqid_upper(e) != '0 || egress_stream(t) != s) begin
      fail($sformatf("stream %0d: completion entry %h names SQID %h, which is not a tile of this stream", s, e, e[95:80]));
      return;
    end
    if (merge_check) begin
      check_rotation(s, t);
    end
    if (probe_record[s]) begin
      probe_tiles[s].push_back(t);
    end
    if (entry_expect[slot].size() == 0) begin
      fail($sformatf("stream %0d: unexpected completion entry %h for tile %0d queue %0d", s, e, t, slot % QUEUES));
      return;
    end
    c = entry_expect[slot].pop_front();
    if (!command_done(c)) begin
      fail($sformatf("stream %0d: completion entry of tile %0d command %0d (CID %h) before it is done: %0d of %0d descriptors, %0d credits returned",
                     s, t, c.id, c.prediction.cid, c.seen, c.expected, c.returned));
    end
    sqhd_count[slot]++;
    want = c.prediction.cqe(3'(t), 16'(sqhd_count[slot]), c.status, c.expected);
    if (e !== want) begin
      fail($sformatf("stream %0d: completion entry of tile %0d command %0d: got %h, expected %h", s, t, c.id, e, want));
    end
    c.entry_cycle = cycle_count;
    c.entry_ns = $realtime / 1ns;
  endfunction

  // Reset of the core as the bench sees it

  function automatic void flush_core();
    control_shadow = '0;
    for (int k = 0; k < TILES; k++) begin
      beats[k].delete();
      presenting[k] = 0;
      head_armed[k] = 0;
      gap_left[k] = 0;
      parser[k].reset();
      dsc_command[k].delete();
      dsc_index[k].delete();
      unsent[k].delete();
      stc_queue[k].delete();
      cache[k].clear();
      for (int t = 0; t < TAGS; t++) begin
        tag_owner[k][t] = null;
      end
      for (int e = 0; e < EVENTS; e++) begin
        expected_events[k][e] = 0;
      end
    end
    for (int slot = 0; slot < QUEUE_SLOTS; slot++) begin
      entry_expect[slot].delete();
      sqhd_count[slot] = 0;
    end
  endfunction

  function automatic void check_quiet_in_reset(logic [7:0] skewed);
    if ((cap_ready & ~skewed) != '0 || dsc_valid != '0 || (stc_ready & ~skewed) != '0 || cqe_valid != '0) begin
      fail($sformatf("handshake outputs while the core is in reset: cap_ready %b dsc_valid %b stc_ready %b cqe_valid %b",
                     cap_ready, dsc_valid, stc_ready, cqe_valid));
    end
  endfunction

  function automatic void check_known();
    if ($isunknown(cap_ready) || $isunknown(dsc_valid) || $isunknown(stc_ready) || $isunknown(cqe_valid)) begin
      fail($sformatf("unknown handshake output: cap_ready %b dsc_valid %b stc_ready %b cqe_valid %b",
                     cap_ready, dsc_valid, stc_ready, cqe_valid));
    end
    for (int k = 0; k < TILES; k++) begin
      if (dsc_valid[k] === 1'b1 && $isunknown(dsc_data[128*k +: 128])) begin
        fail($sformatf("tile %0d: unknown bits in a valid descriptor", k));
      end
    end
    for (int s = 0; s < STREAMS; s++) begin
      if (cqe_valid[s] === 1'b1 && $isunknown(cqe_data[128*s +: 128])) begin
        fail($sformatf("stream %0d: unknown bits in a valid completion entry", s));
      end
    end
    if ($isunknown(scan_out)) begin
      fail("unknown scan_out");
    end
  endfunction

  // A stream with entries waiting carries one a cycle while cqe_ready is high, also at the edges that sample rst_n
  // low before the core is in reset
  function automatic void check_egress_open();
    int waiting;
    for (int s = 0; s < STREAMS; s++) begin
      waiting = 0;
      for (int k = 4 * s; k < 4 * s + 4; k++) begin
        waiting += entries_left(k);
      end
      if (waiting >= 8 && cqe_ready[s] && cqe_valid[s] !== 1'b1) begin
        fail($sformatf("stream %0d: no completion entry with %0d waiting, as rst_n falls before the core is in reset",
                       s, waiting));
      end
    end
  endfunction

  // Per-cycle monitor and stream drivers
  logic [7:0] next_cap_valid;
  logic [7:0] next_cap_last;
  logic [31:0] next_cap_qid;
  logic [1023:0] next_cap_data;
  logic [7:0] next_dsc_ready;
  logic [7:0] next_stc_valid;
  logic [255:0] next_stc_data;
  logic [1:0] next_cqe_ready;

  function automatic void drive_idle();
    next_cap_valid = '0;
    next_cap_last = '0;
    next_cap_qid = '0;
    next_cap_data = '0;
    next_dsc_ready = '1;
    next_stc_valid = '0;
    next_stc_data = '0;
    next_cqe_ready = '1;
  endfunction

  // Every input offers a transfer while the core is in reset, so that any handshake would show
  function automatic void drive_in_reset();
    next_cap_valid = '1;
    for (int k = 0; k < TILES; k++) begin
      next_cap_data[128*k +: 128] = {edge_random.wide(), edge_random.wide()};
      next_cap_last[k] = edge_random.chance(25);
      next_cap_qid[4*k +: 4] = 4'(edge_random.next());
      next_stc_data[32*k +: 32] = edge_random.next();
    end

    // The skewed tile offers real traffic instead, as its ports can open before the core leaves reset
    if (skew_tile >= 0 && beats[skew_tile].size() > 0) begin
      presenting[skew_tile] = 1;
      head_armed[skew_tile] = 1;
      next_cap_data[128*skew_tile +: 128] = beats[skew_tile][0].data;
      next_cap_last[skew_tile] = beats[skew_tile][0].last;
      next_cap_qid[4*skew_tile +: 4] = beats[skew_tile][0].qid;
    end
    if (skew_tile >= 0 && stc_queue[skew_tile].size() > 0) begin
      next_stc_data[32*skew_tile +: 32] = stc_queue[skew_tile][0].data;
    end

    next_dsc_ready = '1;
    next_stc_valid = '1;
    next_cqe_ready = '1;
  endfunction

  function automatic void drive_streams();
    int pick;
    int credits;
    bench_command c;
    for (int k = 0; k < TILES; k++) begin

      // Capsule beats
      if (!presenting[k] && beats[k].size() > 0) begin
        if (!head_armed[k]) begin
          gap_left[k] = beats[k][0].gap;
          head_armed[k] = 1;
        end
        if (gap_left[k] > 0) begin
          gap_left[k]--;
        end else begin
          presenting[k] = 1;
        end
      end
      next_cap_valid[k] = presenting[k];
      if (presenting[k]) begin
        next_cap_data[128*k +: 128] = beats[k][0].data;
        next_cap_last[k] = beats[k][0].last;
        next_cap_qid[4*k +: 4] = beats[k][0].qid;
      end else begin
        next_cap_last[k] = 1'b0;
      end

      // Descriptor ready
      if (dsc_ready_low[k]) begin
        next_dsc_ready[k] = 1'b0;
      end else begin
        next_dsc_ready[k] = edge_random.chance(dsc_ready_percent[k]);
      end

      // Storage completions
      if (return_mode == RETURN_RANDOM && !return_hold[k] && unsent[k].size() > 0 && edge_random.chance(return_percent)) begin
        pick = edge_random.range(0, unsent[k].size() - 1);
        c = unsent[k][pick];
        credits = edge_random.chance(40) ? 1 : edge_random.range(1, (c.unsent > 63) ? 63 : c.unsent);
        queue_completion(k, c, credits);
        if (c.unsent == 0) begin
          unsent[k].delete(pick);
        end
      end
      next_stc_valid[k] = stc_queue[k].size() > 0;
      next_stc_data[32*k +: 32] = (stc_queue[k].size() > 0) ? stc_queue[k][0].data : 32'h0;
    end

    for (int s = 0; s < STREAMS; s++) begin
      next_cqe_ready[s] = edge_random.chance(cqe_ready_percent[s]);
    end
  endfunction

  // In scan test the synchronizers are bypassed, so the core is in reset exactly at the edges that sample rst_n low.
  // The scan reset runs set rst_n through scan_reset_next at an edge, so that the next edge is known here.
  always @(posedge clk) begin
    logic was_in_reset;
    logic next_in_reset;
    logic skew_was_in_reset;
    logic skew_next_in_reset;
    logic [7:0] skewed;
    cycle_count++;
    was_in_reset = test_mode ? !rst_n : !sync_second;
    sync_second = sync_first;
    sync_first = rst_n;
    next_in_reset = test_mode ? !scan_reset_next : !sync_second;
    skew_was_in_reset = !skew_second;
    skew_second = skew_first;
    skew_first = (skew_tile >= 0) ? skew_input_n : rst_n;
    skew_next_in_reset = !skew_second;
    skewed = (skew_tile >= 0) ? 8'd1 << skew_tile : 8'd0;

    if (checking_known) begin
      check_known();
    end

    // Handshakes of the edge
    if (monitoring && !was_in_reset) begin
      if (egress_backlog && !sync_first) begin
        check_egress_open();
      end
      for (int k = 0; k < TILES; k++) begin
        if (cap_valid[k] && cap_ready[k]) begin
          take_beat(k);
        end
      end
      for (int k = 0; k < TILES; k++) begin
        if (dsc_valid[k] && dsc_ready[k]) begin
          take_descriptor(k, dsc_data[128*k +: 128]);
        end
      end
      for (int k = 0; k < TILES; k++) begin
        if (stc_valid[k] && stc_ready[k]) begin
          take_completion(k);
        end
      end
      for (int s = 0; s < STREAMS; s++) begin
        if (cqe_valid[s] && cqe_ready[s]) begin
          take_entry(s, cqe_data[128*s +: 128]);
        end
      end
      for (int k = 0; k < TILES; k++) begin
        if (checking_known && cycle_count > reset_left_cycle + longint'(stc_grace[k]) && stc_ready[k] !== 1'b1) begin
          fail($sformatf("tile %0d: stc_ready low at edge %0d of those that sample rst_n high after reset", k,
                         cycle_count - reset_left_cycle + 2));
        end
      end
      if (checking_known && cycle_count == reset_left_cycle + 1 && ((stc_ready | skewed) !== '1 ||
                                                                     (cap_ready | skewed) !== '1)) begin
        fail($sformatf("stc_ready %b cap_ready %b at the third edge that samples rst_n high after reset", stc_ready,
                       cap_ready));
      end
    end
    if (monitoring && was_in_reset) begin
      check_quiet_in_reset(skewed);
    end

    // Ports of the skewed copies, against their own reset
    if (monitoring && skew_tile >= 0) begin
      if (was_in_reset && !skew_was_in_reset) begin
        if (cap_valid[skew_tile] && cap_ready[skew_tile]) begin
          take_beat(skew_tile);
        end
        if (stc_valid[skew_tile] && stc_ready[skew_tile]) begin
          take_completion(skew_tile);
        end
      end
      if (skew_was_in_reset && (cap_ready[skew_tile] !== 1'b0 || stc_ready[skew_tile] !== 1'b0)) begin
        fail($sformatf("tile %0d: cap_ready %b stc_ready %b while their own synchronizers hold them in reset",
                       skew_tile, cap_ready[skew_tile], stc_ready[skew_tile]));
      end
      if (cycle_count == skew_left_cycle + 1 && (cap_ready[skew_tile] !== 1'b1 || stc_ready[skew_tile] !== 1'b1)) begin
        fail($sformatf("tile %0d: cap_ready %b stc_ready %b at the third edge that their own synchronizers see high",
                       skew_tile, cap_ready[skew_tile], stc_ready[skew_tile]));
      end
    end
    if (!skew_next_in_reset && skew_was_in_reset) begin
      skew_left_cycle = cycle_count;
    end
`ifdef RESET_SKEW
    probe_skewed_tile();
`endif

    // Reset entry and release as the synchronizer sees them
    if (next_in_reset && !was_in_reset) begin
      monitoring = 1;
      resets_entered++;
      flush_core();
    end
    if (!next_in_reset && was_in_reset) begin
      resets_left++;
      reset_left_cycle = cycle_count;
      checking_known = 1;
    end

    // Inputs for the next edge
    if (!monitoring) begin
      drive_idle();
    end else if (next_in_reset) begin
      drive_in_reset();
    end else begin
      drive_streams();
    end
    if (test_mode) begin
      rst_n <= scan_reset_next;
    end
    cap_valid <= next_cap_valid;
    cap_last <= next_cap_last;
    cap_qid <= next_cap_qid;
    cap_data <= next_cap_data;
    dsc_ready <= next_dsc_ready;
    stc_valid <= next_stc_valid;
    stc_data <= next_stc_data;
    cqe_ready <= next_cqe_ready;
  end

  // APB master

  int apb_waits;
  bit apb_abandoned;
  int apb_accesses = 0;
  longint apb_cycles = 0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr);
    int waits;
    rdata = '0;
    slverr = 0;
    apb_abandoned = 0;
    // Callers run on clk, so the setup phase is driven at a falling pclk
    // edge, half a period away from the edge that samples it.
    @(negedge pclk);
    apb_paddr <= address;
    apb_pwrite <= write;
    apb_pwdata <= wdata;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    @(posedge pclk);
    if (!presetn) begin
      apb_abandoned = 1;
    end else begin
      apb_penable <= 1'b1;
      waits = 0;
      forever begin
        @(posedge pclk);
        if (!presetn) begin
          apb_abandoned = 1;
          break;
        end
        if (apb_pready === 1'b1) begin
          break;
        end
        if ($isunknown(apb_pready)) begin
          fail($sformatf("APB: unknown pready at address %h", address));
        end
        waits++;
        if (waits > 3000) begin
          fail($sformatf("APB: access to %h not ended after %0d wait cycles", address, waits));
          break;
        end
      end
      apb_accesses++;
      apb_cycles += 2 + waits;
      if (!apb_abandoned) begin
        rdata = apb_prdata;
        slverr = apb_pslverr;
        apb_waits = waits;
        if ($isunknown(apb_pslverr) || (!write && !apb_pslverr && $isunknown(apb_prdata))) begin
          fail($sformatf("APB: unknown pslverr or prdata at address %h", address));
        end
      end
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data, bit expect_error = 0);
    logic [31:0] unused;
    bit slverr;
    apb_access(1'b1, address, data, unused, slverr);
    if (!apb_abandoned && slverr != expect_error) begin
      fail($sformatf("APB write of %h to %h: pslverr %0d, expected %0d", data, address, slverr, expect_error));
    end
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data, input bit expect_error = 0);
    bit slverr;
    apb_access(1'b0, address, 32'h0, data, slverr);
    if (!apb_abandoned && slverr != expect_error) begin
      fail($sformatf("APB read of %h: pslverr %0d, expected %0d", address, slverr, expect_error));
    end
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] want);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== want) begin
      fail($sformatf("APB read of %h: %h, expected %h", address, data, want));
    end
  endtask

  // ID and STATUS live on the APB side and answer without wait states
  task automatic reg_expect_at_once(logic [11:0] address, logic [31:0] want);
    reg_expect(address, want);
    if (apb_waits != 0) begin
      fail($sformatf("APB read of %h took %0d wait cycles, expected none", address, apb_waits));
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Extent table through the window

  task automatic window_write(int n, int i, logic [127:0] word, bit expect_error = 0);
    if (select_shadow != window_select(n, i)) begin
      reg_write(REG_WINDOW_SELECT, window_select(n, i));
      select_shadow = window_select(n, i);
    end
    for (int w = 0; w < 4; w++) begin
      if (window_shadow[w] != word[32*w +: 32]) begin
        reg_write(window_data_address(w), word[32*w +: 32]);
        window_shadow[w] = word[32*w +: 32];
      end
    end
    reg_write(REG_WINDOW_COMMAND, WINDOW_WRITE, expect_error);
    if (!expect_error) begin
      pending_model.write_extent(n, i, word);
    end
  endtask

  task automatic window_read(int n, int i, output logic [127:0] word);
    logic [31:0] data;
    if (select_shadow != window_select(n, i)) begin
      reg_write(REG_WINDOW_SELECT, window_select(n, i));
      select_shadow = window_select(n, i);
    end
    reg_write(REG_WINDOW_COMMAND, WINDOW_READ);
    for (int w = 0; w < 4; w++) begin
      reg_read(window_data_address(w), data);
      word[32*w +: 32] = data;
      window_shadow[w] = data;
    end
  endtask

  task automatic window_check(int n, int i);
    logic [127:0] word;
    logic [127:0] want;
    window_read(n, i, word);
    want = models[models.size() - 1].read_extent(n, i);
    if (word !== want) begin
      fail($sformatf("window read of namespace %0d extent %0d: %h, expected %h", n, i, word, want));
    end
  endtask

  // One access at a time, so that the end of traffic is seen soon; a window check now and then. With table_busy
  // set, the other accesses are window reads, which keep the extent table busy in the workload.
  int background_step = 0;
  bit table_busy = 0;

  task automatic background_access();
    int n;
    background_step++;
    if (background_spaces.size() == 0 || background_step % 8 != 0) begin
      if (table_busy && background_step > 8) begin
        reg_write(REG_WINDOW_COMMAND, WINDOW_READ);
      end else begin
        reg_expect(REG_CONTROL, control_shadow);
      end
      return;
    end
    n = background_spaces[host_random.range(0, background_spaces.size() - 1)];
    window_check(n, host_random.range(0, EXTENTS - 1));
  endtask

  task automatic wait_invalidate_done();
    logic [31:0] data;
    int polls;
    polls = 0;
    forever begin
      reg_read(REG_UPDATE_STATUS, data);
      if (!data[0]) begin
        break;
      end
      polls++;
      if (polls > 400) begin
        fail("UPDATE_STATUS still shows the invalidate pending after 400 reads");
        break;
      end
    end
  endtask

  // UPDATING_LO and UPDATING_HI against the namespaces the bench has under update
  task automatic check_updating();
    logic [63:0] want;
    for (int m = 0; m < NAMESPACES; m++) begin
      want[m] = under_update[m];
    end
    reg_expect(REG_UPDATING_LO, want[31:0]);
    reg_expect(REG_UPDATING_HI, want[63:32]);
  endtask

  // Table update, step 1: the fetches of n stop and the tiles clear their copies of it
  task automatic update_begin(int n);
    reg_write(REG_UPDATE_BEGIN, 32'(n));
    if (verbose) begin
      note($sformatf("update of namespace %0d begun", n));
    end
    under_update[n] = 1;
    check_updating();
    wait_invalidate_done();
    if (verbose) begin
      note($sformatf("invalidate of namespace %0d done", n));
    end
    first_version[n] = models.size();
    for (int k = 0; k < TILES; k++) begin
      cache[k].invalidate(n);
    end
    if (pending_model == null) begin
      pending_model = copy_model(models[models.size() - 1]);
    end
  endtask

  // Table update, step 3: the new contents become visible to fetches
  task automatic update_end(int n);
    bit any;
    models.push_back(copy_model(pending_model));
    last_version[n] = models.size() - 1;
    under_update[n] = 0;
    reg_write(REG_UPDATE_END, 32'(n));
    if (verbose) begin
      note($sformatf("update of namespace %0d ended", n));
    end
    any = 0;
    for (int m = 0; m < NAMESPACES; m++) begin
      any |= under_update[m];
    end
    if (!any) begin
      pending_model = null;
    end
  endtask

  task automatic program_spaces(int spaces[$]);
    foreach (spaces[s]) begin
      update_begin(spaces[s]);
    end
    foreach (spaces[s]) begin
      for (int i = 0; i < EXTENTS; i++) begin
        window_write(spaces[s], i, layout[spaces[s]][i]);
      end
    end
    foreach (spaces[s]) begin
      update_end(spaces[s]);
    end
  endtask

  // Namespace layouts. The valid extents of a namespace share their top data word (target, base bits 39:24 and the
  // namespace field), which saves one window access an extent.
  logic [15:0] space_base_high[NAMESPACES];
  logic [7:0] space_target[NAMESPACES];
  logic [5:0] space_field[NAMESPACES];

  function automatic logic [39:0] random_base(int n);
    logic [23:0] low;
    low = 24'(host_random.next());
    if (host_random.chance(15)) begin
      low[23:12] = '1;
    end
    return {space_base_high[n], low};
  endfunction

  // Unused extents hold a range just past the used ones, which a tile must ignore
  function automatic void build_space_lengths(int n, logic [35:0] first_block, int lengths[$], int gap_after_a,
                                              int gap_after_b);
    logic [35:0] b;
    space_base_high[n] = host_random.chance(20) ? 16'hFFFF : 16'(host_random.next());
    space_target[n] = 8'(host_random.next());
    space_field[n] = host_random.chance(50) ? 6'(n) : 6'(host_random.next());
    b = first_block;
    for (int i = 0; i < EXTENTS; i++) begin
      if (i < lengths.size()) begin
        layout[n][i] = extent_pack(1'b1, space_field[n], b, b + 36'(lengths[i]) - 36'd1, random_base(n),
                                   space_target[n]);
        b = b + 36'(lengths[i]);
        if (i == gap_after_a || i == gap_after_b) begin
          b = b + 36'(host_random.range(3, 40));
        end
      end else if (i == lengths.size()) begin
        layout[n][i] = extent_pack(1'b0, 6'(n), b + 36'(host_random.range(0, 50)), b + 36'(host_random.range(60, 300)),
                                   random_base(n), 8'(host_random.next()));
      end else begin
        layout[n][i] = layout[n][lengths.size()];
      end
    end
  endfunction

  function automatic void build_space(int n, logic [35:0] first_block, int valid_count, int shortest, int longest,
                                      int gap_after_a, int gap_after_b);
    int lengths[$];
    for (int i = 0; i < valid_count; i++) begin
      lengths.push_back(host_random.range(shortest, longest));
    end
    build_space_lengths(n, first_block, lengths, gap_after_a, gap_after_b);
  endfunction

  // Valid extents that end at the last block below 2^36, the first of them first_length long
  function automatic void build_space_at_top(int n, int valid_count, int first_length, int shortest, int longest);
    int lengths[$];
    logic [35:0] total;
    total = '0;
    for (int i = 0; i < valid_count; i++) begin
      lengths.push_back((i == 0) ? first_length : host_random.range(shortest, longest));
      total += 36'(lengths[i]);
    end
    build_space_lengths(n, 36'h0 - total, lengths, -1, -1);
  endfunction

  // Same ranges with a new base and target, so that any use of the old mapping shows
  function automatic void revise_space(int n);
    space_target[n] = space_target[n] ^ 8'(host_random.range(1, 255));
    for (int i = 0; i < EXTENTS; i++) begin
      if (layout[n][i][127]) begin
        layout[n][i][111:72] = random_base(n);
        layout[n][i][119:112] = space_target[n];
      end
    end
  endfunction

  // Window writes of the extents that differ from the table
  task automatic write_changed(int n);
    for (int i = 0; i < EXTENTS; i++) begin
      if (layout[n][i] !== pending_model.read_extent(n, i)) begin
        window_write(n, i, layout[n][i]);
      end
    end
  endtask

  function automatic logic [35:0] space_start(int n, int i);
    return extent_start(layout[n][i]);
  endfunction

  function automatic logic [35:0] space_end(int n, int i);
    return extent_end(layout[n][i]);
  endfunction

  // Capsules

  function automatic logic [511:0] make_sqe(logic [7:0] opc, logic [31:0] nsid, logic [63:0] slba, logic [15:0] nlb);
    logic [511:0] filler;
    logic [63:0] prp1;
    for (int w = 0; w < 16; w++) begin
      filler[32*w +: 32] = host_random.next();
    end
    prp1 = host_random.wide();
    if (host_random.chance(10)) begin
      prp1[63:24] = '1;
    end
    cid_serial = cid_serial + 16'd1;
    return sqe_pack(opc, cid_serial, nsid, prp1, slba, nlb, filler);
  endfunction

  function automatic void push_capsule(int k, logic [511:0] sqe, logic [3:0] qid, int gap, int beat_gap_percent);
    beat_t b;
    for (int i = 0; i < 4; i++) begin
      b.data = sqe[128*i +: 128];
      b.last = (i == 3);
      b.qid = (i == 0) ? qid : 4'(host_random.next());
      b.gap = (i == 0) ? gap : (host_random.chance(beat_gap_percent) ? host_random.range(1, 3) : 0);
      beats[k].push_back(b);
    end
  endfunction

  function automatic void push_command(int k, logic [7:0] opc, int n, logic [63:0] slba, logic [15:0] nlb, int gap,
                                       int beat_gap_percent);
    push_capsule(k, make_sqe(opc, 32'(n + 1), slba, nlb), 4'(host_random.next()), gap, beat_gap_percent);
  endfunction

  // A capsule whose cap_last comes early (length 1 to 3) or late (length 5 and more)
  function automatic void push_malformed(int k, int length, int gap);
    beat_t b;
    for (int i = 0; i < length; i++) begin
      b.data = {host_random.wide(), host_random.wide()};
      b.last = (i == length - 1);
      b.qid = 4'(host_random.next());
      b.gap = (i == 0) ? gap : 0;
      beats[k].push_back(b);
    end
  endfunction

  function automatic logic [7:0] random_opcode();
    return host_random.chance(50) ? 8'h01 : 8'h02;
  endfunction

  // A block range between extent low and the end of extent high plus some slack beyond
  function automatic void pick_blocks(int n, int low, int high, int slack, int longest, output logic [63:0] slba,
                                      output logic [15:0] nlb);
    logic [35:0] first;
    logic [35:0] limit;
    logic [35:0] last;
    limit = space_end(n, high) + 36'(slack);
    first = space_start(n, low) + 36'(host_random.range(0, int'(limit - space_start(n, low))));
    last = first + 36'(host_random.range(0, longest - 1));
    if (last > limit) begin
      last = limit;
    end
    slba = 64'(first);
    nlb = 16'(last - first);
  endfunction

  function automatic void push_random_command(int k, int n, int low, int high, int slack, int longest, int gap,
                                              int beat_gap_percent);
    logic [63:0] slba;
    logic [15:0] nlb;
    pick_blocks(n, low, high, slack, longest, slba, nlb);
    push_command(k, random_opcode(), n, slba, nlb, gap, beat_gap_percent);
  endfunction

  // Traffic state

  function automatic bit drained();
    for (int k = 0; k < TILES; k++) begin
      if (beats[k].size() != 0 || presenting[k] || dsc_command[k].size() != 0 || stc_queue[k].size() != 0 ||
          unsent[k].size() != 0 || parser[k].beat != 0 || parser[k].discarding) begin
        return 0;
      end
    end
    for (int slot = 0; slot < QUEUE_SLOTS; slot++) begin
      if (entry_expect[slot].size() != 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic string pending_text();
    string text;
    int entries;
    text = "";
    for (int k = 0; k < TILES; k++) begin
      entries = 0;
      for (int q = 0; q < QUEUES; q++) begin
        entries += entry_expect[QUEUES * k + q].size();
      end
      text = {text, $sformatf(" tile %0d: %0d beats, %0d descriptors, %0d entries, %0d completions;", k,
                              beats[k].size(), dsc_command[k].size(), entries, stc_queue[k].size())};
    end
    return text;
  endfunction

  task automatic wait_drained(longint limit_cycles, bit background);
    longint start;
    start = cycle_count;
    while (!drained()) begin
      if (background) begin
        background_access();
      end else begin
        @(posedge clk);
      end
      if (cycle_count - start > limit_cycles) begin
        fail($sformatf("traffic not done after %0d cycles:%s", limit_cycles, pending_text()));
        break;
      end
    end
    wait_cycles(20);
  endtask

  // Until every command has all its descriptors and credits back, so that only completion entries are left, and
  // then until those have reached the merge
  task automatic wait_entries_only(longint limit_cycles);
    longint start;
    bit waiting;
    start = cycle_count;
    do begin
      @(posedge clk);
      waiting = 0;
      for (int k = 0; k < TILES; k++) begin
        waiting |= beats[k].size() != 0 || presenting[k] || dsc_command[k].size() != 0 || stc_queue[k].size() != 0 ||
                   unsent[k].size() != 0;
      end
    end while (waiting && cycle_count - start <= limit_cycles);
    if (waiting) begin
      fail($sformatf("descriptors and completions not done after %0d cycles:%s", limit_cycles, pending_text()));
    end
    wait_cycles(50);
  endtask

  // Event counters. Each tile's counters are read once every command of that tile has completed, so that the reads
  // overlap with the other tiles' drain. A capsule taken at the pins may still wait in the ingress slice of a busy
  // tile, so nothing short of that is settled.
  function automatic bit events_settled(int k, int e);
    bit quiet;
    quiet = beats[k].size() == 0 && !presenting[k] && parser[k].beat == 0 && !parser[k].discarding;
    quiet &= dsc_command[k].size() == 0;
    for (int q = 0; q < QUEUES; q++) begin
      quiet &= entry_expect[QUEUES * k + q].size() == 0;
    end
    if (e != EVENT_COMPLETION_ERROR) begin
      return quiet;
    end
    return quiet && stc_queue[k].size() == 0 && unsent[k].size() == 0;
  endfunction

  task automatic check_event(int k, int e);
    logic [31:0] data;
    reg_read(event_address(k, e), data);
    if (e == EVENT_MISS && !miss_exact[k]) begin
      if (64'(data) < expected_events[k][e] && !versioned) begin
        fail($sformatf("tile %0d miss counter %0d, below the %0d fetches needed", k, data, expected_events[k][e]));
      end
    end else if (64'(data) != expected_events[k][e]) begin
      fail($sformatf("tile %0d event %0d counter %0d, expected %0d", k, e, data, expected_events[k][e]));
    end
  endtask

  task automatic check_events(longint limit_cycles);
    int order[EVENTS];
    longint start;
    order = '{EVENT_CAPSULE, EVENT_MALFORMED, EVENT_COMMAND_ERROR, EVENT_MISS, EVENT_DESCRIPTOR,
              EVENT_COMPLETION_ERROR};
    start = cycle_count;
    foreach (order[o]) begin
      for (int k = 0; k < TILES; k++) begin
        while (!events_settled(k, order[o]) || cycle_count < last_activity[k] + 16) begin
          @(posedge clk);
          if (cycle_count - start > limit_cycles) begin
            fail($sformatf("traffic not done after %0d cycles:%s", limit_cycles, pending_text()));
            return;
          end
        end
        check_event(k, order[o]);
      end
    end
  endtask

  // End of a traffic phase: counters as the tiles settle, then nothing may be left
  task automatic finish_traffic(longint limit_cycles);
    check_events(limit_cycles);
    wait_drained(limit_cycles, 0);
  endtask

  task automatic clear_event(int k, int e);
    reg_write(event_address(k, e), host_random.next());
    expected_events[k][e] = 0;
    reg_expect(event_address(k, e), 32'h0);
  endtask

  // Start of every run: both resets, then the APB side and the core out of reset
  task automatic start_up();
    logic [31:0] data;
    int polls;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(47.3ns);
    presetn = 1'b1;
    #(31.1ns);
    rst_n = 1'b1;
    polls = 0;
    forever begin
      reg_read(REG_STATUS, data);
      if (!data[0]) begin
        break;
      end
      polls++;
      if (polls > 50) begin
        fail("STATUS.core_reset still 1 after the core reset was released");
        break;
      end
    end
    for (int w = 0; w < 4; w++) begin
      window_shadow[w] = '0;
    end
    select_shadow = '0;
  endtask

  task automatic enable_tiles(logic [7:0] mask);
    reg_write(REG_CONTROL, 32'(mask));
    control_shadow = 32'(mask);
  endtask

  task automatic set_streams(int dsc_percent, int cqe_percent, int mode, int percent);
    for (int k = 0; k < TILES; k++) begin
      dsc_ready_percent[k] = dsc_percent;
    end
    for (int s = 0; s < STREAMS; s++) begin
      cqe_ready_percent[s] = cqe_percent;
    end
    return_mode = mode;
    return_percent = percent;
  endtask

  // Register map and access rules
  task automatic check_registers();
    logic [31:0] data;
    logic [31:0] pattern;
    logic [11:0] unmapped[6];

    reg_expect_at_once(REG_ID, ID_VALUE);
    reg_expect_at_once(REG_STATUS, 32'h0);
    reg_expect(REG_CONTROL, 32'h0);
    reg_expect(REG_UPDATE_STATUS, 32'h0);
    reg_expect(REG_UPDATING_LO, 32'h0);
    reg_expect(REG_UPDATING_HI, 32'h0);
    reg_expect(REG_WINDOW_SELECT, 32'h0);
    for (int w = 0; w < 4; w++) begin
      reg_expect(window_data_address(w), 32'h0);
    end
    reg_expect(event_address(0, 0), 32'h0);
    reg_expect(event_address(7, 5), 32'h0);

    // Read-only registers
    reg_write(REG_ID, 32'hFFFF_FFFF, 1);
    reg_write(REG_STATUS, 32'hFFFF_FFFF, 1);
    reg_write(REG_UPDATE_STATUS, 32'hFFFF_FFFF, 1);
    reg_write(REG_UPDATING_LO, 32'hFFFF_FFFF, 1);
    reg_write(REG_UPDATING_HI, 32'hFFFF_FFFF, 1);
    reg_expect_at_once(REG_ID, ID_VALUE);
    reg_expect(REG_UPDATE_STATUS, 32'h0);
    reg_expect(REG_UPDATING_LO, 32'h0);
    reg_expect(REG_UPDATING_HI, 32'h0);

    // Addresses outside the map
    unmapped = '{12'h038, 12'h0FC, 12'h118, 12'h1DC, 12'h200, 12'hFFC};
    foreach (unmapped[a]) begin
      reg_read(unmapped[a], data, 1);
      if (data !== 32'h0) begin
        fail($sformatf("read of unmapped address %h returned %h, expected 0", unmapped[a], data));
      end
      reg_write(unmapped[a], 32'hFFFF_FFFF, 1);
    end

    // Writable fields
    reg_write(REG_CONTROL, 32'hFFFF_FF5A);
    reg_expect(REG_CONTROL, 32'hFFFF_FF5A & CONTROL_MASK);
    reg_write(REG_CONTROL, 32'h0);
    reg_expect(REG_CONTROL, 32'h0);
    reg_write(REG_WINDOW_SELECT, 32'hFFFF_FFFF);
    reg_expect(REG_WINDOW_SELECT, WINDOW_SELECT_MASK);
    select_shadow = WINDOW_SELECT_MASK;
    for (int w = 0; w < 4; w++) begin
      pattern = host_random.next();
      reg_write(window_data_address(w), pattern);
      window_shadow[w] = pattern;
    end
    for (int w = 0; w < 4; w++) begin
      reg_expect(window_data_address(w), window_shadow[w]);
    end

    // Update rules with nothing under update
    reg_write(REG_UPDATE_END, 32'd5, 1);
    reg_write(REG_WINDOW_SELECT, window_select(9, 3));
    select_shadow = window_select(9, 3);
    reg_write(REG_WINDOW_COMMAND, WINDOW_WRITE, 1);
    reg_expect(REG_UPDATE_STATUS, 32'h0);
  endtask

  // Runs

  // Peak workload: back-to-back capsules in every tile, all hits after a warm-up, every command across one extent
  // boundary with two to four descriptors, ready always high and completions returned at once
  task automatic run_workload();
    int spaces[$];
    int warm;
    int steady;
    int first_measured;
    int last_measured;
    int low;
    int part_a;
    int part_b;
    int shape;
    int n;
    int j;
    real worst;
    real mean;
    real rate;
    real start_ns;
    real end_ns;
    longint window_start;
    longint window_end;
    longint count;

    spaces = '{5, 37};
    warm = 5;
    steady = 150;
    foreach (spaces[s]) begin
      build_space(spaces[s], 36'(host_random.range(0, 100000)), 8, 70, 150, -1, -1);
    end
    program_spaces(spaces);
    background_spaces = spaces;
    set_streams(100, 100, RETURN_AT_ONCE, 100);
    enable_tiles(8'hFF);

    // Warm-up installs six extents in each tile
    for (int k = 0; k < TILES; k++) begin
      n = spaces[k / 4];
      low = (k % 2) * 2;
      for (int c = 0; c < warm; c++) begin
        push_command(k, random_opcode(), n, 64'(space_end(n, low + c) - 36'(host_random.range(3, 7))),
                     16'(host_random.range(8, 14)), 0, 0);
      end
    end
    wait_drained(20000, 0);

    // Steady state, started in all tiles at once
    for (int k = 0; k < TILES; k++) begin
      n = spaces[k / 4];
      low = (k % 2) * 2;
      for (int c = 0; c < steady; c++) begin
        j = low + host_random.range(0, 4);
        shape = host_random.range(0, 99);
        if (shape < 60) begin
          part_a = host_random.range(33, 64);
          part_b = host_random.range(33, 64);
        end else if (shape < 85) begin
          part_a = host_random.range(1, 32);
          part_b = host_random.range(33, 64);
        end else begin
          part_a = host_random.range(1, 32);
          part_b = host_random.range(1, 32);
        end
        push_command(k, random_opcode(), n, 64'(space_end(n, j) - 36'(part_a - 1)), 16'(part_a + part_b - 1), 0, 0);
      end
    end
    table_busy = 1;
    wait_drained(40000, 1);
    table_busy = 0;
    for (int k = 0; k < TILES; k++) begin
      if (tile_commands[k].size() != warm + steady) begin
        fail($sformatf("tile %0d took %0d commands, expected %0d", k, tile_commands[k].size(), warm + steady));
        return;
      end
    end

    // Capsule interval of each tile in the steady state
    first_measured = warm + 20;
    last_measured = warm + steady - 1;
    worst = 0.0;
    start_ns = 1.0e12;
    for (int k = 0; k < TILES; k++) begin
      mean = real'(tile_commands[k][last_measured].taken_cycle - tile_commands[k][first_measured].taken_cycle) /
             real'(last_measured - first_measured);
      if (mean > worst) begin
        worst = mean;
      end
      if (tile_commands[k][first_measured].taken_ns < start_ns) begin
        start_ns = tile_commands[k][first_measured].taken_ns;
      end
    end
    $display("FIGURE capsule_interval_cycles %0.3f", worst);
    if (worst > 4.0) begin
      fail($sformatf("worst tile takes a capsule every %0.3f cycles in the steady state, above 4.0", worst));
    end

    // Egress rate while all four tiles of a stream are in their steady state
    end_ns = 0.0;
    for (int s = 0; s < STREAMS; s++) begin
      window_start = 0;
      window_end = 64'h7FFF_FFFF_FFFF_FFFF;
      for (int k = 4 * s; k < 4 * s + 4; k++) begin
        if (tile_commands[k][first_measured].entry_cycle > window_start) begin
          window_start = tile_commands[k][first_measured].entry_cycle;
        end
        if (tile_commands[k][last_measured - 20].entry_cycle < window_end) begin
          window_end = tile_commands[k][last_measured - 20].entry_cycle;
        end
        if (tile_commands[k][last_measured].entry_ns > end_ns) begin
          end_ns = tile_commands[k][last_measured].entry_ns;
        end
      end
      count = 0;
      foreach (entry_cycles[s][i]) begin
        if (entry_cycles[s][i] >= window_start && entry_cycles[s][i] <= window_end) begin
          count++;
        end
      end
      rate = real'(count) / real'(window_end - window_start + 1);
      note($sformatf("egress stream %0d carries %0.3f entries a cycle over %0d cycles", s, rate,
                     window_end - window_start + 1));
      if (window_end - window_start < 200 || rate < 0.95) begin
        fail($sformatf("egress stream %0d carries %0.3f entries a cycle over %0d cycles, below one a cycle", s, rate,
                       window_end - window_start + 1));
      end
    end
    $display("FIGURE workload_window_start_ns %0.1f", start_ns);
    $display("FIGURE workload_window_end_ns %0.1f", end_ns);
    finish_traffic(20000);
  endtask

  // Good commands and decode failures for one tile
  function automatic void push_decode_errors(int k, int n_top);
    push_command(k, 8'h00, n_top, 64'(space_start(n_top, 1)), 16'd3, 2, 0);
    push_command(k, 8'h03, n_top, 64'(space_start(n_top, 1)), 16'd3, 0, 0);
    push_capsule(k, make_sqe(8'hFF, 32'h0, 64'h0, 16'h0), 4'(k), 0, 0);
    push_capsule(k, make_sqe(8'h01, 32'h0, 64'h10, 16'h0), 4'(k), 0, 0);
    push_capsule(k, make_sqe(8'h02, 32'd65, 64'h10, 16'h0), 4'(k), 0, 0);
    push_capsule(k, make_sqe(8'h02, 32'h8000_0001, 64'h10, 16'h0), 4'(k), 0, 0);
    push_capsule(k, make_sqe(8'h01, 32'hFFFF_FFFF, 64'hFFFF_FFFF_FFFF_FFFF, 16'hFFFF), 4'(k), 0, 0);
    push_command(k, 8'h02, n_top, 64'h0000_000F_FFFF_FFFC, 16'd4, 0, 0);
    push_command(k, 8'h01, n_top, 64'h8000_0000_0000_0000, 16'd0, 0, 0);
    push_command(k, 8'h02, n_top, 64'hFFFF_FFFF_FFFF_FFF0, 16'h20, 0, 0);
    push_command(k, 8'h02, n_top, 64'h0000_000F_FFFF_FFFC, 16'd3, 0, 0);
  endfunction

  // Misses from several tiles at once on one namespace and on others, ranges into gaps and past the last extent,
  // commands over all 16 extents, decode failures and the longest command
  task automatic run_miss();
    int space_a;
    int space_l;
    int space_t;
    logic [63:0] slba;
    logic [35:0] last;

    space_a = 12;
    space_l = 20;
    space_t = 63;
    build_space(space_a, 36'(host_random.range(0, 5000)), 12, 40, 90, 4, 8);
    build_space(space_l, 36'(host_random.range(0, 5000)), 16, 10, 40, -1, -1);
    build_space_at_top(space_t, 4, 70000, 20, 50);
    program_spaces('{space_a, space_l, space_t});
    background_spaces = '{space_a, space_l, space_t};
    set_streams(100, 100, RETURN_RANDOM, 50);
    miss_exact[4] = 0;
    miss_exact[5] = 0;
    enable_tiles(8'hFF);

    // Every tile misses at once: four of them on one extent in group 2, the others on other groups and namespaces
    for (int k = 0; k < 4; k++) begin
      push_random_command(k, space_a, 11, 11, 0, 64, 0, 0);
    end
    push_random_command(4, space_l, 15, 15, 0, 30, 0, 0);
    push_random_command(5, space_l, 13, 13, 0, 30, 0, 0);
    push_random_command(6, space_t, 3, 3, 0, 30, 0, 0);
    push_random_command(7, space_a, 9, 9, 0, 64, 0, 0);

    // Commands over a few extents, some into a gap or past the last one
    for (int c = 0; c < 10; c++) begin
      for (int k = 0; k < 4; k++) begin
        push_random_command(k, space_a, 6, 11, 30, 150, host_random.range(0, 6), 10);
      end
    end

    // Over all 16 extents, then past the last one
    for (int k = 4; k < 6; k++) begin
      for (int c = 0; c < 3; c++) begin
        slba = 64'(space_start(space_l, 0) + 36'(host_random.range(0, 5)));
        if (c == 2) begin
          last = space_end(space_l, 15) + 36'(host_random.range(1, 20));
        end else begin
          last = space_end(space_l, 15) - 36'(host_random.range(0, 5));
        end
        push_command(k, random_opcode(), space_l, slba, 16'(last - slba[35:0]), host_random.range(0, 10), 0);
        push_random_command(k, space_l, 3, 9, 0, 100, host_random.range(0, 10), 0);
      end
    end

    // Decode failures, the last blocks below 2^36 and a start below the first extent
    push_decode_errors(6, space_t);
    for (int c = 0; c < 4; c++) begin
      slba = 64'(36'h0 - 36'(host_random.range(1, 60)));
      push_command(6, random_opcode(), space_t, slba, 16'(36'hF_FFFF_FFFF - slba[35:0]), 2, 0);
      push_random_command(6, space_t, 1, 3, 0, 60, host_random.range(0, 6), 10);
    end
    push_command(6, random_opcode(), space_t, 64'(space_start(space_t, 0) - 36'(host_random.range(1, 50))),
                 16'(host_random.range(0, 80)), 2, 0);

    // The longest command, 65536 blocks in 2048 descriptors
    for (int c = 0; c < 3; c++) begin
      push_random_command(7, space_a, 0, 4, 0, 120, host_random.range(0, 6), 10);
    end
    slba = 64'(space_start(space_t, 0) + 36'(host_random.range(0, 4000)));
    push_command(7, 8'h01, space_t, slba, 16'hFFFF, 0, 0);
    push_decode_errors(7, space_t);
    finish_traffic(40000);

    // A range stop found while the run ahead of it is held at a stalled descriptor port. Extents 5 to 8 of A are
    // cached first, so that they form one run of more descriptors than the tile and the slices hold, and the
    // command ends in the gap after extent 8.
    for (int k = 0; k < 4; k += 3) begin
      push_extents(k, space_a, 5, 8);
    end
    wait_drained(20000, 0);
    for (int k = 0; k < 4; k += 3) begin
      dsc_ready_low[k] = 1;
      push_command(k, random_opcode(), space_a, 64'(space_start(space_a, 5)),
                   16'(space_end(space_a, 8) + 36'd1 - space_start(space_a, 5)), 0, 0);
    end
    wait_cycles(400);
    for (int k = 0; k < 4; k += 3) begin
      dsc_ready_low[k] = 0;
    end
    finish_traffic(20000);
  endtask

  task automatic run_update();
    int space_a;
    int space_c;
    int waited;
    int warm_commands;
    logic [63:0] slba;

    versioned = 1;
    for (int k = 0; k < TILES; k++) begin
      miss_exact[k] = 0;
    end
    space_a = 37;
    space_c = 18;
    build_space(space_a, 36'(host_random.range(0, 5000)), 6, 40, 70, -1, -1);
    build_space(space_c, 36'(host_random.range(0, 5000)), 6, 30, 70, -1, -1);
    program_spaces('{space_a, space_c});
    background_spaces = '{space_c};
    set_streams(100, 100, RETURN_RANDOM, 60);
    enable_tiles(8'hFF);

    // Warm-up: extents 0 to 3 of A and some of C in every tile
    warm_commands = 4;
    for (int k = 0; k < TILES; k++) begin
      for (int i = 0; i < 3; i++) begin
        push_command(k, random_opcode(), space_a, 64'(space_end(space_a, i) - 36'd3), 16'd7, 0, 0);
      end
      push_random_command(k, space_c, 0, 2, 0, 80, 0, 0);
    end
    wait_drained(20000, 0);

    // Round 0: a run of A held in tile 7's splitter keeps the invalidate pending
    dsc_ready_low[7] = 1;
    slba = 64'(space_start(space_a, 0) + 36'd2);
    push_command(7, 8'h02, space_a, slba, 16'(space_end(space_a, 3) - slba[35:0] - 36'd2), 0, 0);
    for (int k = 0; k < 7; k++) begin
      for (int c = 0; c < 3; c++) begin
        push_random_command(k, space_a, 4, 5, 0, 60, host_random.range(0, 10), 0);
        push_random_command(k, space_c, 0, 5, 0, 60, host_random.range(0, 10), 0);
      end
    end
    waited = 0;
    while (tile_commands[7].size() <= warm_commands && waited < 2000) begin
      wait_cycles(1);
      waited++;
    end
    wait_cycles(40);
    reg_write(REG_UPDATE_BEGIN, 32'(space_a));
    note($sformatf("update of namespace %0d begun with a run of it held in tile 7", space_a));
    reg_expect(REG_UPDATE_STATUS, 32'h3);
    reg_expect(REG_UPDATING_HI, 32'h1 << (space_a - 32));
    reg_expect(REG_UPDATING_LO, 32'h0);
    reg_write(REG_UPDATE_BEGIN, 32'(space_c), 1);
    pending_model = copy_model(models[models.size() - 1]);
    revise_space(space_a);
    window_write(space_a, 0, layout[space_a][0], 1);
    window_write(space_c, 0, layout[space_c][0] ^ 128'h1, 1);
    reg_write(REG_UPDATE_END, 32'(space_c), 1);
    window_check(space_c, 3);
    window_check(space_a, 1);
    reg_expect(REG_UPDATE_STATUS, 32'h3);
    dsc_ready_low[7] = 0;
    wait_invalidate_done();
    note($sformatf("invalidate of namespace %0d done", space_a));
    under_update[space_a] = 1;
    first_version[space_a] = models.size();
    reg_expect(REG_UPDATE_STATUS, 32'h2);
    reg_write(REG_UPDATE_BEGIN, 32'(space_a), 1);
    window_write(space_c, 1, layout[space_c][1] ^ 128'h1, 1);
    window_check(space_c, 1);
    write_changed(space_a);
    update_end(space_a);
    reg_expect(REG_UPDATE_STATUS, 32'h0);
    reg_expect(REG_UPDATING_HI, 32'h0);
    window_check(space_a, 5);

    // Round 1: the begin lands among fetches of A from every tile
    for (int k = 0; k < TILES; k++) begin
      for (int c = 0; c < 4; c++) begin
        push_random_command(k, space_a, host_random.range(0, 5), 5, 0, 60, host_random.range(0, 4), 0);
      end
    end
    repeat (host_random.range(1, 8)) @(posedge pclk);
    update_begin(space_a);
    revise_space(space_a);
    write_changed(space_a);
    update_end(space_a);

    // Round 2: two namespaces under update at once
    for (int k = 0; k < TILES; k++) begin
      for (int c = 0; c < 4; c++) begin
        push_random_command(k, (c % 2 == 0) ? space_a : space_c, host_random.range(0, 5), 5, 0, 80,
                            host_random.range(0, 4), 0);
      end
    end
    repeat (host_random.range(0, 6)) @(posedge pclk);
    update_begin(space_c);
    update_begin(space_a);
    reg_expect(REG_UPDATE_STATUS, 32'h2);
    reg_expect(REG_UPDATING_LO, 32'h1 << space_c);
    reg_expect(REG_UPDATING_HI, 32'h1 << (space_a - 32));
    revise_space(space_a);
    revise_space(space_c);
    write_changed(space_c);
    write_changed(space_a);
    update_end(space_a);
    reg_expect(REG_UPDATE_STATUS, 32'h2);
    update_end(space_c);
    reg_expect(REG_UPDATE_STATUS, 32'h0);
    reg_expect(REG_UPDATING_LO, 32'h0);

    // After the updates only the newest mapping may appear
    for (int k = 0; k < TILES; k++) begin
      for (int c = 0; c < 3; c++) begin
        push_random_command(k, space_a, 0, 5, 0, 120, host_random.range(0, 4), 0);
        push_random_command(k, space_c, 0, 5, 0, 120, host_random.range(0, 4), 0);
      end
    end
    background_spaces = '{space_a, space_c};
    finish_traffic(30000);
    foreach (version_uses[v]) begin
      note($sformatf("%0d descriptors from table version %0d", version_uses[v], v));
    end
  endtask

  // Traffic of the reset runs: every tile on two namespaces, within eight extents a tile
  function automatic void push_mixed_traffic(int spaces[$], int per_tile, int max_gap);
    int n;
    int low;
    for (int c = 0; c < per_tile; c++) begin
      for (int k = 0; k < TILES; k++) begin
        n = spaces[(k + c) % 2];
        low = (k % 3) * 2;
        push_random_command(k, n, low, low + 3, 0, 90, host_random.range(0, max_gap), 10);
      end
    end
  endfunction

  task automatic wait_core_running();
    logic [31:0] data;
    int polls;
    polls = 0;
    forever begin
      reg_read(REG_STATUS, data);
      if (!data[0]) begin
        break;
      end
      polls++;
      if (polls > 30) begin
        fail("STATUS.core_reset still 1 after the core reset ended");
        break;
      end
    end
  endtask

  // Storage completions for free tags, waiting for the first cycle after a core reset: a burst of six in one half of
  // the tiles, a single one in the other. A single completion must leave stc_ready high. A burst fills the slices
  // while the tile behind them is still in reset, so stc_ready may be low until the seventh edge that samples rst_n
  // high (two slice registers). stc_grace counts from the second such edge.
  bit release_burst_low = 1;

  function automatic void queue_release_completions();
    bit burst;
    for (int k = 0; k < TILES; k++) begin
      burst = (k < 4) == release_burst_low;
      stc_grace[k] = burst ? 4 : 0;
      for (int c = 0; c < (burst ? 6 : 1); c++) begin
        queue_bad_completion(k, 5'(edge_random.next()), 6'(edge_random.range(1, 63)));
      end
    end
    release_burst_low = !release_burst_low;
  endfunction

  task automatic run_core_reset();
    int spaces[$];
    logic [31:0] data;
    bit slverr;
    int polls;
    int entered;
    int left;

    spaces = '{7, 44};
    foreach (spaces[s]) begin
      build_space(spaces[s], 36'(host_random.range(0, 50000)), 8, 20, 80, -1, -1);
    end
    program_spaces(spaces);
    background_spaces = spaces;
    set_streams(90, 80, RETURN_RANDOM, 50);
    enable_tiles(8'hFF);
    push_mixed_traffic(spaces, 30, 4);
    wait_cycles(host_random.range(250, 450));

    // A window read in flight as rst_n falls between two clk edges
    entered = resets_entered;
    reg_write(REG_WINDOW_SELECT, window_select(spaces[0], 2));
    fork
      begin
        logic [31:0] unused;
        bit unused_error;
        apb_access(1'b1, REG_WINDOW_COMMAND, WINDOW_READ, unused, unused_error);
      end
      begin
        repeat (host_random.range(1, 3)) @(posedge pclk);
        @(posedge clk);
        #(clk_period_ns * 0.37 * 1ns);
        rst_n = 1'b0;
        note("rst_n falls");
      end
    join
    wait (resets_entered > entered);
    queue_release_completions();

    // The APB side in core reset
    polls = 0;
    forever begin
      reg_read(REG_STATUS, data);
      if (data[0]) begin
        break;
      end
      polls++;
      if (polls > 30) begin
        fail("STATUS.core_reset does not read 1 during a core reset");
        break;
      end
    end
    reg_expect_at_once(REG_ID, ID_VALUE);
    reg_read(REG_CONTROL, data, 1);
    reg_write(REG_CONTROL, 32'h0000_0001, 1);
    reg_read(event_address(3, EVENT_DESCRIPTOR), data, 1);
    reg_write(REG_WINDOW_SELECT, 32'h0000_0101, 1);
    reg_write(REG_UPDATE_BEGIN, 32'd7, 1);
    reg_write(REG_STATUS, 32'h0, 1);
    reg_expect_at_once(REG_STATUS, 32'h1);

    // Capsules wait at every tile for the first cycle after reset
    push_mixed_traffic(spaces, 1, 0);
    wait_cycles(host_random.range(0, 30));
    @(posedge clk);
    #(clk_period_ns * 0.61 * 1ns);
    left = resets_left;
    rst_n = 1'b1;
    note("rst_n rises");
    wait (resets_left > left);

    // The first access after the release ends either way; once STATUS shows the core running, accesses are served
    apb_access(1'b0, REG_CONTROL, 32'h0, data, slverr);
    if (!slverr && data !== 32'h0) begin
      fail($sformatf("CONTROL reads %h in the first access after a core reset, expected 0", data));
    end
    note($sformatf("first access after the core reset: CONTROL %s", slverr ? "ends with PSLVERR" : "reads 0"));
    wait_core_running();
    reg_expect(REG_CONTROL, 32'h0);
    for (int w = 0; w < 4; w++) begin
      window_shadow[w] = '0;
    end
    select_shadow = '0;
    reg_expect(REG_WINDOW_SELECT, 32'h0);
    reg_expect(REG_UPDATE_STATUS, 32'h0);
    enable_tiles(8'hFF);
    for (int i = 0; i < 3; i++) begin
      window_check(spaces[i % 2], host_random.range(0, EXTENTS - 1));
    end
    push_mixed_traffic(spaces, 12, 4);
    finish_traffic(30000);

    // A second, short reset with no APB access during it. Completion entries are held back first, so that both
    // streams have a backlog as rst_n falls.
    for (int s = 0; s < STREAMS; s++) begin
      cqe_ready_percent[s] = 0;
    end
    push_mixed_traffic(spaces, 12, 2);
    wait_entries_only(20000);
    for (int s = 0; s < STREAMS; s++) begin
      cqe_ready_percent[s] = 100;
    end
    egress_backlog = 1;
    wait_cycles(host_random.range(2, 6));
    entered = resets_entered;
    @(posedge clk);
    #(clk_period_ns * 0.83 * 1ns);
    rst_n = 1'b0;
    wait (resets_entered > entered);
    egress_backlog = 0;
    queue_release_completions();
    push_mixed_traffic(spaces, 1, 0);
    wait_cycles(36);
    #(clk_period_ns * 0.29 * 1ns);
    left = resets_left;
    rst_n = 1'b1;
    wait (resets_left > left);
    wait_core_running();
    reg_expect(REG_CONTROL, 32'h0);
    for (int w = 0; w < 4; w++) begin
      window_shadow[w] = '0;
    end
    select_shadow = '0;
    enable_tiles(8'hFF);
    push_mixed_traffic(spaces, 8, 4);
    finish_traffic(30000);

    // A reset that begins as an access ends. The next access starts while the acknowledge of the last one is still
    // seen high, then sees the core in reset and ends with PSLVERR.
    push_mixed_traffic(spaces, 6, 4);
    wait_cycles(host_random.range(50, 150));
    entered = resets_entered;
    fork
      begin
        reg_expect(REG_CONTROL, 32'h0000_00FF);
        reg_write(REG_CONTROL, 32'h0000_0001, 1);
      end
      begin
        @(posedge apb_pready);
        #(1ns);
        rst_n = 1'b0;
        wait (resets_entered > entered);
        queue_release_completions();
        push_mixed_traffic(spaces, 1, 0);
      end
    join
    wait_cycles(40);
    #(clk_period_ns * 0.45 * 1ns);
    left = resets_left;
    rst_n = 1'b1;
    wait (resets_left > left);
    resume_after_reset(spaces);

    // The shortest reset, three pclk cycles, begun just before an access and timed so that the core leaves reset
    // while that access's request is still seen high there. The access ends with PSLVERR and never takes effect.
    push_mixed_traffic(spaces, 6, 4);
    wait_cycles(host_random.range(50, 150));
    wait_reset_alignment();
    #(0.1ns);
    entered = resets_entered;
    left = resets_left;
    rst_n = 1'b0;
    fork
      reg_write(REG_CONTROL, 32'h0000_00FF, 1);
      begin
        #(30ns);
        rst_n = 1'b1;
      end
      begin
        wait (resets_entered > entered);
        queue_release_completions();
        push_mixed_traffic(spaces, 1, 0);
      end
    join
    wait (resets_left > left);
    resume_after_reset(spaces);

    // Scan test, where the synchronizers are bypassed
    push_mixed_traffic(spaces, 6, 4);
    wait_cycles(host_random.range(50, 150));
    @(negedge clk);
    test_mode = 1'b1;
    wait_cycles(2);
    entered = resets_entered;
    scan_reset_next = 1'b0;
    wait (resets_entered > entered);
    queue_release_completions();
    push_mixed_traffic(spaces, 1, 0);
    wait_cycles(40);
    left = resets_left;
    scan_reset_next = 1'b1;
    wait (resets_left > left);
    wait_cycles(2);
    @(negedge clk);
    test_mode = 1'b0;
    resume_after_reset(spaces);

    reset_with_full_slices(spaces);
  endtask

  // After a core reset: CONTROL reads 0 once the core runs, then the tiles are enabled again for some traffic
  task automatic resume_after_reset(int spaces[$]);
    wait_core_running();
    reg_expect(REG_CONTROL, 32'h0);
    for (int w = 0; w < 4; w++) begin
      window_shadow[w] = '0;
    end
    select_shadow = '0;
    enable_tiles(8'hFF);
    push_mixed_traffic(spaces, 4, 4);
    finish_traffic(30000);
  endtask

  // Beats and completions in the ingress slices as a core reset begins. Disabled tiles let capsules back up into
  // every cap slice before rst_n falls. The reset then ends for two edges only, at which the ports take beats and
  // completions while the tiles are still in reset, and a second reset begins. Each reset drops what the slices
  // hold (Interface, Core in reset). Anything kept shows as a slice still full after the release, or in the event
  // counters once it reaches its tile.
  task automatic reset_with_full_slices(int spaces[$]);
    int entered;
    int left;
    longint start;
    longint beats_window;
    longint completions_window;

    // Capsules held back at every tile
    push_mixed_traffic(spaces, 6, 4);
    wait_cycles(host_random.range(50, 150));
    enable_tiles(8'h00);
    push_mixed_traffic(spaces, 2, 0);
    start = cycle_count;
    while ((cap_valid & ~cap_ready) != 8'hFF) begin
      @(posedge clk);
      if (cycle_count - start > 400) begin
        fail($sformatf("cap_valid %b cap_ready %b: capsules not held back at every disabled tile", cap_valid,
                       cap_ready));
        break;
      end
    end
    wait_cycles(host_random.range(1, 4));

    // First reset, then two completions a tile for its end
    entered = resets_entered;
    @(posedge clk);
    #(clk_period_ns * 0.52 * 1ns);
    rst_n = 1'b0;
    wait (resets_entered > entered);
    for (int k = 0; k < TILES; k++) begin
      stc_grace[k] = 0;
      for (int c = 0; c < 2; c++) begin
        queue_bad_completion(k, 5'(edge_random.next()), 6'(edge_random.range(1, 63)));
      end
    end
    push_mixed_traffic(spaces, 1, 0);
    wait_cycles(36);

    // rst_n sampled high at two edges, then the second reset
    beats_window = 0;
    completions_window = 0;
    for (int k = 0; k < TILES; k++) begin
      beats_window -= beats_taken[k];
      completions_window -= completions_taken[k];
    end
    entered = resets_entered;
    #(clk_period_ns * 0.4 * 1ns);
    rst_n = 1'b1;
    @(posedge clk);
    @(posedge clk);
    #(clk_period_ns * 0.4 * 1ns);
    rst_n = 1'b0;
    wait (resets_entered > entered);
    for (int k = 0; k < TILES; k++) begin
      beats_window += beats_taken[k];
      completions_window += completions_taken[k];
    end
    note($sformatf("between two resets the ports take %0d capsule beats and %0d storage completions", beats_window,
                   completions_window));
    queue_release_completions();
    push_mixed_traffic(spaces, 1, 0);
    wait_cycles(36);
    #(clk_period_ns * 0.7 * 1ns);
    left = resets_left;
    rst_n = 1'b1;
    wait (resets_left > left);
    resume_after_reset(spaces);
  endtask

  // Until a clk edge two periods before one that follows a pclk rise by at most 0.12 ns. A reset that falls just
  // after it enters the core just after a pclk rise, so the APB side sees it, and drops a request, as late as it can.
  realtime pclk_rise_time = 0;

  always @(posedge pclk) begin
    pclk_rise_time = $realtime;
  end

  task automatic wait_reset_alignment();
    real period;
    real previous;
    real lead;
    @(posedge clk);
    previous = $realtime / 1ns;
    for (int i = 0; i < 2000; i++) begin
      @(posedge clk);
      period = $realtime / 1ns - previous;
      previous = $realtime / 1ns;
      lead = 2.0 * period - (pclk_rise_time / 1ns + 10.0 - $realtime / 1ns);
      if (lead > 0.0 && lead <= 0.12) begin
        return;
      end
    end
    fail("no clk edge found close after a pclk rise");
  endtask

  // An APB reset during an access, then an access in the first cycle after presetn rises
  task automatic apb_reset_during(int phase);
    logic [31:0] data;
    logic [31:0] previous[4];
    logic [127:0] word;
    logic [31:0] written;
    bit slverr;
    bit loaded;
    bit kept;
    int n;
    int i;

    n = background_spaces[0];
    i = host_random.range(0, EXTENTS - 1);
    if (phase == 1) begin
      for (int w = 0; w < 4; w++) begin
        previous[w] = host_random.next();
        reg_write(window_data_address(w), previous[w]);
        window_shadow[w] = previous[w];
      end
      reg_write(REG_WINDOW_SELECT, window_select(n, i));
      select_shadow = window_select(n, i);
    end
    if (phase == 2) begin
      previous[0] = window_shadow[0];
    end
    written = host_random.next();

    fork
      begin
        case (phase)
          0: apb_access(1'b1, REG_CONTROL, 32'h0000_00FF, data, slverr);
          1: apb_access(1'b1, REG_WINDOW_COMMAND, WINDOW_READ, data, slverr);
          default: apb_access(1'b1, REG_WINDOW_DATA0, written, data, slverr);
        endcase
        if (!apb_abandoned) begin
          note($sformatf("APB reset %0d came after its access had ended", phase));
        end
      end
      begin
        if (phase == 0) begin
          #(2.1ns);
        end else begin
          @(posedge pclk);
          @(posedge pclk);
          #(host_random.range(1, 8) * 1ns);
        end
        presetn = 1'b0;
      end
    join

    repeat (4) @(posedge pclk);
    #(3.3ns);
    presetn = 1'b1;

    // First access after the release
    reg_expect(REG_CONTROL, 32'h0000_00FF);
    reg_expect_at_once(REG_ID, ID_VALUE);
    reg_expect_at_once(REG_STATUS, 32'h0);

    if (phase == 1) begin
      word = models[models.size() - 1].read_extent(n, i);
      loaded = 1;
      kept = 1;
      for (int w = 0; w < 4; w++) begin
        reg_read(window_data_address(w), data);
        loaded &= data === word[32*w +: 32];
        kept &= data === previous[w];
        window_shadow[w] = data;
      end
      if (!loaded && !kept) begin
        fail("window data after an abandoned window read is neither the old contents nor the extent");
      end
    end
    if (phase == 2) begin
      reg_read(REG_WINDOW_DATA0, data);
      if (data !== previous[0] && data !== written) begin
        fail($sformatf("WINDOW_DATA0 after an abandoned write is %h, neither %h nor %h", data, previous[0], written));
      end
      window_shadow[0] = data;
    end
  endtask

  task automatic run_apb_reset();
    int space;
    check_registers();
    space = 9;
    build_space(space, 36'(host_random.range(0, 50000)), 8, 20, 80, -1, -1);
    program_spaces('{space});
    background_spaces = '{space};
    set_streams(90, 90, RETURN_RANDOM, 50);
    enable_tiles(8'hFF);
    push_mixed_traffic('{space, space}, 40, 6);
    for (int phase = 0; phase < 3; phase++) begin
      repeat (host_random.range(5, 25)) background_access();
      apb_reset_during(phase);
    end
    for (int i = 0; i < 3; i++) begin
      repeat (host_random.range(2, 6)) background_access();
      apb_pulse_during_answer();
    end
    finish_traffic(40000);

    // Window reads abandoned one pclk cycle in, while every tile keeps the arbiter busy with fetches for blocks past
    // the last extent. A read that waits behind most of the tiles is still waiting when its request falls.
    for (int k = 0; k < TILES; k++) begin
      for (int c = 0; c < 40; c++) begin
        push_command(k, random_opcode(), space, 64'(space_end(space, 7) + 36'(host_random.range(1, 400))),
                     16'(host_random.range(0, 20)), 0, 0);
      end
    end
    wait_cycles(100);
    for (int t = 0; t < 14; t++) begin
      window_abandon(space, host_random.range(0, EXTENTS - 1));
    end
    finish_traffic(40000);
  endtask

  // An APB reset of one pclk cycle while the core answers a write of WINDOW_DATA0, then a read of it at once. The
  // read starts while the acknowledge of the abandoned write is still seen high, and is served normally.
  task automatic apb_pulse_during_answer();
    logic [31:0] data;
    logic [31:0] previous;
    logic [31:0] written;
    previous = window_shadow[0];
    written = host_random.next();
    fork
      begin
        logic [31:0] unused;
        bit unused_error;
        apb_access(1'b1, REG_WINDOW_DATA0, written, unused, unused_error);
      end
      begin
        @(posedge pclk);
        #(1ns);
        presetn = 1'b0;
        @(posedge pclk);
        #(1ns);
        presetn = 1'b1;
      end
    join
    reg_read(REG_WINDOW_DATA0, data);
    if (data !== previous && data !== written) begin
      fail($sformatf("WINDOW_DATA0 after a write cut by a one-cycle APB reset is %h, neither %h nor %h", data,
                     previous, written));
    end
    window_shadow[0] = data;
  endtask

  // A window read of extent i of n abandoned by an APB reset: the data registers hold the extent or what they held
  task automatic window_abandon(int n, int i);
    logic [31:0] data;
    logic [31:0] previous[4];
    logic [127:0] word;
    bit loaded;
    bit kept;
    reg_write(REG_WINDOW_SELECT, window_select(n, i));
    select_shadow = window_select(n, i);
    previous = window_shadow;
    fork
      begin
        logic [31:0] unused;
        bit unused_error;
        apb_access(1'b1, REG_WINDOW_COMMAND, WINDOW_READ, unused, unused_error);
      end
      begin
        @(posedge pclk);
        #(1ns);
        presetn = 1'b0;
      end
    join
    repeat (4) @(posedge pclk);
    #(3.3ns);
    presetn = 1'b1;
    word = models[models.size() - 1].read_extent(n, i);
    loaded = 1;
    kept = 1;
    for (int w = 0; w < 4; w++) begin
      reg_read(window_data_address(w), data);
      loaded &= data === word[32*w +: 32];
      kept &= data === previous[w];
      window_shadow[w] = data;
    end
    if (!loaded && !kept) begin
      fail($sformatf("window data after an abandoned read of namespace %0d extent %0d is neither the old contents nor the extent",
                     n, i));
    end
  endtask

  // Random stalls on every stream, a full scoreboard, bad completions, transfer errors and malformed capsules
  task automatic run_stalls();
    int space_a;
    int space_b;
    int tags_seen;
    longint quiet_since;
    longint last_count;
    longint beats_before;
    longint disabled_at;
    longint beats_at;
    bench_command held;

    space_a = 14;
    space_b = 51;
    build_space(space_a, 36'(host_random.range(0, 5000)), 8, 30, 60, -1, -1);
    build_space(space_b, 36'(host_random.range(0, 5000)), 8, 30, 60, 5, -1);
    program_spaces('{space_a, space_b});
    background_spaces = '{space_a, space_b};
    set_streams(55, 40, RETURN_RANDOM, 35);
    error_percent = 10;
    enable_tiles(8'hFF);

    // Tile 2 fills its scoreboard: no completion is returned while 44 commands wait
    return_hold[2] = 1;
    for (int c = 0; c < 44; c++) begin
      push_random_command(2, space_a, 0, 3, 0, 90, 0, 0);
    end

    // Malformed capsules among good ones in tiles 4 to 7
    for (int k = 4; k < TILES; k++) begin
      for (int c = 0; c < 10; c++) begin
        case (host_random.range(0, 5))
          0: push_malformed(k, host_random.range(1, 3), host_random.range(0, 3));
          1: push_malformed(k, host_random.range(5, 9), host_random.range(0, 3));
          default: ;
        endcase
        push_random_command(k, space_b, 2, 6, 5, 100, host_random.range(0, 3), 20);
      end
      push_malformed(k, 1, 0);
      push_malformed(k, 3, 0);
      push_malformed(k, 5, 0);
      push_random_command(k, space_b, 2, 6, 5, 100, 0, 0);
    end

    // Tiles 0 and 1 with random traffic
    for (int c = 0; c < 16; c++) begin
      push_random_command(0, space_a, 4, 7, 0, 120, host_random.range(0, 3), 0);
      push_random_command(1, space_b, 0, 5, 0, 120, host_random.range(0, 3), 0);
    end

    // Wait until tile 2 stops issuing with all 32 tags held
    quiet_since = cycle_count;
    last_count = descriptors_taken[2];
    while (cycle_count - quiet_since < 300) begin
      wait_cycles(1);
      if (descriptors_taken[2] != last_count) begin
        last_count = descriptors_taken[2];
        quiet_since = cycle_count;
      end
    end
    tags_seen = 0;
    foreach (tile_commands[2][i]) begin
      if (tile_commands[2][i].seen > 0) begin
        tags_seen++;
      end
      if (i < 32 && tile_commands[2][i].seen != tile_commands[2][i].expected) begin
        fail($sformatf("tile 2 command %0d has %0d of %0d descriptors with its scoreboard not yet full", i,
                       tile_commands[2][i].seen, tile_commands[2][i].expected));
      end
    end
    if (tags_seen != 32) begin
      fail($sformatf("tile 2 issued descriptors for %0d commands with no completion returned, expected 32", tags_seen));
    end
    beats_before = beats_taken[2];
    wait_cycles(100);
    if (beats_taken[2] != beats_before || tile_commands[2].size() >= 44) begin
      fail($sformatf("tile 2 still takes capsules with its scoreboard full (%0d commands taken)", tile_commands[2].size()));
    end

    // Bad completions on held tags: no credits, and more credits than outstanding
    held = tile_commands[2][0];
    queue_bad_completion(2, 5'(held.tag), 6'd0);
    queue_bad_completion(2, 5'(held.tag), 6'(held.expected + 1));
    held = tile_commands[2][1];
    queue_bad_completion(2, 5'(held.tag), 6'(held.expected + host_random.range(1, 20)));

    // Tile 3 disabled for a while: it stops at a capsule boundary and takes nothing more
    for (int c = 0; c < 30; c++) begin
      push_random_command(3, space_a, 2, 5, 0, 120, host_random.range(0, 3), 10);
    end
    wait_cycles(host_random.range(40, 80));
    enable_tiles(8'hF7);
    disabled_at = cycle_count;
    wait_cycles(200);
    beats_at = beats_taken[3];
    repeat (8) background_access();
    if (beats_taken[3] != beats_at) begin
      fail($sformatf("tile 3 takes %0d beats while disabled", beats_taken[3] - beats_at));
    end
    foreach (tile_commands[3][i]) begin
      if (tile_commands[3][i].taken_cycle > disabled_at + 40 && tile_commands[3][i].seen > 0) begin
        fail($sformatf("tile 3 issues descriptors for command %0d, taken after it was disabled", i));
      end
    end
    enable_tiles(8'hFF);

    // Tile 2's completions back to back on one tag, one credit at a time, with one transfer error
    tile_commands[2][2].inject_error = 1;
    for (int i = 0; i < 32; i++) begin
      held = tile_commands[2][i];
      while (held.unsent > 0) begin
        queue_completion(2, held, (i % 3 == 0) ? held.unsent : 1);
      end
    end
    unsent[2].delete();
    return_hold[2] = 0;
    wait_drained(40000, 1);

    // Completions for free tags once every tile is idle
    for (int t = 0; t < 4; t++) begin
      queue_bad_completion(2, 5'(host_random.next()), 6'(host_random.range(1, 63)));
      queue_bad_completion(6, 5'(host_random.next()), 6'(host_random.range(1, 63)));
    end
    finish_traffic(4000);
    clear_event(2, EVENT_COMPLETION_ERROR);
    clear_event(5, EVENT_MALFORMED);
    clear_event(0, EVENT_DESCRIPTOR);
    check_event(2, EVENT_COMPLETION_ERROR);
    check_event(5, EVENT_MALFORMED);
    check_event(0, EVENT_DESCRIPTOR);
  endtask

  // A command over extents first to last of n, each whole
  function automatic void push_extents(int k, int n, int first, int last);
    push_command(k, random_opcode(), n, 64'(space_start(n, first)),
                 16'(space_end(n, last) - space_start(n, first)), 0, 0);
  endfunction

  // Installs that pass over held entries, the cache filled to its depth with a run over all of it that ends before
  // the command, an update begun while the install behind that run waits, runs held at a tile's output while their
  // namespace is invalidated, blocks across 2^16 and decode failures in every tile
  task automatic run_cache();
    int space_w;
    int space_m;
    int space_q;
    int lengths[$];
    int m_lengths[$];
    logic [35:0] m_first;
    int depth;
    int held;
    int taken;
    int waited;
    logic [63:0] slba;
    logic [35:0] last;

    // Extents of W of at most 32 blocks, so that a whole extent is one descriptor, from just below block 2^16 to
    // past it
    space_w = 26;
    space_m = 41;
    space_q = 53;
    for (int i = 0; i < 12; i++) begin
      lengths.push_back(host_random.range(20, 32));
    end
    build_space_lengths(space_w, 36'h1_0000 - 36'(host_random.range(60, 150)), lengths, -1, -1);

    // Extent 1 of M ends on an odd block and extent 2 on an even one, so that a step past a run of the two that
    // mixed both ends would skip a block
    for (int i = 0; i < 4; i++) begin
      m_lengths.push_back(host_random.range(20, 60));
    end
    m_lengths[2] = m_lengths[2] | 1;
    m_first = 36'(host_random.range(0, 50000));
    if (((m_first + 36'(m_lengths[0] + m_lengths[1])) & 36'd1) == 36'd1) begin
      m_first = m_first + 36'd1;
    end
    build_space_lengths(space_m, m_first, m_lengths, -1, -1);
    build_space(space_q, 36'(host_random.range(0, 50000)), 8, 20, 32, -1, -1);
    program_spaces('{space_w, space_m, space_q});
    background_spaces = '{space_w, space_m, space_q};
    set_streams(100, 100, RETURN_AT_ONCE, 100);
    for (int k = 0; k < TILES; k++) begin
      miss_exact[k] = 0;
    end
    enable_tiles(8'hFF);

    // From a cold cache, extents 0 to 7 of Q and then extent 1 of M fill the entries in order, and the pointer
    // wraps to entry 0. A run over Q's first five extents is held in the splitter while extent 2 of M is
    // installed, so that install passes over the held entries to entry 5. A command from extent 1 of M into
    // extent 3 then finds a run whose higher extent sits in the lower entry.
    for (int k = 0; k < TILES; k++) begin
      push_extents(k, space_q, 0, 7);
      push_extents(k, space_m, 1, 1);
    end
    wait_drained(20000, 0);
    for (int k = 0; k < TILES; k++) begin
      dsc_ready_low[k] = 1;
      push_extents(k, space_q, 0, 4);
    end
    wait_cycles(100);
    for (int k = 0; k < TILES; k++) begin
      push_extents(k, space_m, 2, 2);
    end
    wait_cycles(300);
    for (int k = 0; k < TILES; k++) begin
      dsc_ready_low[k] = 0;
    end
    wait_drained(20000, 0);
    for (int k = 0; k < TILES; k++) begin
      slba = 64'(space_start(space_m, 1) + 36'(host_random.range(0, 5)));
      last = space_start(space_m, 3) + 36'(host_random.range(0, 5));
      push_command(k, random_opcode(), space_m, slba, 16'(last - slba[35:0]), 0, 0);
    end
    wait_drained(20000, 0);

    // One command for each extent of W from 0 up, which replaces every cache entry
    for (int k = 0; k < TILES; k++) begin
      for (int i = 0; i < CACHE_DEPTH; i++) begin
        push_extents(k, space_w, i, i);
      end
    end
    wait_drained(20000, 0);

    // A run over every entry that stops before the next extent. Its fetch must wait while the splitter holds them
    // all.
    for (int k = 0; k < TILES; k++) begin
      dsc_ready_low[k] = 1;
      slba = 64'(space_start(space_w, 0) + 36'(host_random.range(0, 5)));
      last = space_start(space_w, CACHE_DEPTH) + 36'(host_random.range(0, 5));
      push_command(k, random_opcode(), space_w, slba, 16'(last - slba[35:0]), 0, 0);
    end
    wait_cycles(400);
    for (int k = 0; k < TILES; k++) begin
      dsc_ready_low[k] = 0;
    end
    wait_drained(20000, 0);
    for (int k = 0; k < TILES; k++) begin
      push_command(k, random_opcode(), space_m, 64'(space_start(space_m, 0)), 16'(host_random.range(0, 15)), 0, 0);
    end
    wait_drained(20000, 0);

    // The same run again, with the begin of W landing while every tile's install of the next extent waits for a
    // free entry. The clear wins over that install, so the end of the command must use the extent as rewritten
    // after the acknowledge. A plain invalidate of W first lets the nine commands below replace every entry.
    update_begin(space_w);
    update_end(space_w);
    for (int k = 0; k < TILES; k++) begin
      for (int i = 0; i < CACHE_DEPTH; i++) begin
        push_extents(k, space_w, i, i);
      end
    end
    wait_drained(20000, 0);
    versioned = 1;
    for (int k = 0; k < TILES; k++) begin
      dsc_ready_low[k] = 1;
      slba = 64'(space_start(space_w, 0) + 36'(host_random.range(0, 5)));
      last = space_start(space_w, CACHE_DEPTH) + 36'(host_random.range(0, 5));
      push_command(k, random_opcode(), space_w, slba, 16'(last - slba[35:0]), 0, 0);
    end
    wait_cycles(300);
    reg_write(REG_UPDATE_BEGIN, 32'(space_w));
    under_update[space_w] = 1;
    reg_expect(REG_UPDATE_STATUS, 32'h3);

    // Only the waiting extent is rewritten. Its old copy must be dropped and its fetch held until the end, so every
    // descriptor of W from here on, the held runs included, must match the new table.
    pending_model = copy_model(models[models.size() - 1]);
    layout[space_w][CACHE_DEPTH][95:72] = layout[space_w][CACHE_DEPTH][95:72] ^ 24'(host_random.range(1, 24'hFF_FFFF));
    pending_model.write_extent(space_w, CACHE_DEPTH, layout[space_w][CACHE_DEPTH]);
    models.push_back(copy_model(pending_model));
    first_version[space_w] = models.size() - 1;
    last_version[space_w] = models.size() - 1;
    for (int k = 0; k < TILES; k++) begin
      dsc_ready_low[k] = 0;
    end
    wait_invalidate_done();

    // The restarted miss installs the extent again once the update ends
    for (int j = 0; j < TILES; j++) begin
      cache[j].invalidate(space_w);
      cache[j].cached[space_w][CACHE_DEPTH] = 1;
    end
    window_write(space_w, CACHE_DEPTH, layout[space_w][CACHE_DEPTH]);
    update_end(space_w);
    reg_expect(REG_UPDATE_STATUS, 32'h0);
    wait_drained(20000, 0);
    versioned = 0;

    // One tile at a time, the last descriptor of a run looked up before the begin waits in the tile's output
    // register (tiles 0 to 3) or its skid register (tiles 4 to 7), with a run of M behind it. The top's slice
    // holds two descriptors, so the run is made that much longer, and its extents are cached first so that it is
    // one run. The invalidate stays pending until dsc_ready rises.
    for (int k = 0; k < TILES; k++) begin
      depth = 2;
      held = depth + 1 + k / 4;
      push_extents(k, space_w, 2, 1 + held);
      wait_drained(20000, 0);
      dsc_ready_low[k] = 1;
      taken = tile_commands[k].size();
      push_extents(k, space_w, 2, 1 + held);
      push_command(k, random_opcode(), space_m, 64'(space_start(space_m, 0) + 36'(host_random.range(0, 3))),
                   16'(host_random.range(0, 15)), 0, 0);
      waited = 0;
      while (tile_commands[k].size() < taken + 2 && waited < 2000) begin
        wait_cycles(1);
        waited++;
      end
      if (tile_commands[k].size() < taken + 2) begin
        fail($sformatf("tile %0d has not taken its two commands after 2000 cycles", k));
      end
      wait_cycles(400);
      reg_write(REG_UPDATE_BEGIN, 32'(space_w));
      under_update[space_w] = 1;
      reg_expect(REG_UPDATE_STATUS, 32'h3);
      reg_expect(REG_UPDATE_STATUS, 32'h3);
      dsc_ready_low[k] = 0;
      wait_invalidate_done();
      for (int j = 0; j < TILES; j++) begin
        cache[j].invalidate(space_w);
      end
      under_update[space_w] = 0;
      reg_write(REG_UPDATE_END, 32'(space_w));
      reg_expect(REG_UPDATE_STATUS, 32'h0);
    end

    // Decode failures and commands across block 2^16 in every tile
    for (int k = 0; k < TILES; k++) begin
      push_decode_errors(k, space_w);
      push_extents(k, space_w, host_random.range(0, 3), host_random.range(5, 11));
    end
    finish_traffic(30000);
  endtask

  // Every scoreboard filled with completions held: exactly 32 commands issue, the rest wait for a tag
  task automatic fill_scoreboards(int n);
    int base[TILES];
    int issued;
    longint quiet_since;
    longint last_count;
    longint total;
    logic [63:0] slba;
    logic [35:0] last;
    bench_command held;

    for (int k = 0; k < TILES; k++) begin
      base[k] = tile_commands[k].size();
      return_hold[k] = 1;
      for (int c = 0; c < TAGS + 4; c++) begin
        slba = 64'(space_start(n, 0) + 36'(host_random.range(0, int'(space_end(n, 6) - space_start(n, 0)))));
        last = slba[35:0] + 36'(host_random.range(32, 90));
        if (last > space_end(n, 7)) begin
          last = space_end(n, 7);
        end
        push_command(k, random_opcode(), n, slba, 16'(last - slba[35:0]), 0, 0);
      end
    end

    // Until no tile has issued a descriptor for 300 cycles
    quiet_since = cycle_count;
    last_count = 0;
    while (cycle_count - quiet_since < 300) begin
      wait_cycles(1);
      total = 0;
      for (int k = 0; k < TILES; k++) begin
        total += descriptors_taken[k];
      end
      if (total != last_count) begin
        last_count = total;
        quiet_since = cycle_count;
      end
    end
    for (int k = 0; k < TILES; k++) begin
      issued = 0;
      for (int i = base[k]; i < tile_commands[k].size(); i++) begin
        if (tile_commands[k][i].seen > 0) begin
          issued++;
        end
        if (i < base[k] + TAGS && tile_commands[k][i].seen != tile_commands[k][i].expected) begin
          fail($sformatf("tile %0d command %0d has %0d of %0d descriptors with its scoreboard not yet full", k, i,
                         tile_commands[k][i].seen, tile_commands[k][i].expected));
        end
        if (i >= base[k] + TAGS && tile_commands[k][i].seen != 0) begin
          fail($sformatf("tile %0d command %0d issues descriptors with 32 commands outstanding", k, i));
        end
      end
      if (issued != TAGS) begin
        fail($sformatf("tile %0d issued descriptors for %0d commands with no completion returned, expected 32", k,
                       issued));
      end
    end

    // Completions back to back, one credit at a time for most commands
    for (int k = 0; k < TILES; k++) begin
      for (int i = base[k]; i < base[k] + TAGS && i < tile_commands[k].size(); i++) begin
        held = tile_commands[k][i];
        while (held.unsent > 0) begin
          queue_completion(k, held, (i % 3 == 0) ? held.unsent : 1);
        end
      end
      unsent[k].delete();
      return_hold[k] = 0;
    end
    wait_drained(20000, 1);
  endtask

  // A backlog of completion entries in every tile, released at once
  task automatic merge_backlog(int n);
    int i;
    logic [35:0] first;
    logic [35:0] last;

    set_streams(100, 0, RETURN_AT_ONCE, 100);
    for (int k = 0; k < TILES; k++) begin
      for (int c = 0; c < 28; c++) begin
        i = host_random.range(0, 7);
        first = space_start(n, i) + 36'(host_random.range(0, int'(space_end(n, i) - space_start(n, i))));
        last = first + 36'(host_random.range(0, 31));
        if (last > space_end(n, i)) begin
          last = space_end(n, i);
        end
        push_command(k, random_opcode(), n, 64'(first), 16'(last - first), 0, 0);
      end
    end
    wait_entries_only(20000);
    for (int s = 0; s < STREAMS; s++) begin
      previous_tile[s] = -1;
      cqe_ready_percent[s] = 100;
    end
    merge_check = 1;
    wait_drained(20000, 0);
    merge_check = 0;
    note($sformatf("%0d entries checked against the round robin of a full backlog", rotations_checked));
  endtask

  // One command of a single descriptor in tile k, followed until it is done and its entry has had time to reach
  // the merge
  task automatic complete_single(int k, int n);
    int index;
    int waited;
    logic [35:0] first;
    index = tile_commands[k].size();
    first = space_start(n, 0) + 36'(host_random.range(0, 20));
    push_command(k, random_opcode(), n, 64'(first), 16'(host_random.range(0, 10)), 0, 0);
    waited = 0;
    while ((tile_commands[k].size() <= index || !command_done(tile_commands[k][index])) && waited < 5000) begin
      wait_cycles(1);
      waited++;
    end
    if (waited >= 5000) begin
      fail($sformatf("tile %0d: command not done after 5000 cycles", k));
    end
    wait_cycles(50);
  endtask

  // Round robin after an entry that was alone at the merge. With cqe_ready low, the stream's output slice takes
  // two entries of tile w, and a third of w and one of w + 1 then wait at the merge together, where w + 1 must
  // win. An entry of w + 2 passes first, so that the merge does not start from w + 1.
  task automatic merge_probe(int n, int s, int w);
    int tile_w;
    int tile_next;
    int want[$];
    tile_w = 4 * s + w;
    tile_next = 4 * s + (w + 1) % 4;
    set_streams(100, 100, RETURN_AT_ONCE, 100);
    complete_single(4 * s + (w + 2) % 4, n);
    wait_drained(5000, 0);
    cqe_ready_percent[s] = 0;
    complete_single(tile_w, n);
    complete_single(tile_w, n);
    fork
      complete_single(tile_w, n);
      complete_single(tile_next, n);
    join
    probe_tiles[s].delete();
    probe_record[s] = 1;
    cqe_ready_percent[s] = 100;
    wait_drained(5000, 0);
    probe_record[s] = 0;
    want = '{tile_w, tile_w, tile_next, tile_w};
    if (probe_tiles[s] != want) begin
      fail($sformatf("stream %0d: entries came from tiles %p, expected %p", s, probe_tiles[s], want));
    end
  endtask

  // Full scoreboards twice, a merge of held-up entries, and every event counter cleared
  task automatic run_scoreboard();
    int space_s;

    space_s = 30;
    build_space(space_s, 36'(host_random.range(0, 50000)), 8, 40, 90, -1, -1);
    program_spaces('{space_s});
    background_spaces = '{space_s};
    set_streams(100, 100, RETURN_RANDOM, 60);
    enable_tiles(8'hFF);
    fill_scoreboards(space_s);
    fill_scoreboards(space_s);
    merge_backlog(space_s);
    merge_probe(space_s, 0, host_random.range(0, 3));
    merge_probe(space_s, 1, host_random.range(0, 3));
    finish_traffic(20000);

    // Counters cleared while every tile is idle, then events of every kind
    for (int k = 0; k < TILES; k++) begin
      for (int e = 0; e < EVENTS; e++) begin
        reg_write(event_address(k, e), host_random.next());
        expected_events[k][e] = 0;
      end
    end
    set_streams(90, 90, RETURN_RANDOM, 60);
    for (int k = 0; k < TILES; k++) begin
      queue_bad_completion(k, 5'(host_random.next()), 6'(host_random.range(1, 63)));
    end
    wait_cycles(40);
    for (int k = 0; k < TILES; k++) begin
      push_malformed(k, host_random.range(1, 3), 0);
      push_command(k, 8'h00, space_s, 64'(space_start(space_s, 0)), 16'd3, 0, 0);
      for (int c = 0; c < 3; c++) begin
        push_random_command(k, space_s, 0, 7, 0, 80, host_random.range(0, 3), 0);
      end
    end
    finish_traffic(20000);
  endtask

`ifdef RESET_SKEW
  // Release of the core reset with one tile's cap and stc synchronizer copies an edge ahead of the core's copy or
  // behind it. The run forces those copies' inputs and watches the tile's own ports, so it is built only with
  // RESET_SKEW defined: the bench that sign-off runs, on RTL and on netlists, reaches nothing inside the design.
  localparam int SKEW_TILE = 0;

  typedef struct {
    logic [132:0] data;
    longint cycle;
  } probe_item_t;

  bit probing = 0;
  probe_item_t probe_beats[$];
  probe_item_t probe_completions[$];
  int beats_at_pins;
  int beats_at_tile;
  int completions_at_pins;
  int completions_at_tile;
  longint first_beat_cycle;
  longint first_completion_cycle;

  function automatic string probe_text(bit beat, logic [132:0] data);
    if (beat) begin
      return $sformatf("capsule beat (cap_last %b, cap_qid %h, cap_data %h)", data[132], data[131:128], data[127:0]);
    end
    return $sformatf("storage completion %h", data[31:0]);
  endfunction

  // An arrival at the tile is matched with the oldest beat or completion taken at the pins. Those taken before the
  // match were lost in the slice.
  function automatic void arrive(bit beat, ref probe_item_t taken[$], input logic [132:0] got);
    int found;
    found = -1;
    foreach (taken[i]) begin
      if (taken[i].data === got && found < 0) begin
        found = i;
      end
    end
    if (found < 0) begin
      fail($sformatf("tile %0d: %s reaches the tile, but its pins took none such", SKEW_TILE, probe_text(beat, got)));
      return;
    end
    for (int i = 0; i < found; i++) begin
      fail($sformatf("tile %0d: %s, taken at the pins at edge %0d of those that sample rst_n high, never reached the tile",
                     SKEW_TILE, probe_text(beat, taken[0].data), taken[0].cycle - reset_left_cycle + 2));
      void'(taken.pop_front());
    end
    void'(taken.pop_front());
  endfunction

  // Beats and completions taken at the skewed tile's pins against those that reach the tile's own ports
  function automatic void probe_skewed_tile();
    probe_item_t item;
    if (!probing) begin
      return;
    end

    // Pins
    item.cycle = cycle_count;
    if (cap_valid[SKEW_TILE] === 1'b1 && cap_ready[SKEW_TILE] === 1'b1) begin
      if (beats_at_pins == 0) begin
        first_beat_cycle = cycle_count;
      end
      beats_at_pins++;
      item.data = {cap_last[SKEW_TILE], cap_qid[4*SKEW_TILE +: 4], cap_data[128*SKEW_TILE +: 128]};
      probe_beats.push_back(item);
    end
    if (stc_valid[SKEW_TILE] === 1'b1 && stc_ready[SKEW_TILE] === 1'b1) begin
      if (completions_at_pins == 0) begin
        first_completion_cycle = cycle_count;
      end
      completions_at_pins++;
      item.data = 133'(stc_data[32*SKEW_TILE +: 32]);
      probe_completions.push_back(item);
    end

    // Tile ports
    if (dut.g_tile[SKEW_TILE].u_tile.cap_valid === 1'b1 && dut.g_tile[SKEW_TILE].u_tile.cap_ready === 1'b1) begin
      beats_at_tile++;
      arrive(1, probe_beats, {dut.g_tile[SKEW_TILE].u_tile.cap_last, dut.g_tile[SKEW_TILE].u_tile.cap_qid,
                              dut.g_tile[SKEW_TILE].u_tile.cap_data});
    end
    if (dut.g_tile[SKEW_TILE].u_tile.stc_valid === 1'b1 && dut.g_tile[SKEW_TILE].u_tile.stc_ready === 1'b1) begin
      completions_at_tile++;
      arrive(0, probe_completions, 133'(dut.g_tile[SKEW_TILE].u_tile.stc_data));
    end
  endfunction

  task automatic hold_copies_low();
    force dut.g_port_reset[SKEW_TILE].u_west_reset_sync.reset_in_n = 1'b0;
    force dut.g_port_reset[SKEW_TILE].u_east_reset_sync.reset_in_n = 1'b0;
    skew_input_n = 1'b0;
  endtask

  task automatic raise_copies();
    force dut.g_port_reset[SKEW_TILE].u_west_reset_sync.reset_in_n = 1'b1;
    force dut.g_port_reset[SKEW_TILE].u_east_reset_sync.reset_in_n = 1'b1;
    skew_input_n = 1'b1;
  endtask

  task automatic free_copies();
    release dut.g_port_reset[SKEW_TILE].u_west_reset_sync.reset_in_n;
    release dut.g_port_reset[SKEW_TILE].u_east_reset_sync.reset_in_n;
  endtask

  // Capsules that fail decode on their opcode or namespace, which need no extent table and still complete in order
  function automatic void push_decode_failures(int per_tile, int max_gap);
    logic [7:0] opcode;
    logic [31:0] nsid;
    for (int c = 0; c < per_tile; c++) begin
      for (int k = 0; k < TILES; k++) begin
        opcode = host_random.chance(30) ? 8'(host_random.range(3, 255)) : random_opcode();
        nsid = host_random.chance(50) ? 32'h0 : 32'(host_random.range(65, 100000));
        push_capsule(k, make_sqe(opcode, nsid, host_random.wide(), 16'(host_random.next())), 4'(host_random.next()),
                     host_random.range(0, max_gap), 10);
      end
    end
  endfunction

  // One core reset in mid-traffic whose release reaches the skewed copies a clk period before rst_n rises (late = 0)
  // or after it (late = 1). Both copies are held low by force from inside the reset, so that their entry into it
  // is not moved. A capsule and storage completions wait at every tile from then on.
  task automatic skewed_reset(bit late);
    string order;
    int entered;
    int left;
    longint expected_edge;

    order = late ? "after" : "before";
    push_decode_failures(4, 3);
    wait_cycles(host_random.range(20, 60));
    entered = resets_entered;
    @(posedge clk);
    #(clk_period_ns * 0.37 * 1ns);
    rst_n = 1'b0;
    wait (resets_entered > entered);
    hold_copies_low();
    skew_tile = SKEW_TILE;
    queue_release_completions();
    if (late) begin
      stc_grace[SKEW_TILE]++;
    end
    push_decode_failures(1, 0);

    // A beat taken at the pins just before the reset can still reach the tile two edges after it begins
    wait_cycles(4);
    probe_beats.delete();
    probe_completions.delete();
    beats_at_pins = 0;
    beats_at_tile = 0;
    completions_at_pins = 0;
    completions_at_tile = 0;
    first_beat_cycle = -1;
    first_completion_cycle = -1;
    probing = 1;
    wait_cycles(6);

    @(posedge clk);
    #(clk_period_ns * 0.61 * 1ns);
    if (!late) begin
      raise_copies();
    end
    @(posedge clk);
    #(clk_period_ns * 0.61 * 1ns);
    left = resets_left;
    rst_n = 1'b1;
    note($sformatf("rst_n rises; tile %0d's cap and stc copies see it a clk period %s", SKEW_TILE, order));
    @(posedge clk);
    #(clk_period_ns * 0.61 * 1ns);
    if (late) begin
      raise_copies();
    end
    wait (resets_left > left);
    wait_cycles(8);
    expected_edge = skew_left_cycle + 1;
    free_copies();
    skew_tile = -1;

    // CONTROL is 0 after the reset, so the slices keep what they took until the tiles are enabled
    wait_core_running();
    reg_expect(REG_CONTROL, 32'h0);
    for (int w = 0; w < 4; w++) begin
      window_shadow[w] = '0;
    end
    select_shadow = '0;
    enable_tiles(8'hFF);
    push_decode_failures(4, 3);
    wait_drained(10000, 0);
    for (int e = 0; e < EVENTS; e++) begin
      check_event(SKEW_TILE, e);
    end
    probing = 0;

    note($sformatf("copies released an edge %s the core's: %0d capsule beats and %0d storage completions taken at tile %0d's pins, %0d and %0d reached the tile",
                   order, beats_at_pins, completions_at_pins, SKEW_TILE, beats_at_tile, completions_at_tile));
    if (beats_at_tile != beats_at_pins || completions_at_tile != completions_at_pins) begin
      fail($sformatf("tile %0d: %0d capsule beats and %0d storage completions taken at its pins never reached it, with its copies released an edge %s the core's",
                     SKEW_TILE, beats_at_pins - beats_at_tile, completions_at_pins - completions_at_tile, order));
    end
    if (first_beat_cycle != expected_edge || first_completion_cycle != expected_edge) begin
      fail($sformatf("tile %0d: first capsule beat taken at edge %0d and first storage completion at edge %0d of those that sample rst_n high, expected both at edge %0d",
                     SKEW_TILE, first_beat_cycle - reset_left_cycle + 2, first_completion_cycle - reset_left_cycle + 2,
                     expected_edge - reset_left_cycle + 2));
    end
  endtask

  task automatic run_reset_skew();
    set_streams(100, 80, RETURN_AT_ONCE, 100);
    enable_tiles(8'hFF);
    skewed_reset(0);
    skewed_reset(1);
  endtask
`endif

  // Main sequence
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    verbose = $test$plusargs("verbose");
    host_random = new(64'(seed));
    edge_random = new(64'(seed) + 64'd7777);
    for (int k = 0; k < TILES; k++) begin
      parser[k] = new();
      cache[k] = new();
      presenting[k] = 0;
      head_armed[k] = 0;
      gap_left[k] = 0;
      dsc_ready_percent[k] = 100;
      dsc_ready_low[k] = 0;
      return_hold[k] = 0;
      stc_grace[k] = 0;
      miss_exact[k] = 1;
      last_activity[k] = 0;
      beats_taken[k] = 0;
      descriptors_taken[k] = 0;
      completions_taken[k] = 0;
    end
    for (int s = 0; s < STREAMS; s++) begin
      cqe_ready_percent[s] = 100;
      entries_taken[s] = 0;
      previous_tile[s] = -1;
      probe_record[s] = 0;
    end
    for (int n = 0; n < NAMESPACES; n++) begin
      first_version[n] = 1;
      last_version[n] = 1;
      under_update[n] = 0;
      for (int i = 0; i < EXTENTS; i++) begin
        layout[n][i] = '0;
      end
    end
    pending_model = new();
    models.push_back(pending_model);
    pending_model = null;
    flush_core();

    note($sformatf("run %s, seed %0d, clk period %0.4f ns", test_name, seed, clk_period_ns));
    start_up();
    case (test_name)
      "workload": run_workload();
      "miss": run_miss();
      "update": run_update();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "stalls": run_stalls();
      "cache": run_cache();
      "scoreboard": run_scoreboard();
`ifdef RESET_SKEW
      "reset_skew": run_reset_skew();
`endif
      default: fail($sformatf("unknown run %s", test_name));
    endcase

    if (!drained()) begin
      fail($sformatf("traffic left at the end:%s", pending_text()));
    end
    note($sformatf("%0d commands, %0d + %0d completion entries, %0d cycles, %0d APB accesses over %0d pclk cycles",
                   command_count, entries_taken[0], entries_taken[1], cycle_count, apb_accesses, apb_cycles));
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
