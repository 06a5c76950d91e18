// Self-checking bench of one scp_tile against scp_ref_pkg
`timescale 1ns/1ps

module scp_tile_tb;
  import scp_ref_pkg::*;

  // Tile ports
  logic         clk;
  logic         rst_n;
  logic         rst_n_next;
  logic         cap_valid;
  logic         cap_ready;
  logic [127:0] cap_data;
  logic         cap_last;
  logic [3:0]   cap_qid;
  logic         dsc_valid;
  logic         dsc_ready;
  logic [127:0] dsc_data;
  logic         stc_valid;
  logic         stc_ready;
  logic [31:0]  stc_data;
  logic         miss_req_valid;
  logic         miss_req_ready;
  logic [5:0]   miss_req_ns;
  logic [1:0]   miss_req_group;
  logic         miss_rsp_valid;
  logic [127:0] miss_rsp_data;
  logic         cqe_valid;
  logic         cqe_ready;
  logic [127:0] cqe_data;
  logic [2:0]   tile_id;
  logic         ctl_enable;
  logic         inv_valid;
  logic [5:0]   inv_ns;
  logic         inv_ack;
  logic         evt_capsule;
  logic         evt_descriptor;
  logic         evt_malformed;
  logic         evt_command_error;
  logic         evt_miss;
  logic         evt_completion_error;
  logic         scan_en;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;

  scp_tile dut (.*);

  localparam int CACHE_DEPTH = 9;

  // One command as the bench follows it
  class tb_command;
    scp_ref_command pred;
    scp_ref_command old_pred;
    tb_command ahead;
    int taken_edge;
    int in_flight_at_take;
    int tag;
    int next;
    int first_valid_edge;
    int last_edge;
    int dsc_edges[$];
    bit finished;

    function new();
      old_pred = null;
      ahead = null;
      tag = -1;
      next = 0;
      first_valid_edge = -1;
      last_edge = -1;
      finished = 0;
    endfunction
  endclass

  typedef struct {
    logic [127:0] data;
    logic last;
    logic [3:0] qid;
    int gap;
  } beat_t;

  typedef struct {
    int raw_beats;
    logic [7:0] opc;
    logic [31:0] nsid;
    logic [63:0] slba;
    logic [15:0] nlb;
    int qid;
    int gap_pct;
    int cid;
  } capsule_request_t;

  typedef enum int {INV_NOW, INV_AFTER_BEAT} inv_trigger_e;

  // Run settings
  string test_name;
  int seed;
  real period_ns;
  int max_edges;
  bit trace;

  // Model and bench state
  scp_ref_model tbl;
  scp_ref_model old_tbl;
  scp_ref_capsule_parser parser;
  scp_ref_scoreboard sb;
  tb_command lookup_q[$];
  tb_command cqe_q[16][$];
  tb_command tag_owner[32];
  tb_command by_cid[int];
  tb_command last_valid;
  int unreturned[32];
  bit hold_cid[int];
  bit error_cid[int];
  int ext_slot[64][$];
  tb_command kept_by_cid[int];
  bit keep_commands;
  int fetch_log[$];
  int in_flight;
  int cid_next;
  int errors;
  int edge_count;

  // Port drivers
  beat_t cap_tx[$];
  capsule_request_t cap_requests[$];
  logic [31:0] stc_tx[$];
  int dsc_ready_pct;
  int cqe_ready_pct;
  bit dsc_force_low;
  bit cqe_force_low;
  int stc_pct;
  int stc_max_credits;
  int stc_error_pct;
  int miss_ready_pct;
  int rsp_first_min;
  int rsp_first_max;
  int rsp_gap_pct;
  int rsp_gap_max;
  bit rsp_noise;
  bit miss_ready_allow;
  bit updating[64];

  assign miss_req_ready = miss_ready_allow && !updating[miss_req_ns];

  // Fetch in flight
  bit rsp_active;
  int rsp_count;
  int rsp_gap;
  int rsp_ns;
  int rsp_group;
  logic [127:0] rsp_beats[4];
  int last_req_ns;
  int last_req_group;
  bit restart_needed[64];
  int g3_done_edge[64];
  int fetches;

  // Invalidate
  bit inv_request;
  int inv_request_ns;
  inv_trigger_e inv_trigger;
  int inv_trigger_beat;
  int inv_trigger_group;
  int inv_delay;
  bit inv_armed;
  bit inv_pending;
  bit inv_fired;
  int inv_pending_ns;
  bit upd_active[64];
  int acks;
  int acks_while_stalled;

  // Reset tracking
  bit rst_q1;
  bit handshakes_allowed;
  bit in_window_q;
  int reset_end_edge;
  bit expect_capsule_after_reset;

  // Enable tracking
  int ctl_low_edge;

  // Events: expected and seen
  int exp_capsule, seen_capsule;
  int exp_descriptor, seen_descriptor;
  int exp_malformed, seen_malformed;
  int exp_command_error, seen_command_error;
  int exp_miss, seen_miss;
  int exp_completion_error, seen_completion_error;

  // Figures
  int last_dsc_ready_low_edge;
  int last_miss_edge;
  int last_inv_edge;
  bit measure;
  int measured_capsules;
  int capsule_first_edge;
  int capsule_last_edge;
  int descriptor_gaps;
  int descriptor_gap_sum;
  int latency_max;
  int latency_count;
  int measured_commands;
  int measured_qualified;
  int misses_while_measuring;

  // Random stimulus functions
  function automatic int urand(int lo, int hi);
    return (hi <= lo) ? lo : int'($urandom_range(hi, lo));
  endfunction

  function automatic bit chance(int pct);
    return int'($urandom_range(99, 0)) < pct;
  endfunction

  function automatic logic [127:0] rand128();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [63:0] rand64();
    return {$urandom, $urandom};
  endfunction

  // Failure report
  function automatic void fail(string msg);
    errors++;
    $display("BENCH FAIL edge %0d: %s", edge_count, msg);
    if (errors >= 10) begin
      $display("BENCH FAIL (%0d errors, stopped)", errors);
      $finish;
    end
  endfunction

  // Extent table layout
  function automatic logic [127:0] unused_extent();
    logic [127:0] e;
    e = rand128();
    e[127] = 1'b0;
    return e;
  endfunction

  // Same boundaries, new base and target
  function automatic void renew(int n);
    logic [127:0] e;
    for (int i = 0; i < 16; i++) begin
      e = tbl.read_extent(n, i);
      old_tbl.write_extent(n, i, e);
      if (e[127]) begin
        e[111:72] = {$urandom, 8'($urandom)};
        e[119:112] = e[119:112] ^ 8'(urand(1, 255));
        e[125:120] = 6'($urandom);
      end else begin
        e = unused_extent();
      end
      tbl.write_extent(n, i, e);
    end
  endfunction

  // Update begin for n: table renewed and the bench starts to accept both mappings
  function automatic void start_update(int n);
    renew(n);
    updating[n] = 1'b1;
    upd_active[n] = 1'b1;
    foreach (lookup_q[k]) begin
      if (int'(lookup_q[k].pred.ns) == n) begin
        lookup_q[k].old_pred = lookup_q[k].pred;
        lookup_q[k].pred = tbl.predict(lookup_q[k].pred.sqe, lookup_q[k].pred.queue);
      end
    end
  endfunction

  // Checks and bookkeeping at one edge, on the values sampled at it
  function automatic void bench_reset();
    lookup_q.delete();
    for (int q = 0; q < 16; q++) begin
      cqe_q[q].delete();
    end
    for (int t = 0; t < 32; t++) begin
      tag_owner[t] = null;
      unreturned[t] = 0;
    end
    by_cid.delete();
    sb.reset();
    parser.reset();
    last_valid = null;
    in_flight = 0;
    last_req_ns = -1;
    last_req_group = -1;
    rsp_active = 0;
    inv_pending = 0;
    inv_fired = 0;
    inv_armed = 0;
    for (int n = 0; n < 64; n++) begin
      upd_active[n] = 0;
      restart_needed[n] = 0;
    end
    exp_capsule = seen_capsule;
    exp_descriptor = seen_descriptor;
    exp_malformed = seen_malformed;
    exp_command_error = seen_command_error;
    exp_miss = seen_miss;
    exp_completion_error = seen_completion_error;
    cap_tx.delete();
    cap_requests.delete();
  endfunction

  function automatic void check_capsule_beat();
    beat_result_e r;
    tb_command c;
    check_capsule_start();
    r = parser.push(cap_data, cap_last, cap_qid);
    if (r == BEAT_MALFORMED) begin
      exp_malformed++;
    end
    if (r != BEAT_GOOD) begin
      return;
    end
    c = new();
    c.pred = tbl.predict(parser.sqe, parser.queue);
    if (upd_active[c.pred.ns] && !c.pred.decode_error) begin
      c.old_pred = old_tbl.predict(parser.sqe, parser.queue);
    end
    c.taken_edge = edge_count;
    if (keep_commands) begin
      kept_by_cid[int'(c.pred.cid)] = c;
    end
    in_flight++;
    c.in_flight_at_take = in_flight;
    exp_capsule++;
    cqe_q[c.pred.queue].push_back(c);
    by_cid[int'(c.pred.cid)] = c;
    if (c.pred.decode_error) begin
      exp_command_error++;
    end else begin
      c.ahead = last_valid;
      last_valid = c;
      if (c.pred.descriptors.size() == 0) begin
        c.finished = 1;
      end
      lookup_q.push_back(c);
    end
    if (measure) begin
      if (measured_capsules == 4) begin
        capsule_first_edge = edge_count;
      end
      capsule_last_edge = edge_count;
      measured_capsules++;
    end
  endfunction

  // A new capsule may not start once ctl_enable has been low for a few edges
  function automatic void check_capsule_start();
    if (parser.beat == 0 && !parser.discarding && ctl_low_edge >= 0 && edge_count >= ctl_low_edge + 3) begin
      fail($sformatf("capsule started at a handshake while ctl_enable has been low since edge %0d", ctl_low_edge));
    end
  endfunction

  function automatic string dsc_text(logic [127:0] d);
    return $sformatf("dev %h tgt %h cnt %0d tag %0d w %0d last %0d q %0d buf %h", d[39:0], d[47:40], d[52:48],
                     d[57:53], d[58], d[59], d[63:60], d[127:64]);
  endfunction

  function automatic void check_descriptor();
    tb_command c;
    logic [127:0] seen;
    logic [127:0] want;
    bit ok;
    int tag;
    string other;
    while (lookup_q.size() > 0 && lookup_q[0].finished) begin
      void'(lookup_q.pop_front());
    end
    exp_descriptor++;
    if (lookup_q.size() == 0) begin
      fail($sformatf("descriptor with no command waiting: %s", dsc_text(dsc_data)));
      return;
    end
    c = lookup_q[0];
    tag = int'(dsc_tag(dsc_data));
    seen = dsc_with_tag(dsc_data, 5'd0);
    want = c.pred.descriptors[c.next];
    ok = (seen == want);
    if (!ok && c.old_pred != null) begin
      ok = (seen == c.old_pred.descriptors[c.next]);
    end
    if (!ok) begin
      other = "";
      if (c.old_pred != null) begin
        other = {"\n  or old   ", dsc_text(c.old_pred.descriptors[c.next])};
      end
      fail($sformatf("descriptor %0d of CID %h (NSID %0d SLBA %0d NLB %0d)\n  seen     %s\n  expected %s%s", c.next,
                     c.pred.cid, c.pred.nsid, c.pred.slba, c.pred.nlb, dsc_text(dsc_data), dsc_text(want), other));
    end
    if (c.tag < 0) begin
      if (tag_owner[tag] != null) begin
        fail($sformatf("tag %0d given to CID %h while CID %h still holds it", tag, c.pred.cid,
                       tag_owner[tag].pred.cid));
      end
      c.tag = tag;
      tag_owner[tag] = c;
      void'(sb.allocate(tag));
    end else if (tag != c.tag) begin
      fail($sformatf("descriptor of CID %h has tag %0d, earlier ones %0d", c.pred.cid, tag, c.tag));
    end
    sb.issue(c.tag);
    unreturned[c.tag]++;
    if (c.next == 0) begin
      note_latency(c);
    end else if (measure && last_dsc_ready_low_edge < c.last_edge) begin
      descriptor_gaps++;
      descriptor_gap_sum += edge_count - c.last_edge;
    end
    c.last_edge = edge_count;
    c.dsc_edges.push_back(edge_count);
    c.next++;
    if (c.next == c.pred.descriptors.size()) begin
      c.finished = 1;
      sb.finish(c.tag);
    end
  endfunction

  function automatic void note_first_valid();
    foreach (lookup_q[k]) begin
      if (!lookup_q[k].finished) begin
        if (lookup_q[k].next == 0 && lookup_q[k].first_valid_edge < 0) begin
          lookup_q[k].first_valid_edge = edge_count;
        end
        return;
      end
    end
  endfunction

  // Hit latency, for commands that hit with a free descriptor port and the commands ahead gone
  function automatic void note_latency(tb_command c);
    int latency;
    bit qualified;
    latency = c.first_valid_edge - c.taken_edge;
    // The workload counts every command; elsewhere the commands ahead must be gone when the last beat is taken
    qualified = c.first_valid_edge == edge_count && last_dsc_ready_low_edge < c.taken_edge &&
                last_miss_edge < c.taken_edge - 8 && last_inv_edge < c.taken_edge - 8 &&
                reset_end_edge < c.taken_edge - 8 && c.in_flight_at_take <= 30 &&
                (c.ahead == null || (c.ahead.finished && c.ahead.last_edge <= c.taken_edge + (measure ? 5 : 0)));
    if (measure) begin
      measured_commands++;
      if (qualified) begin
        measured_qualified++;
      end
    end
    if (!qualified) begin
      return;
    end
    latency_count++;
    if (trace) begin
      $display("edge %0d: hit latency %0d for CID %h, taken at %0d, %0d in flight", edge_count, latency, c.pred.cid,
               c.taken_edge, c.in_flight_at_take);
    end
    if (latency > latency_max) begin
      latency_max = latency;
    end
    if (latency > 7) begin
      fail($sformatf("hit latency %0d edges for CID %h (last beat at edge %0d)", latency, c.pred.cid, c.taken_edge));
    end
  endfunction

  function automatic void check_completion_entry();
    tb_command c;
    int q;
    int dw0;
    logic [7:0] sc;
    logic [127:0] want;
    q = int'(cqe_queue(cqe_data));
    if (cqe_q[q].size() == 0) begin
      fail($sformatf("completion entry %h for queue %0d with no command waiting", cqe_data, q));
      return;
    end
    c = cqe_q[q].pop_front();
    in_flight--;
    for (int k = 0; k < lookup_q.size(); k++) begin
      if (lookup_q[k] == c) begin
        lookup_q.delete(k);
        break;
      end
    end
    dw0 = c.pred.decode_error ? 0 : c.pred.descriptors.size();
    sc = c.pred.status;
    if (!c.pred.decode_error) begin
      if (!c.finished || c.next != c.pred.descriptors.size()) begin
        fail($sformatf("completion entry of CID %h after %0d of %0d descriptors", c.pred.cid, c.next,
                       c.pred.descriptors.size()));
      end
      if (c.tag >= 0) begin
        if (!sb.done(c.tag)) begin
          fail($sformatf("completion entry of CID %h (tag %0d) with %0d transfers not back", c.pred.cid, c.tag,
                         sb.outstanding(c.tag)));
        end
        if (!c.pred.range_stop) begin
          sc = sb.status[c.tag];
        end
        sb.release_tag(c.tag);
        tag_owner[c.tag] = null;
      end
      if (c.pred.range_stop && g3_done_edge[c.pred.ns] <= c.taken_edge) begin
        fail($sformatf("range status for CID %h without a fetch of group 3 of namespace %0d after it", c.pred.cid,
                       c.pred.ns));
      end
    end
    want = c.pred.cqe(tile_id, sb.next_sqhd(q), sc, dw0);
    if (cqe_data !== want) begin
      fail($sformatf("completion entry of CID %h queue %0d\n  seen     %h\n  expected %h", c.pred.cid, q, cqe_data,
                     want));
    end
    by_cid.delete(int'(c.pred.cid));
  endfunction

  function automatic void check_storage_completion();
    if (!sb.complete(stc_data)) begin
      exp_completion_error++;
    end
  endfunction

  // A fetch is justified while some waiting command still has a block that this group or a later one covers
  function automatic bit fetch_needed(int n, int g);
    tb_command c;
    for (int k = 0; k < lookup_q.size(); k++) begin
      c = lookup_q[k];
      if (int'(c.pred.ns) != n) begin
        continue;
      end
      if (c.pred.range_stop) begin
        return 1;
      end
      for (int i = c.next; i < c.pred.descriptors.size(); i++) begin
        if (tbl.covering_group(n, c.pred.first_block + 36'(64'(c.pred.descriptors[i][127:64] - c.pred.prp1) >> 12))
            >= g) begin
          return 1;
        end
      end
    end
    return 0;
  endfunction

  function automatic void check_fetch_request();
    int n;
    int g;
    n = int'(miss_req_ns);
    g = int'(miss_req_group);
    exp_miss++;
    fetches++;
    fetch_log.push_back(4 * n + g);
    if (updating[n]) begin
      fail($sformatf("fetch of namespace %0d accepted while under update", n));
    end
    if (g != 0 && (restart_needed[n] || last_req_ns != n || last_req_group != g - 1)) begin
      fail($sformatf("fetch of namespace %0d group %0d after namespace %0d group %0d%s", n, g, last_req_ns,
                     last_req_group, restart_needed[n] ? " and an invalidate" : ""));
    end
    if (!fetch_needed(n, g)) begin
      fail($sformatf("fetch of namespace %0d group %0d that no waiting command needs", n, g));
    end
    if (g == 0) begin
      restart_needed[n] = 0;
    end
    if (measure) begin
      misses_while_measuring++;
    end
    last_req_ns = n;
    last_req_group = g;
    rsp_active = 1;
    rsp_count = 0;
    rsp_ns = n;
    rsp_group = g;
    for (int j = 0; j < 4; j++) begin
      rsp_beats[j] = tbl.read_extent(n, 4 * g + j);
    end
    rsp_gap = urand(rsp_first_min, rsp_first_max);
  endfunction

  function automatic void note_invalidate();
    int n;
    n = int'(inv_ns);
    if (inv_pending) begin
      fail("bench sent a second invalidate before the acknowledge");
    end
    inv_fired = 0;
    inv_pending = 1;
    inv_pending_ns = n;
    restart_needed[n] = 1;
  endfunction

  function automatic void note_acknowledge();
    if (!inv_pending) begin
      fail("inv_ack with no invalidate waiting");
      return;
    end
    inv_pending = 0;
    acks++;
    upd_active[inv_pending_ns] = 0;
    foreach (lookup_q[k]) begin
      if (int'(lookup_q[k].pred.ns) == inv_pending_ns) begin
        lookup_q[k].old_pred = null;
      end
    end
  endfunction

  function automatic void check_events();
    seen_capsule += int'(evt_capsule);
    seen_descriptor += int'(evt_descriptor);
    seen_malformed += int'(evt_malformed);
    seen_command_error += int'(evt_command_error);
    seen_miss += int'(evt_miss);
    seen_completion_error += int'(evt_completion_error);
    check_pulses("evt_capsule", seen_capsule, exp_capsule);
    check_pulses("evt_descriptor", seen_descriptor, exp_descriptor);
    check_pulses("evt_malformed", seen_malformed, exp_malformed);
    check_pulses("evt_command_error", seen_command_error, exp_command_error);
    check_pulses("evt_miss", seen_miss, exp_miss);
    check_pulses("evt_completion_error", seen_completion_error, exp_completion_error);
  endfunction

  // A pulse never comes before its event
  function automatic void check_pulses(string name, int seen, int expected);
    if (seen > expected) begin
      fail($sformatf("%s: %0d pulses for %0d events so far", name, seen, expected));
    end
  endfunction

  function automatic void events_settled();
    if (seen_capsule != exp_capsule || seen_descriptor != exp_descriptor || seen_malformed != exp_malformed ||
        seen_command_error != exp_command_error || seen_miss != exp_miss ||
        seen_completion_error != exp_completion_error) begin
      fail({$sformatf("event counts seen/expected: capsule %0d/%0d descriptor %0d/%0d malformed %0d/%0d",
                      seen_capsule, exp_capsule, seen_descriptor, exp_descriptor, seen_malformed, exp_malformed),
            $sformatf(" command_error %0d/%0d miss %0d/%0d completion_error %0d/%0d", seen_command_error,
                      exp_command_error, seen_miss, exp_miss, seen_completion_error, exp_completion_error)});
    end
  endfunction

  function automatic void trace_edge();
    string line;
    line = "";
    if (cap_valid && cap_ready) line = {line, $sformatf(" cap(last %0d q %0d)", cap_last, cap_qid)};
    if (dsc_valid && dsc_ready) line = {line, " dsc(", dsc_text(dsc_data), ")"};
    if (dsc_valid && !dsc_ready) line = {line, " dsc-wait"};
    if (stc_valid && stc_ready) begin
      line = {line, $sformatf(" stc(tag %0d credits %0d status %h)", stc_data[4:0], stc_data[13:8], stc_data[23:16])};
    end
    if (cqe_valid && cqe_ready) line = {line, $sformatf(" cqe(%h)", cqe_data)};
    if (miss_req_valid && miss_req_ready) begin
      line = {line, $sformatf(" fetch(ns %0d group %0d)", miss_req_ns, miss_req_group)};
    end
    if (miss_rsp_valid) line = {line, " beat"};
    if (inv_valid) line = {line, $sformatf(" inv(%0d)", inv_ns)};
    if (inv_ack) line = {line, " ack"};
    if (line != "") $display("edge %0d:%s", edge_count, line);
  endfunction

  function automatic logic [5:0] evt_bits();
    return {evt_capsule, evt_descriptor, evt_malformed, evt_command_error, evt_miss, evt_completion_error};
  endfunction

  function automatic bit outputs_unknown();
    return $isunknown({cap_ready, dsc_valid, stc_ready, miss_req_valid, cqe_valid, inv_ack, evt_capsule,
                       evt_descriptor, evt_malformed, evt_command_error, evt_miss, evt_completion_error, scan_out});
  endfunction

  function automatic void monitor();
    bit in_window;
    edge_count++;
    if (edge_count > max_edges) begin
      fail("watchdog: run too long");
      $display("BENCH FAIL");
      $finish;
    end
    in_window = edge_count >= 2 && !rst_q1;
    rst_q1 = rst_n;
    handshakes_allowed = edge_count >= 2 && !in_window;
    if (edge_count < 2) begin
      return;
    end

    if (outputs_unknown()) begin
      fail("unknown value on a control output");
    end
    // scan_out is not checked for a value: the RTL drives it low, while in a
    // netlist with scan chains it carries each chain's last flop even with
    // scan_en low.

    // In reset: no handshake, no pulse
    if (in_window) begin
      if (!in_window_q) begin
        bench_reset();
      end
      in_window_q = 1;
      if (cap_ready || dsc_valid || stc_ready || cqe_valid || miss_req_valid || inv_ack || evt_capsule ||
          evt_descriptor || evt_malformed || evt_command_error || evt_miss || evt_completion_error) begin
        fail({$sformatf("in reset: cap_ready %b dsc_valid %b stc_ready %b cqe_valid %b", cap_ready, dsc_valid,
                        stc_ready, cqe_valid),
              $sformatf(" miss_req_valid %b inv_ack %b evt %b", miss_req_valid, inv_ack, evt_bits())});
      end
      return;
    end
    if (in_window_q) begin
      reset_end_edge = edge_count;
      in_window_q = 0;
    end
    if (!stc_ready && edge_count >= reset_end_edge + 2) begin
      fail("stc_ready low outside reset");
    end
    if (!ctl_enable) begin
      if (ctl_low_edge < 0) begin
        ctl_low_edge = edge_count;
      end
    end else begin
      ctl_low_edge = -1;
    end
    if (!dsc_ready) begin
      last_dsc_ready_low_edge = edge_count;
    end
    if (miss_req_valid || rsp_active) begin
      last_miss_edge = edge_count;
    end
    if (inv_valid || inv_pending) begin
      last_inv_edge = edge_count;
    end

    // Fetch port: nothing new before the fourth beat
    if (rsp_active && miss_req_valid) begin
      fail($sformatf("miss_req_valid while %0d beats of the last fetch are still to come", 4 - rsp_count));
    end
    if (miss_rsp_valid) begin
      if (!rsp_active) begin
        fail("bench drove a response beat with no fetch");
      end else begin
        rsp_count++;
        if (rsp_count == 4) begin
          rsp_active = 0;
          if (rsp_group == 3) begin
            g3_done_edge[rsp_ns] = edge_count;
          end
        end
      end
    end
    if (miss_req_valid && miss_req_ready) begin
      if ($isunknown({miss_req_ns, miss_req_group})) begin
        fail("unknown fetch request fields");
      end
      check_fetch_request();
    end

    // Completion entries before the completions of this edge
    if (cqe_valid && cqe_ready) begin
      if ($isunknown(cqe_data)) begin
        fail("unknown completion entry");
      end
      check_completion_entry();
    end
    if (dsc_valid) begin
      note_first_valid();
    end
    if (dsc_valid && dsc_ready) begin
      if ($isunknown(dsc_data)) begin
        fail("unknown descriptor");
      end
      check_descriptor();
    end
    if (stc_valid && stc_ready) begin
      check_storage_completion();
    end
    if (cap_valid && cap_ready) begin
      if (expect_capsule_after_reset) begin
        expect_capsule_after_reset = 0;
        if (edge_count > reset_end_edge + 2) begin
          fail($sformatf("first capsule beat after reset taken at edge %0d, reset over at edge %0d", edge_count,
                         reset_end_edge));
        end
      end
      check_capsule_beat();
    end

    // Invalidate and acknowledge
    if (inv_ack) begin
      note_acknowledge();
    end
    if (inv_valid) begin
      note_invalidate();
    end

    check_events();
    if (trace) begin
      trace_edge();
    end
  endfunction

  // Next values of the bench-driven inputs
  logic         cap_valid_n;
  logic [127:0] cap_data_n;
  logic         cap_last_n;
  logic [3:0]   cap_qid_n;
  logic         stc_valid_n;
  logic [31:0]  stc_data_n;
  logic         miss_rsp_valid_n;
  logic [127:0] miss_rsp_data_n;
  logic         inv_valid_n;
  logic [5:0]   inv_ns_n;

  function automatic void drive_capsules();
    bit taken;
    while (cap_tx.size() < 8 && cap_requests.size() > 0) begin
      expand_request();
    end
    taken = cap_valid && cap_ready && handshakes_allowed;
    cap_valid_n = cap_valid;
    if (taken) begin
      void'(cap_tx.pop_front());
      cap_valid_n = 0;
    end
    if (cap_tx.size() == 0) begin
      cap_valid_n = 0;
      return;
    end
    if (cap_valid_n) begin
      return;
    end
    if (cap_tx[0].gap > 0) begin
      cap_tx[0].gap--;
      return;
    end
    cap_valid_n = 1;
    cap_data_n = cap_tx[0].data;
    cap_last_n = cap_tx[0].last;
    cap_qid_n = cap_tx[0].qid;
  endfunction

  function automatic bit return_allowed(int t);
    tb_command c;
    c = tag_owner[t];
    if (c == null || unreturned[t] == 0) begin
      return 0;
    end
    return !hold_cid.exists(int'(c.pred.cid));
  endfunction

  function automatic void drive_completions();
    int candidates[$];
    int t;
    int credits;
    logic [7:0] status;
    tb_command c;
    stc_valid_n = stc_valid;
    if (stc_valid && stc_ready && handshakes_allowed) begin
      stc_valid_n = 0;
    end
    if (stc_valid_n) begin
      return;
    end
    if (stc_tx.size() > 0) begin
      stc_valid_n = 1;
      stc_data_n = stc_tx.pop_front();
      return;
    end
    if (!chance(stc_pct)) begin
      return;
    end
    for (int k = 0; k < 32; k++) begin
      if (return_allowed(k)) begin
        candidates.push_back(k);
      end
    end
    if (candidates.size() == 0) begin
      return;
    end
    t = candidates[urand(0, candidates.size() - 1)];
    c = tag_owner[t];
    credits = urand(1, (unreturned[t] < stc_max_credits) ? unreturned[t] : stc_max_credits);
    status = 8'h00;
    if (!c.pred.range_stop && error_cid.exists(int'(c.pred.cid)) && chance(stc_error_pct)) begin
      status = 8'(urand(1, 255));
    end
    unreturned[t] -= credits;
    stc_valid_n = 1;
    stc_data_n = stc_pack(5'(t), 6'(credits), status);
    stc_data_n[7:5] = 3'($urandom);
    stc_data_n[15:14] = 2'($urandom);
    stc_data_n[31:24] = 8'($urandom);
  endfunction

  function automatic void drive_fetch_response();
    miss_rsp_valid_n = 0;
    miss_rsp_data_n = rsp_noise ? rand128() : miss_rsp_data;

    // Beats in reset must be ignored
    if (!rst_n && rsp_noise) begin
      miss_rsp_valid_n = 1'($urandom);
      return;
    end
    if (!rsp_active || rsp_count >= 4) begin
      return;
    end
    if (rsp_gap > 0) begin
      rsp_gap--;
      return;
    end
    miss_rsp_valid_n = 1;
    miss_rsp_data_n = rsp_beats[rsp_count];
    rsp_gap = chance(rsp_gap_pct) ? urand(1, rsp_gap_max) : 0;
  endfunction

  function automatic void drive_invalidate();
    inv_valid_n = 0;
    inv_ns_n = rsp_noise ? 6'($urandom) : inv_ns;
    if (!inv_request) begin
      return;
    end
    if (inv_trigger == INV_AFTER_BEAT && !inv_armed) begin
      if (miss_rsp_valid && rsp_ns == inv_request_ns && rsp_count == inv_trigger_beat && handshakes_allowed &&
          (inv_trigger_group < 0 || rsp_group == inv_trigger_group)) begin
        inv_armed = 1;
      end else begin
        return;
      end
    end
    if (inv_delay > 0) begin
      inv_delay--;
      return;
    end
    inv_request = 0;
    inv_armed = 0;
    inv_fired = 1;
    start_update(inv_request_ns);
    inv_valid_n = 1;
    inv_ns_n = 6'(inv_request_ns);
  endfunction

  always @(posedge clk) begin
    monitor();
    drive_capsules();
    drive_completions();
    drive_fetch_response();
    drive_invalidate();
    cap_valid <= cap_valid_n;
    cap_data <= cap_data_n;
    cap_last <= cap_last_n;
    cap_qid <= cap_qid_n;
    stc_valid <= stc_valid_n;
    stc_data <= stc_data_n;
    miss_rsp_valid <= miss_rsp_valid_n;
    miss_rsp_data <= miss_rsp_data_n;
    inv_valid <= inv_valid_n;
    inv_ns <= inv_ns_n;
    dsc_ready <= !dsc_force_low && chance(dsc_ready_pct);
    cqe_ready <= !cqe_force_low && chance(cqe_ready_pct);
    miss_ready_allow <= chance(miss_ready_pct);

    // Scenarios set rst_n_next, and rst_n follows at the next edge. Written directly from a scenario task, rst_n
    // reached the gates of a netlist that uses it combinationally one edge late.
    rst_n <= rst_n_next;
  end

  // Clock
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0666;
    end
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  function automatic void expand_request();
    capsule_request_t request;
    logic [511:0] sqe;
    beat_t beat;
    request = cap_requests.pop_front();
    if (request.raw_beats > 0) begin
      for (int k = 0; k < request.raw_beats; k++) begin
        beat.data = rand128();
        beat.last = (k == request.raw_beats - 1);
        beat.qid = 4'(request.qid);
        beat.gap = 0;
        cap_tx.push_back(beat);
      end
      return;
    end
    sqe = sqe_pack(request.opc, 16'(request.cid), request.nsid, rand64(), request.slba, request.nlb,
                   {rand128(), rand128(), rand128(), rand128()});
    for (int k = 0; k < 4; k++) begin
      beat.data = sqe[128*k +: 128];
      beat.last = (k == 3);
      beat.qid = (k == 0) ? 4'(request.qid) : 4'($urandom);
      beat.gap = chance(request.gap_pct) ? urand(1, 3) : 0;
      cap_tx.push_back(beat);
    end
  endfunction

  // Scenario steps, all at the falling edge
  class tile_scenario;

    // count extents of n in block order from first, holes of up to hole_max blocks at hole_pct, slots shuffled
    function automatic void layout(int n, int count, int len_min, int len_max, int hole_pct, int hole_max,
                                   bit shuffle, logic [35:0] first);
      int perm[16];
      int j;
      int t;
      int len;
      logic [35:0] b;
      logic [127:0] e;
      for (int i = 0; i < 16; i++) begin
        perm[i] = i;
      end
      if (shuffle) begin
        for (int i = 15; i > 0; i--) begin
          j = urand(0, i);
          t = perm[i];
          perm[i] = perm[j];
          perm[j] = t;
        end
      end
      for (int i = 0; i < 16; i++) begin
        tbl.write_extent(n, i, unused_extent());
      end
      ext_slot[n].delete();
      b = first;
      for (int k = 0; k < count; k++) begin
        if (k > 0 && chance(hole_pct)) begin
          b = b + 36'(urand(1, hole_max));
        end
        len = urand(len_min, len_max);
        e = extent_pack(1'b1, 6'(urand(0, 63)), b, b + 36'(len) - 36'd1, {$urandom, 8'($urandom)}, 8'($urandom));
        e[126] = 1'($urandom);
        tbl.write_extent(n, perm[k], e);
        ext_slot[n].push_back(perm[k]);
        b = b + 36'(len);
      end
    endfunction

    function automatic logic [35:0] ext_lo(int n, int k);
      return extent_start(tbl.read_extent(n, ext_slot[n][k]));
    endfunction

    function automatic logic [35:0] ext_hi(int n, int k);
      return extent_end(tbl.read_extent(n, ext_slot[n][k]));
    endfunction

    // Capsules are queued as requests and turned into beats by the driver
    function automatic int send_capsule(logic [7:0] opc, logic [31:0] nsid, logic [63:0] slba, logic [15:0] nlb,
                                        int qid, int gap_pct = 0, bit hold = 0, bit errors_ok = 0);
      capsule_request_t request;
      request.raw_beats = 0;
      request.opc = opc;
      request.nsid = nsid;
      request.slba = slba;
      request.nlb = nlb;
      request.qid = qid;
      request.gap_pct = gap_pct;
      request.cid = cid_next;
      cid_next = (cid_next + 1) % 65536;
      if (hold) begin
        hold_cid[request.cid] = 1;
      end
      if (errors_ok) begin
        error_cid[request.cid] = 1;
      end
      cap_requests.push_back(request);
      return request.cid;
    endfunction

    task automatic cycles(int count);
      repeat (count) @(negedge clk);
    endtask


    // A read or write of namespace index n
    function automatic int send_command(int n, logic [35:0] slba, int blocks, int qid, int gap_pct = 0, bit hold = 0,
                                        bit errors_ok = 0);
      return send_capsule(chance(50) ? 8'h01 : 8'h02, 32'(n + 1), 64'(slba), 16'(blocks - 1), qid, gap_pct, hold,
                          errors_ok);
    endfunction

    // Beats with cap_last where asked, as a malformed or good capsule
    function automatic void send_raw(int beats, int qid);
      capsule_request_t request;
      request = '{default: 0};
      request.raw_beats = beats;
      request.qid = qid;
      cap_requests.push_back(request);
    endfunction

    // A command inside namespace n's extents of up to max_blocks, sometimes running into a hole
    function automatic int send_random(int n, int max_blocks, int qid, int gap_pct, bit errors_ok);
      int k;
      logic [35:0] lo;
      logic [35:0] hi;
      k = urand(0, ext_slot[n].size() - 1);
      lo = ext_lo(n, k);
      hi = ext_hi(n, k);
      return send_command(n, lo + 36'(urand(0, int'(hi - lo))), urand(1, max_blocks), qid, gap_pct, 0, errors_ok);
    endfunction

    function automatic bit idle();
      bit empty;
      empty = cap_tx.size() == 0 && cap_requests.size() == 0 && !rsp_active && !inv_pending && !inv_request &&
              !inv_fired && stc_tx.size() == 0 && !stc_valid && parser.beat == 0 && !parser.discarding;
      for (int q = 0; q < 16; q++) begin
        empty &= cqe_q[q].size() == 0;
      end
      foreach (lookup_q[k]) begin
        empty &= lookup_q[k].finished;
      end
      return empty;
    endfunction

    task automatic wait_until_idle(int timeout = 20000);
      int waited;
      waited = 0;
      while (!idle()) begin
        @(negedge clk);
        waited++;
        if (waited > timeout) begin
          fail($sformatf("not idle after %0d cycles: %0d beats to send, %0d commands looked up, fetch %0d, inv %0d",
                         timeout, cap_tx.size(), lookup_q.size(), rsp_active, inv_pending));
          for (int q = 0; q < 16; q++) begin
            if (cqe_q[q].size() > 0) begin
              $display("  queue %0d: %0d entries due, head CID %h tag %0d next %0d of %0d", q, cqe_q[q].size(),
                       cqe_q[q][0].pred.cid, cqe_q[q][0].tag, cqe_q[q][0].next, cqe_q[q][0].pred.descriptors.size());
            end
          end
          $display("BENCH FAIL");
          $finish;
        end
      end
      cycles(16);
      events_settled();
    endtask

    // Commands taken so far complete, whatever is still to be sent
    task automatic wait_commands_done(int timeout);
      int waited;
      bit busy;
      waited = 0;
      busy = 1;
      while (busy) begin
        busy = rsp_active || stc_tx.size() > 0;
        for (int q = 0; q < 16; q++) begin
          busy |= cqe_q[q].size() > 0;
        end
        if (busy) begin
          cycles(1);
          waited++;
          if (waited > timeout) begin
            fail("commands taken before ctl_enable fell did not complete");
            return;
          end
        end
      end
    endtask

    task automatic wait_cond_descriptor_valid(int timeout);
      int waited;
      waited = 0;
      while (!dsc_valid) begin
        @(negedge clk);
        waited++;
        if (waited > timeout) begin
          fail("no descriptor offered");
          return;
        end
      end
    endtask

    // Until a new fetch of namespace n, group g has been accepted
    task automatic wait_request(int n, int g, int timeout);
      int waited;
      int start;
      waited = 0;
      start = fetches;
      while (!(fetches > start && last_req_ns == n && last_req_group == g)) begin
        cycles(1);
        waited++;
        if (waited > timeout) begin
          fail($sformatf("no fetch of namespace %0d group %0d", n, g));
          return;
        end
      end
    endtask

    task automatic wait_ack(int timeout = 5000);
      int waited;
      waited = 0;
      while (inv_pending || inv_request || inv_fired) begin
        @(negedge clk);
        waited++;
        if (waited > timeout) begin
          fail("no inv_ack");
          $display("BENCH FAIL");
          $finish;
        end
      end
    endtask

    // Invalidate n now or after a response beat, then end the update some cycles after the acknowledge
    task automatic invalidate(int n, inv_trigger_e trigger = INV_NOW, int beat = 4, int delay = 0, int end_after = 5);
      inv_request_ns = n;
      inv_trigger = trigger;
      inv_trigger_group = -1;
      inv_trigger_beat = beat;
      inv_delay = delay;
      inv_request = 1;
      wait_ack();
      cycles(end_after);
      updating[n] = 0;
    endtask

    task automatic release_all_holds();
      hold_cid.delete();
    endtask

    // Reset in mid-traffic, stale completions during and after it, and a capsule offered as it ends
    task automatic reset_pulse(int low_cycles, int n, bit stall);
      int dsc_pct;
      int cqe_pct;
      int miss_pct;
      dsc_pct = dsc_ready_pct;
      cqe_pct = cqe_ready_pct;
      miss_pct = miss_ready_pct;

      // Outputs left waiting, then every ready high while in reset
      if (stall) begin
        dsc_force_low = 1;
        cqe_force_low = 1;
        miss_ready_pct = 0;
        cycles(urand(4, 12));
      end
      @(negedge clk);
      rst_n_next = 0;
      rsp_noise = 1;
      dsc_force_low = 0;
      cqe_force_low = 0;
      dsc_ready_pct = 100;
      cqe_ready_pct = 100;
      miss_ready_pct = 100;
      cycles(2);
      stc_tx.push_back(stc_pack(5'($urandom), 6'(urand(1, 63)), 8'h00));
      stc_tx.push_back(stc_pack(5'($urandom), 6'(urand(1, 4)), 8'h00));
      cycles(low_cycles - 3);
      rsp_noise = 0;
      stc_tx.push_back(stc_pack(5'($urandom), 6'(urand(1, 4)), 8'h00));
      void'(send_random(n, 40, urand(0, 15), 0, 0));
      expect_capsule_after_reset = 1;
      @(negedge clk);
      rst_n_next = 1;
      dsc_ready_pct = dsc_pct;
      cqe_ready_pct = cqe_pct;
      miss_ready_pct = miss_pct;
    endtask

    // Namespaces with misses over all four groups, holes and range stops
    task automatic setup_misses();
      for (int n = 0; n < 8; n++) begin
        layout(n, urand(6, 16), 8, 200, 25, 60, 1, 36'(urand(0, 100)));
      end
    endtask

    task automatic warm(int n);
      for (int k = 0; k < ext_slot[n].size(); k++) begin
        void'(send_command(n, ext_lo(n, k), 1, k % 16));
      end
      wait_until_idle();
    endtask

    // Runs
    task automatic run_workload();
      int n;
      int k;
      int head_blocks;
      int tail_blocks;
      logic [35:0] cut;
      for (n = 0; n < 2; n++) begin
        layout(n, 4, 64, 64, 0, 1, 1, 36'(urand(0, 1000)));
      end
      warm(0);
      warm(1);
      rsp_noise = 0;
      measure = 1;
      for (int i = 0; i < 400; i++) begin
        n = urand(0, 1);
        k = urand(0, 2);
        cut = ext_hi(n, k);
        head_blocks = urand(1, 64);
        tail_blocks = urand(1, 64);
        void'(send_command(n, cut - 36'(head_blocks - 1), head_blocks + tail_blocks, urand(0, 15)));
      end
      while (cap_tx.size() > 0 || cap_requests.size() > 0) begin
        cycles(1);
      end
      cycles(12);
      measure = 0;
      wait_until_idle();
      if (misses_while_measuring != 0) begin
        fail($sformatf("%0d fetches in the workload, expected all hits", misses_while_measuring));
      end
      if (measured_qualified != measured_commands || measured_commands != 400) begin
        fail($sformatf("%0d of %0d workload commands measured for hit latency", measured_qualified, measured_commands));
      end
    endtask

    task automatic run_misses();
      int n;
      setup_misses();

      // Each group reached from a cold start, one command at a time
      for (int g = 0; g < 4; g++) begin
        for (n = 0; n < 8; n++) begin
          for (int k = 0; k < ext_slot[n].size(); k++) begin
            if (ext_slot[n][k] / 4 == g) begin
              void'(send_command(n, ext_lo(n, k) + 36'(urand(0, int'(ext_hi(n, k) - ext_lo(n, k)))), urand(1, 40),
                                 urand(0, 15)));
              wait_until_idle();
              break;
            end
          end
        end
      end

      // Range stop with nothing issued: a block past the last extent
      n = 2;
      void'(send_command(n, ext_hi(n, ext_slot[n].size() - 1) + 36'd5, 10, 3));
      void'(send_command(n, 36'h0_FFFF_FF00, 4, 3));
      wait_until_idle();

      // Range stop after some descriptors, returns held: the tag stays busy
      n = 3;
      void'(send_command(n, ext_hi(n, ext_slot[n].size() - 1) - 36'd40, 100, 5, 0, 1));
      for (int i = 0; i < 40; i++) begin
        void'(send_random(urand(0, 7), 50, urand(0, 15), 20, 0));
      end
      cycles(600);
      release_all_holds();
      wait_until_idle();

      // Range stop found while the run ahead of it is still held at a stalled descriptor port
      layout(9, 2, 120, 120, 0, 1, 1, 36'd500);
      dsc_force_low = 1;
      void'(send_command(9, 36'd600, 200, 6));
      cycles(250);
      dsc_force_low = 0;
      wait_until_idle();

      // Random misses with gaps and slow fetch acceptance
      rsp_gap_pct = 40;
      rsp_gap_max = 4;
      rsp_first_max = 6;
      miss_ready_pct = 60;
      dsc_ready_pct = 80;
      stc_pct = 50;
      stc_max_credits = 4;
      for (int i = 0; i < 150; i++) begin
        void'(send_random(urand(0, 7), urand(1, 200), urand(0, 15), 20, 0));
        if (chance(10)) begin
          cycles(urand(10, 100));
        end
      end
      wait_until_idle();
    endtask

    task automatic run_span16();
      layout(0, 16, 256, 256, 0, 1, 0, 36'd0);
      layout(1, 16, 100, 400, 0, 1, 1, 36'd1000);
      layout(2, 16, 4096, 4096, 0, 1, 1, 36'd0);

      // Over all 16 extents from a cold start and again from a warm one
      void'(send_command(0, 36'd0, 4096, 0));
      wait_until_idle();
      void'(send_command(0, 36'd0, 4096, 1));
      wait_until_idle();
      void'(send_command(1, ext_lo(1, 0) + 36'd7, int'(ext_hi(1, 15) - ext_lo(1, 0)) - 9, 2));
      void'(send_command(0, 36'd17, 4000, 2));
      wait_until_idle();

      // Largest command, with stalls on the descriptor port
      dsc_ready_pct = 70;
      stc_pct = 40;
      stc_max_credits = 63;
      void'(send_command(2, 36'd0, 65536, 4));
      void'(send_command(1, ext_lo(1, 3), int'(ext_hi(1, 12) - ext_lo(1, 3)) + 1, 5));
      wait_until_idle(40000);
    endtask

    // Invalidate n at a response beat of one of its fetches; dsc_ready stays low until the acknowledge or a time-out
    task automatic invalidate_at_beat(int n, int group, int beat, int delay, int low_limit);
      int waited;
      inv_request_ns = n;
      inv_trigger = INV_AFTER_BEAT;
      inv_trigger_group = group;
      inv_trigger_beat = beat;
      inv_delay = delay;
      inv_request = 1;
      dsc_force_low = 1;
      waited = 0;
      while (inv_request || inv_fired || (inv_pending && waited < low_limit)) begin
        if (!inv_request && !inv_fired) begin
          waited++;
        end
        cycles(1);
      end
      if (!inv_pending) begin
        acks_while_stalled++;
      end
      dsc_force_low = 0;
      wait_ack();
      cycles(urand(0, 12));
      updating[n] = 0;
      wait_until_idle();
    endtask

    function automatic int slot_in_group(int n, int g);
      int picks[$];
      for (int k = 0; k < ext_slot[n].size(); k++) begin
        if (ext_slot[n][k] / 4 == g) begin
          picks.push_back(k);
        end
      end
      return picks[urand(0, picks.size() - 1)];
    endfunction

    task automatic run_invalidate();
      int n;
      int k;
      for (n = 0; n < 6; n++) begin
        layout(n, 16, 20, 120, 0, 1, 1, 36'(urand(0, 50)));
      end
      dsc_ready_pct = 100;
      rsp_first_min = 1;
      rsp_first_max = 3;

      // Install gap: after the fourth beat of the covering fetch, before the install
      for (int d = 0; d < 4; d++) begin
        for (int g = 0; g < 4; g++) begin
          n = urand(0, 5);
          invalidate(n);
          k = slot_in_group(n, g);
          void'(send_command(n, ext_lo(n, k) + 36'(urand(0, 10)), urand(1, 80), d));
          invalidate_at_beat(n, g, 4, d, 40);
        end
      end

      // During the beats of an accepted fetch that covers the block, then new extents for the restarted request
      rsp_gap_pct = 100;
      rsp_gap_max = 3;
      for (int beat = 1; beat < 4; beat++) begin
        for (int g = 0; g < 4; g += 2) begin
          n = urand(0, 5);
          invalidate(n);
          k = slot_in_group(n, g);
          void'(send_command(n, ext_lo(n, k), 40, beat));
          invalidate_at_beat(n, g, beat, 0, 60);
        end
      end
      rsp_gap_pct = 0;

      // While a request for a later group waits to be accepted: the next one must be group 0
      for (int g = 1; g < 4; g++) begin
        n = urand(0, 5);
        invalidate(n);
        k = slot_in_group(n, 3);
        void'(send_command(n, ext_lo(n, k), 8, 11));
        wait_request(n, g - 1, 1000);
        miss_ready_pct = 0;
        while (!(miss_req_valid && int'(miss_req_ns) == n && int'(miss_req_group) == g)) begin
          cycles(1);
        end
        cycles(urand(0, 4));
        inv_request_ns = n;
        inv_trigger = INV_NOW;
        inv_trigger_group = -1;
        inv_delay = 0;
        inv_request = 1;
        cycles(urand(1, 6));
        miss_ready_pct = 100;
        wait_ack();
        cycles(urand(0, 10));
        updating[n] = 0;
        wait_until_idle();
      end

      // An invalidate while a run is walked, and the port stalls as the run's last descriptor reaches the output
      // register: the acknowledge waits until it is handed over
      layout(6, 16, 160, 200, 0, 1, 1, 36'd0);
      for (int d = 0; d < 2; d++) begin
        for (int stall = 1; stall < 6; stall++) begin
          void'(send_command(6, ext_lo(6, urand(0, 15)), 150, 12));
          wait_cond_descriptor_valid(300);
          inv_request_ns = 6;
          inv_trigger = INV_NOW;
          inv_delay = d;
          inv_request = 1;
          cycles(stall);
          dsc_force_low = 1;
          cycles(20);
          dsc_force_low = 0;
          wait_ack();
          cycles(4);
          updating[6] = 0;
          wait_until_idle();
        end
      end

      // A run of n held by dsc_ready low
      for (int i = 0; i < 4; i++) begin
        n = urand(0, 5);
        warm(n);
        dsc_force_low = 1;
        void'(send_command(n, ext_lo(n, 10), int'(ext_hi(n, 14) - ext_lo(n, 10)), 7));
        wait_cond_descriptor_valid(200);
        if (i > 1) begin
          dsc_force_low = 0;
          cycles(i);
          dsc_force_low = 1;
        end
        inv_request_ns = n;
        inv_trigger = INV_NOW;
        inv_delay = 0;
        inv_request = 1;
        cycles(30);
        dsc_force_low = 0;
        wait_ack();
        cycles(4);
        updating[n] = 0;
        wait_until_idle();
      end

      // A run of n looked up behind a stalled command of another namespace
      for (int i = 0; i < 6; i++) begin
        n = urand(1, 5);
        warm(0);
        warm(n);
        dsc_force_low = 1;
        void'(send_command(0, ext_lo(0, 12), int'(ext_hi(0, 15) - ext_lo(0, 12)), 8));
        wait_cond_descriptor_valid(200);
        void'(send_command(n, ext_lo(n, 12), int'(ext_hi(n, 13) - ext_lo(n, 12)), 9));
        void'(send_command(n, ext_lo(n, 15), 20, 10));
        cycles(8 + 3 * i);
        inv_request_ns = n;
        inv_trigger = INV_NOW;
        inv_delay = 0;
        inv_request = 1;
        cycles(urand(1, 20));
        dsc_force_low = 0;
        wait_ack();
        cycles(urand(0, 10));
        updating[n] = 0;
        wait_until_idle();
      end

      // Invalidates among random traffic
      dsc_ready_pct = 70;
      rsp_gap_pct = 30;
      stc_pct = 60;
      stc_max_credits = 3;
      for (int i = 0; i < 12; i++) begin
        for (int j = 0; j < 12; j++) begin
          void'(send_random(urand(0, 5), 120, urand(0, 15), 10, 0));
        end
        cycles(urand(0, 40));
        invalidate(urand(0, 5), INV_NOW, 4, 0, urand(0, 30));
      end
      wait_until_idle();
    endtask

    // Cache model, exact only from a reset on while the directed steps below make every install
    bit model_valid[CACHE_DEPTH];
    int model_ns[CACHE_DEPTH];
    logic [35:0] model_start[CACHE_DEPTH];
    logic [35:0] model_end[CACHE_DEPTH];
    int model_pointer;
    int model_fetches[$];
    int model_run_starts[$];

    function automatic int model_entry(int n, logic [35:0] b);
      for (int i = 0; i < CACHE_DEPTH; i++) begin
        if (model_valid[i] && model_ns[i] == n && model_start[i] <= b && b <= model_end[i]) begin
          return i;
        end
      end
      return -1;
    endfunction

    // The first entry at or after the pointer that is not held; overlapping entries of n are cleared
    function automatic int model_install(int n, logic [127:0] e, bit [CACHE_DEPTH-1:0] held);
      int victim;
      victim = -1;
      for (int k = 0; k < CACHE_DEPTH && victim < 0; k++) begin
        if (!held[(model_pointer + k) % CACHE_DEPTH]) begin
          victim = (model_pointer + k) % CACHE_DEPTH;
        end
      end
      for (int i = 0; i < CACHE_DEPTH; i++) begin
        if (model_valid[i] && model_ns[i] == n && model_start[i] <= extent_end(e) &&
            extent_start(e) <= model_end[i]) begin
          model_valid[i] = 0;
        end
      end
      model_valid[victim] = 1;
      model_ns[victim] = n;
      model_start[victim] = extent_start(e);
      model_end[victim] = extent_end(e);
      model_pointer = (victim + 1) % CACHE_DEPTH;
      return victim;
    endfunction

    // Fetches of a command looked up alone, and the descriptors at which a new run starts
    function automatic void model_predict(int n, logic [35:0] first, logic [35:0] last, bit [CACHE_DEPTH-1:0] held);
      logic [35:0] b;
      logic [35:0] part_end;
      int i;
      int g;
      int index;
      model_fetches.delete();
      model_run_starts.delete();
      model_run_starts.push_back(0);
      b = first;
      index = 0;
      forever begin
        i = model_entry(n, b);
        if (i < 0) begin
          g = tbl.covering_group(n, b);
          for (int k = 0; k <= g && k < 4; k++) begin
            model_fetches.push_back(4 * n + k);
          end
          if (g == 4) begin
            return;
          end
          i = model_install(n, tbl.read_extent(n, tbl.covering(n, b)), held);
          if (index > 0) begin
            model_run_starts.push_back(index);
          end
        end
        part_end = (model_end[i] < last) ? model_end[i] : last;
        index += int'((part_end - b) / 36'd32) + 1;
        if (part_end == last) begin
          return;
        end
        b = part_end + 36'd1;
      end
    endfunction

    function automatic string fetch_text(int from);
      string text;
      text = "";
      for (int k = from; k < fetch_log.size(); k++) begin
        text = {text, $sformatf(" %0d/%0d", fetch_log[k] / 4, fetch_log[k] % 4)};
      end
      return text;
    endfunction

    function automatic void model_compare(int start, string what);
      string want;
      bit same;
      same = fetch_log.size() - start == model_fetches.size();
      want = "";
      foreach (model_fetches[k]) begin
        want = {want, $sformatf(" %0d/%0d", model_fetches[k] / 4, model_fetches[k] % 4)};
        if (same && fetch_log[start + k] != model_fetches[k]) begin
          same = 0;
        end
      end
      if (!same) begin
        fail($sformatf("%s: fetches (namespace/group)%s, expected%s, pointer %0d", what, fetch_text(start), want,
                       model_pointer));
      end
    endfunction

    // Within one run the descriptors leave one a cycle, the port being ready throughout
    function automatic void check_run_gaps(int cid);
      tb_command c;
      bit run_start;
      if (!kept_by_cid.exists(cid)) begin
        fail($sformatf("CID %h was not taken", cid));
        return;
      end
      c = kept_by_cid[cid];
      for (int k = 1; k < c.dsc_edges.size(); k++) begin
        run_start = 0;
        foreach (model_run_starts[j]) begin
          run_start |= model_run_starts[j] == k;
        end
        if (!run_start && c.dsc_edges[k] != c.dsc_edges[k - 1] + 1) begin
          fail($sformatf("CID %h: descriptor %0d at edge %0d after %0d, within one run", cid, k, c.dsc_edges[k],
                         c.dsc_edges[k - 1]));
        end
      end
    endfunction

    task automatic model_command(int n, logic [35:0] first, logic [35:0] last);
      int start;
      int cid;
      start = fetch_log.size();
      model_predict(n, first, last, '0);
      cid = send_command(n, first, int'(last - first) + 1, urand(0, 15));
      wait_until_idle();
      model_compare(start, $sformatf("namespace %0d blocks %h to %h", n, first, last));
      check_run_gaps(cid);
    endtask

    // Every cached extent still hits
    task automatic model_probe();
      int start;
      start = fetch_log.size();
      for (int i = 0; i < CACHE_DEPTH; i++) begin
        if (model_valid[i]) begin
          void'(send_command(model_ns[i], model_start[i] + 36'(urand(0, int'(model_end[i] - model_start[i]))), 1,
                             urand(0, 15)));
        end
      end
      wait_until_idle();
      model_fetches.delete();
      model_compare(start, "probe of the cached extents");
    endtask

    // A hit on entry x waits at the stalled port while a miss installs, so entry x is held at that install
    task automatic model_stall_step(int w);
      int x;
      int n;
      int k;
      int tries;
      int start;
      int waited;
      logic [35:0] b;
      x = model_pointer;
      while (!model_valid[x] || chance(50)) begin
        x = urand(0, CACHE_DEPTH - 1);
      end
      tries = 0;
      do begin
        n = 8 + urand(0, 3);
        k = w + urand(0, 3);
        b = ext_lo(n, k) + 36'(urand(0, int'(ext_hi(n, k) - ext_lo(n, k))));
        tries++;
      end while (model_entry(n, b) >= 0 && tries < 40);
      if (model_entry(n, b) >= 0) begin
        return;
      end
      start = fetch_log.size();
      dsc_force_low = 1;
      void'(send_command(model_ns[x], model_start[x] + 36'(urand(0, int'(model_end[x] - model_start[x]))), 1,
                         urand(0, 15)));
      model_predict(n, b, b, CACHE_DEPTH'(1) << x);
      void'(send_command(n, b, 1, urand(0, 15)));
      waited = 0;
      while ((fetch_log.size() < start + model_fetches.size() || rsp_active || cap_requests.size() > 0 ||
              cap_tx.size() > 0) && waited < 400) begin
        cycles(1);
        waited++;
      end
      cycles(12);
      dsc_force_low = 0;
      wait_until_idle();
      model_compare(start, $sformatf("namespace %0d block %h missed while entry %0d was held", n, b, x));
    endtask

    // Single-block installs of other extents until the pointer is at entry target
    task automatic model_fill_to(int target, int n, int k_lo, int k_hi);
      int fill_n;
      int fill_k;
      int tries;
      while (model_pointer != target) begin
        tries = 0;
        do begin
          fill_n = 8 + urand(0, 3);
          fill_k = urand(0, 15);
          tries++;
        end while ((model_entry(fill_n, ext_lo(fill_n, fill_k)) >= 0 ||
                    (fill_n == n && fill_k >= k_lo && fill_k <= k_hi)) && tries < 100);
        model_command(fill_n, ext_lo(fill_n, fill_k), ext_lo(fill_n, fill_k));
      end
    endtask

    // Two neighbouring extents of n installed into the two entries given, in that order, then a span from the lower
    // extent over the upper one into a third that is not cached
    task automatic model_pair_step(int first_entry, int second_entry, bit lower_first);
      int n;
      int k;
      int tries;
      tries = 0;
      do begin
        n = 8 + urand(0, 3);
        k = urand(0, 13);
        tries++;
      end while ((model_entry(n, ext_lo(n, k)) >= 0 || model_entry(n, ext_lo(n, k + 1)) >= 0 ||
                  model_entry(n, ext_lo(n, k + 2)) >= 0) && tries < 100);
      if (tries >= 100) begin
        return;
      end
      model_fill_to(first_entry, n, k, k + 2);
      model_command(n, ext_lo(n, lower_first ? k : k + 1), ext_lo(n, lower_first ? k : k + 1));
      model_fill_to(second_entry, n, k, k + 2);
      model_command(n, ext_lo(n, lower_first ? k + 1 : k), ext_lo(n, lower_first ? k + 1 : k));
      model_command(n, ext_lo(n, k) + 36'(urand(0, int'(ext_hi(n, k) - ext_lo(n, k)))),
                    ext_lo(n, k + 2) + 36'(urand(0, int'(ext_hi(n, k + 2) - ext_lo(n, k + 2)))));
    endtask

    // Namespaces 8 to 11 share their block ranges, so installs meet cached extents of other namespaces. The blocks
    // have bits 17, 32 and 35 set, and the parts of up to 48 blocks keep every run short of the next install.
    task automatic run_cache_model(int steps);
      logic [127:0] e;
      logic [35:0] first;
      logic [35:0] last;
      int n;
      int k;
      int k2;
      int w;
      int pick;
      int again_n;
      logic [35:0] again_first;
      logic [35:0] again_last;
      layout(8, 16, 6, 48, 0, 1, 1, 36'h9_0001_FF80);
      for (n = 9; n < 12; n++) begin
        ext_slot[n] = ext_slot[8];
        for (int i = 0; i < 16; i++) begin
          e = tbl.read_extent(8, i);
          if (e[127]) begin
            e[111:72] = {$urandom, 8'($urandom)};
            e[119:112] = 8'($urandom);
            e[125:120] = 6'($urandom);
          end else begin
            e = unused_extent();
          end
          tbl.write_extent(n, i, e);
        end
      end
      for (int i = 0; i < CACHE_DEPTH; i++) begin
        model_valid[i] = 0;
      end
      model_pointer = 0;
      keep_commands = 1;
      w = 0;
      again_n = -1;
      for (int step = 0; step < steps; step++) begin
        if (chance(15)) begin
          w = urand(0, 12);
        end
        n = 8 + urand(0, 3);
        k = w + urand(0, 3);
        first = ext_lo(n, k) + 36'(urand(0, int'(ext_hi(n, k) - ext_lo(n, k))));
        pick = urand(0, 10);
        if (pick == 10) begin
          k2 = urand(0, CACHE_DEPTH - 1);
          model_pair_step(k2, (k2 + urand(1, CACHE_DEPTH - 1)) % CACHE_DEPTH, chance(50));
        end else if (pick < 3 && step >= 2 * CACHE_DEPTH) begin
          model_stall_step(w);
        end else if (pick < 5) begin
          model_command(n, first, first + 36'(urand(0, int'(ext_hi(n, k) - first))));
        end else if (pick < 7 && again_n >= 0) begin
          // The last span again, now over the extents that its misses installed
          model_command(again_n, again_first, again_last);
          again_n = -1;
        end else begin
          k2 = (k + urand(1, 2) > 15) ? 15 : k + urand(1, 2);
          last = ext_lo(n, k2) + 36'(urand(0, int'(ext_hi(n, k2) - ext_lo(n, k2))));
          again_n = n;
          again_first = first;
          again_last = (last < first) ? first : last;
          model_command(again_n, again_first, again_last);
        end
        model_probe();
      end
      for (int i = 0; i < CACHE_DEPTH; i++) begin
        for (int j = 0; j < CACHE_DEPTH; j++) begin
          if (i != j) begin
            model_pair_step(i, j, chance(50));
            model_probe();
          end
        end
      end
      keep_commands = 0;
      kept_by_cid.delete();
    endtask

    // A looked-up run must keep its entries while later installs pick victims. B's last extent is installed first,
    // then a swept number of others and B's first two, so that for some sweep value (the cache depth less three) the
    // round-robin victim of C's first install is B's last entry while B waits with the descriptor port stalled.
    task automatic run_victim();
      int k;
      run_cache_model(150);
      layout(0, 16, 200, 300, 0, 1, 1, 36'd0);
      layout(1, 16, 150, 250, 0, 1, 1, 36'd0);
      layout(2, 16, 30, 50, 0, 1, 1, 36'd0);
      layout(3, 16, 8, 12, 0, 1, 1, 36'd0);
      rsp_first_min = 1;
      rsp_first_max = 2;
      for (int with_a = 0; with_a < 2; with_a++) begin
        for (int fillers = 0; fillers < 13; fillers++) begin
          for (int n = 0; n < 4; n++) begin
            invalidate(n);
          end
          k = urand(0, 13);
          if (with_a != 0) begin
            void'(send_command(0, ext_lo(0, 0), 1, 1));
          end
          void'(send_command(1, ext_lo(1, k + 2), 1, 2));
          for (int i = 0; i < fillers; i++) begin
            void'(send_command(3, ext_lo(3, i), 1, 0));
          end
          void'(send_command(1, ext_lo(1, k), 1, 2));
          void'(send_command(1, ext_lo(1, k + 1), 1, 2));
          wait_until_idle();

          // A stalled or B's own first descriptor waiting, then C missing
          dsc_force_low = 1;
          if (with_a != 0) begin
            void'(send_command(0, ext_lo(0, 0), 60, 1));
            wait_cond_descriptor_valid(200);
          end
          void'(send_command(1, ext_lo(1, k) + 36'd3, int'(ext_hi(1, k + 2) - ext_lo(1, k)) - 4, 2));
          if (with_a == 0) begin
            wait_cond_descriptor_valid(200);
          end
          cycles(10);
          void'(send_command(2, ext_lo(2, 0), int'(ext_hi(2, 15) - ext_lo(2, 0)) + 1, 3));
          cycles(60);
          dsc_force_low = 0;
          cycles(urand(0, 3));
          dsc_force_low = 1;
          cycles(20);
          dsc_force_low = 0;
          wait_until_idle();
        end
      end
    endtask

    task automatic run_reset();
      setup_misses();
      dsc_ready_pct = 80;
      stc_pct = 50;
      stc_max_credits = 3;
      rsp_gap_pct = 20;
      rsp_gap_max = 3;
      for (int r = 0; r < 8; r++) begin
        for (int i = 0; i < 30; i++) begin
          void'(send_random(urand(0, 7), urand(1, 150), urand(0, 15), 20, 0));
        end
        cycles((r % 2 == 0) ? urand(5, 60) : urand(20, 300));
        reset_pulse(urand(8, 20), urand(0, 7), r % 2 == 0);
        cycles(8);
        if (expect_capsule_after_reset) begin
          fail("capsule offered as reset ended was not taken");
        end
        wait_until_idle();
      end
      // Reset with completions held, then traffic again
      for (int i = 0; i < 30; i++) begin
        void'(send_command(urand(0, 7), 0, 1, 0, 0, 1));
      end
      cycles(200);
      release_all_holds();
      reset_pulse(10, 1, 1);
      cycles(8);
      if (expect_capsule_after_reset) begin
        fail("capsule offered as reset ended was not taken");
      end
      wait_until_idle();
      for (int i = 0; i < 60; i++) begin
        void'(send_random(urand(0, 7), urand(1, 150), urand(0, 15), 20, 0));
      end
      wait_until_idle();
    endtask

    task automatic run_scoreboard();
      int cid;
      int tag;
      int out;
      int taken_before;
      int seen_tags;
      tb_command c;
      layout(0, 4, 1024, 1024, 0, 1, 0, 36'd0);
      layout(1, 8, 40, 80, 0, 1, 1, 36'd0);
      warm(0);
      warm(1);

      // Completions the cycle after each descriptor, in the same cycle as the next one
      stc_pct = 100;
      stc_max_credits = 1;
      for (int i = 0; i < 20; i++) begin
        void'(send_command(0, 36'(urand(0, 1500)), urand(100, 500), urand(0, 15)));
      end
      wait_until_idle();

      // Back to back on one tag, the last one held back a while
      cid = send_command(0, 36'd1000, 40 * 32, 3, 0, 1);
      cycles(100);
      c = by_cid[cid];
      tag = c.tag;
      out = c.pred.descriptors.size();
      for (int i = 0; i < out - 1; i++) begin
        stc_tx.push_back(stc_pack(5'(tag), 6'd1, 8'h00));
      end
      unreturned[tag] -= out - 1;
      cycles(80);
      if (cqe_q[3].size() == 0) begin
        fail("completion entry before its last transfer");
      end
      release_all_holds();
      wait_until_idle();

      // 63 credits at once, excess and zero credits dropped
      cid = send_command(0, 36'd0, 70 * 32, 4, 0, 1);
      cycles(120);
      tag = by_cid[cid].tag;
      stc_tx.push_back(stc_pack(5'(tag), 6'd0, 8'h00));
      stc_tx.push_back(stc_pack(5'(tag), 6'd63, 8'h00));
      stc_tx.push_back(stc_pack(5'(tag), 6'd8, 8'h00));
      stc_tx.push_back(stc_pack(5'(tag), 6'd6, 8'h00));
      stc_tx.push_back(stc_pack(5'(tag), 6'd1, 8'h00));
      unreturned[tag] = 0;
      wait_until_idle();

      // Transfer error on a middle completion
      cid = send_command(0, 36'd600, 10 * 32, 5, 0, 1);
      cycles(40);
      tag = by_cid[cid].tag;
      stc_tx.push_back(stc_pack(5'(tag), 6'd3, 8'h00));
      stc_tx.push_back(stc_pack(5'(tag), 6'd2, 8'h3c));
      stc_tx.push_back(stc_pack(5'(tag), 6'd5, 8'h00));
      unreturned[tag] = 0;
      wait_until_idle();

      // A free tag: nothing in flight, then the tag of an entry just handed over
      for (int i = 0; i < 6; i++) begin
        stc_tx.push_back(stc_pack(5'($urandom), 6'(urand(1, 63)), 8'(urand(0, 1))));
      end
      wait_until_idle();
      cid = send_command(1, ext_lo(1, 2), 3, 6, 0, 1);
      cycles(30);
      tag = by_cid[cid].tag;
      release_all_holds();
      while (cqe_q[6].size() > 0) begin
        cycles(1);
      end
      stc_tx.push_back(stc_pack(5'(tag), 6'd1, 8'h00));
      wait_until_idle();

      // Full scoreboard: 32 commands hold every tag, the 33rd waits. Commands of one descriptor come first, then
      // commands of up to 12.
      for (int round = 0; round < 2; round++) begin
        taken_before = exp_capsule;
        for (int i = 0; i < 40; i++) begin
          if (round == 0) begin
            void'(send_command(1, ext_lo(1, i % 8), 2, i % 16, 0, 1));
          end else begin
            void'(send_command(0, 36'(urand(0, 3000)), 32 * (1 + i % 12) - urand(0, 31), i % 16, 0, 1));
          end
        end
        cycles(600);
        seen_tags = 0;
        for (int t = 0; t < 32; t++) begin
          seen_tags += (tag_owner[t] != null);
        end
        if (seen_tags != 32) begin
          fail($sformatf("%0d tags in use with 40 commands sent and no completions", seen_tags));
        end
        if (exp_capsule - taken_before > 35) begin
          fail($sformatf("%0d capsules taken with every tag busy", exp_capsule - taken_before));
        end

        // Heads of the queues returned first: the commands behind them, on the higher tags, wait for their returns
        for (int q = 0; q < 16; q++) begin
          if (cqe_q[q].size() > 0) begin
            hold_cid.delete(int'(cqe_q[q][0].pred.cid));
          end
        end
        cycles(300);
        release_all_holds();
        wait_until_idle();
      end

      // A range stop on every tag, each after a descriptor whose return is held
      for (int i = 0; i < 32; i++) begin
        void'(send_command(1, ext_hi(1, 7) - 36'(i % 2), 4, i % 16, 0, 1));
      end
      while (cap_tx.size() > 0 || cap_requests.size() > 0) begin
        cycles(1);
      end
      cycles(200);
      release_all_holds();
      wait_until_idle();

      // Random batches with errors
      stc_pct = 40;
      stc_max_credits = 8;
      stc_error_pct = 15;
      dsc_ready_pct = 85;
      for (int i = 0; i < 80; i++) begin
        void'(send_command(urand(0, 1), 36'(urand(0, 300)), urand(1, 300), urand(0, 15), 0, 0, chance(50)));
      end
      wait_until_idle();
    endtask

    task automatic run_malformed();
      int good;
      layout(0, 6, 30, 90, 0, 1, 1, 36'd0);
      layout(1, 6, 30, 90, 30, 20, 1, 36'd0);
      warm(0);

      // Early and late cap_last, each followed by a good capsule
      for (int last_at = 0; last_at < 8; last_at++) begin
        if (last_at == 3) begin
          continue;
        end
        send_raw(last_at + 1, last_at);
        void'(send_random(0, 60, last_at, 0, 0));
      end
      send_raw(2, 1);
      send_raw(5, 2);
      send_raw(1, 3);
      for (int i = 0; i < 4; i++) begin
        void'(send_random(0, 60, i, 0, 0));
      end
      wait_until_idle();

      // Opcode, namespace and range checks in their order, between valid commands of the same queues
      void'(send_capsule(8'h00, 32'd1, 64'd0, 16'd0, 1));
      void'(send_capsule(8'h03, 32'd0, 64'd0, 16'd0, 1));
      void'(send_capsule(8'h81, 32'd99, 64'hffff_ffff_ffff_ffff, 16'd5, 2));
      void'(send_capsule(8'hff, 32'd1, 64'd0, 16'd0, 2));
      void'(send_capsule(8'h02, 32'd0, 64'd0, 16'd0, 3));
      void'(send_capsule(8'h01, 32'd65, 64'd0, 16'd0, 3));
      void'(send_capsule(8'h02, 32'hffff_ffff, 64'h10_0000_0000, 16'd0, 4));
      void'(send_capsule(8'h02, 32'd1, 64'h10_0000_0000, 16'd0, 4));
      void'(send_capsule(8'h01, 32'd2, 64'hf_ffff_fff0, 16'd16, 5));
      void'(send_capsule(8'h02, 32'd2, 64'hf_ffff_0001, 16'hffff, 5));
      void'(send_capsule(8'h01, 32'd1, 64'hf_ffff_8000, 16'h8000, 5));
      void'(send_capsule(8'h01, 32'd2, 64'hffff_ffff_ffff_ffff, 16'd1, 5));
      void'(send_capsule(8'h02, 32'd2, 64'hf_ffff_fff0, 16'd15, 6));
      void'(send_capsule(8'h02, 32'd64, 64'd10, 16'd0, 6));
      wait_until_idle();

      // Every opcode one bit away from 0x01 or 0x02, with a good namespace and range, so that the opcode
      // check alone rejects it: a compare that ignores any one bit of either code passes one of them
      for (int code = 1; code <= 2; code++) begin
        for (int b = 0; b < 8; b++) begin
          void'(send_capsule(8'(code) ^ (8'd1 << b), 32'd1, 64'(ext_lo(0, 0)), 16'd0, 8 + b));
        end
      end
      void'(send_capsule(8'h01, 32'd1, 64'(ext_lo(0, 0)), 16'd0, 8));
      void'(send_capsule(8'h02, 32'd1, 64'(ext_lo(0, 0)), 16'd0, 15));
      wait_until_idle();
      void'(send_command(0, ext_lo(0, 1), 30, 7, 0, 1));
      void'(send_capsule(8'h05, 32'd1, 64'd0, 16'd0, 7));
      void'(send_command(0, ext_lo(0, 2), 4, 7));
      void'(send_capsule(8'h02, 32'd70, 64'd0, 16'd0, 7));
      cycles(60);
      release_all_holds();
      wait_until_idle();

      // Random mix on all queues with ranges that run into holes
      dsc_ready_pct = 75;
      cqe_ready_pct = 70;
      stc_pct = 50;
      stc_max_credits = 3;
      for (int i = 0; i < 120; i++) begin
        case (urand(0, 9))
          0: send_raw(urand(1, 3), urand(0, 15));
          1: send_raw(urand(5, 8), urand(0, 15));
          2: void'(send_capsule(8'(urand(3, 255)), 32'(urand(0, 70)), rand64(), 16'($urandom), urand(0, 15)));
          3: void'(send_capsule(8'h02, 32'(urand(65, 1000)), 64'd0, 16'd0, urand(0, 15)));
          default: void'(send_random(urand(0, 1), 100, urand(0, 15), 25, 0));
        endcase
      end
      wait_until_idle();

      // ctl_enable low in the middle of a capsule stops at the capsule boundary
      dsc_ready_pct = 100;
      cqe_ready_pct = 100;
      for (int i = 0; i < 6; i++) begin
        good = exp_capsule;
        void'(send_random(0, 20, 1, 60, 0));
        void'(send_random(0, 20, 2, 0, 0));
        void'(send_random(0, 20, 3, 0, 0));
        cycles(urand(1, 6));
        ctl_enable = 0;
        cycles(30);
        wait_commands_done(3000);
        if (exp_capsule - good > 2) begin
          fail($sformatf("%0d capsules taken after ctl_enable fell", exp_capsule - good));
        end
        if (parser.beat != 0 || parser.discarding) begin
          fail("capsule left unfinished after ctl_enable fell");
        end
        ctl_enable = 1;
        wait_until_idle();
      end
    endtask

    // Random traffic over many queues, namespaces and stalls; the random runs add invalidates, errors and resets
    task automatic run_random(bit with_extras);
      int n;
      int pick;
      for (n = 0; n < 20; n++) begin
        layout(n, urand(1, 16), 1, urand(8, 300), urand(0, 40), 50, 1, 36'(urand(0, 200)));
      end
      dsc_ready_pct = urand(50, 95);
      cqe_ready_pct = urand(30, 90);
      stc_pct = urand(20, 80);
      stc_max_credits = urand(1, 10);
      stc_error_pct = 10;
      miss_ready_pct = urand(40, 100);
      rsp_first_min = 0;
      rsp_first_max = urand(1, 6);
      rsp_gap_pct = urand(0, 50);
      rsp_gap_max = 4;
      for (int i = 0; i < (with_extras ? 260 : 380); i++) begin
        pick = urand(0, 99);
        if (with_extras && pick < 4) begin
          send_raw(urand(1, 7), urand(0, 15));
        end else if (with_extras && pick < 8) begin
          void'(send_capsule(8'(urand(0, 255)), 32'(urand(0, 80)), rand64(), 16'($urandom), urand(0, 15)));
        end else if (with_extras && pick < 11) begin
          invalidate(urand(0, 19), INV_NOW, 4, 0, urand(0, 20));
        end else if (with_extras && pick < 12) begin
          cycles(urand(0, 8));
          ctl_enable = 0;
          cycles(urand(5, 30));
          ctl_enable = 1;
        end else begin
          void'(send_random(urand(0, 19), chance(80) ? urand(1, 64) : urand(65, 600), urand(0, 15), 20, 1));
        end
        if (chance(8)) begin
          cycles(urand(0, 60));
        end
        if (chance(5)) begin
          dsc_force_low = 1;
          cycles(urand(1, 30));
          dsc_force_low = 0;
        end
      end
      wait_until_idle(60000);
    endtask

  endclass

  // Run selection
  initial begin
    tile_scenario scenario;
    tbl = new();
    old_tbl = new();
    parser = new();
    sb = new();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    max_edges = 400000;
    trace = $test$plusargs("trace");

    // Idle inputs
    rst_n = 0;
    rst_n_next = 0;
    cap_valid = 0;
    cap_data = '0;
    cap_last = 0;
    cap_qid = '0;
    dsc_ready = 0;
    stc_valid = 0;
    stc_data = '0;
    miss_rsp_valid = 0;
    miss_rsp_data = '0;
    cqe_ready = 0;
    tile_id = 3'(urand(0, 7));
    ctl_enable = 1;
    inv_valid = 0;
    inv_ns = '0;
    scan_en = 0;
    scan_in = '0;

    // Every bench variable is set here, because gate-level runs start them at random values
    last_valid = null;
    keep_commands = 0;
    in_flight = 0;
    cid_next = 0;
    errors = 0;
    edge_count = 0;
    dsc_ready_pct = 100;
    cqe_ready_pct = 100;
    dsc_force_low = 0;
    cqe_force_low = 0;
    stc_pct = 100;
    stc_max_credits = 1;
    stc_error_pct = 0;
    miss_ready_pct = 100;
    miss_ready_allow = 1;
    rsp_first_min = 2;
    rsp_first_max = 2;
    rsp_gap_pct = 0;
    rsp_gap_max = 1;
    rsp_noise = 1;
    rsp_active = 0;
    rsp_count = 0;
    rsp_gap = 0;
    rsp_ns = -1;
    rsp_group = -1;
    last_req_ns = -1;
    last_req_group = -1;
    fetches = 0;
    inv_request = 0;
    inv_request_ns = 0;
    inv_trigger = INV_NOW;
    inv_trigger_beat = 4;
    inv_trigger_group = -1;
    inv_delay = 0;
    inv_armed = 0;
    inv_pending = 0;
    inv_fired = 0;
    inv_pending_ns = 0;
    acks = 0;
    acks_while_stalled = 0;
    rst_q1 = 0;
    handshakes_allowed = 0;
    in_window_q = 0;
    reset_end_edge = 0;
    expect_capsule_after_reset = 0;
    ctl_low_edge = -1;
    exp_capsule = 0;
    seen_capsule = 0;
    exp_descriptor = 0;
    seen_descriptor = 0;
    exp_malformed = 0;
    seen_malformed = 0;
    exp_command_error = 0;
    seen_command_error = 0;
    exp_miss = 0;
    seen_miss = 0;
    exp_completion_error = 0;
    seen_completion_error = 0;
    last_dsc_ready_low_edge = 0;
    last_miss_edge = 0;
    last_inv_edge = 0;
    measure = 0;
    measured_capsules = 0;
    capsule_first_edge = 0;
    capsule_last_edge = 0;
    descriptor_gaps = 0;
    descriptor_gap_sum = 0;
    latency_max = 0;
    latency_count = 0;
    measured_commands = 0;
    measured_qualified = 0;
    misses_while_measuring = 0;
    cap_valid_n = 0;
    cap_data_n = '0;
    cap_last_n = 0;
    cap_qid_n = '0;
    stc_valid_n = 0;
    stc_data_n = '0;
    miss_rsp_valid_n = 0;
    miss_rsp_data_n = '0;
    inv_valid_n = 0;
    inv_ns_n = '0;
    for (int j = 0; j < 4; j++) begin
      rsp_beats[j] = '0;
    end
    for (int n = 0; n < 64; n++) begin
      updating[n] = 0;
      upd_active[n] = 0;
      restart_needed[n] = 0;
      g3_done_edge[n] = -1;
      for (int i = 0; i < 16; i++) begin
        tbl.write_extent(n, i, unused_extent());
      end
    end
    for (int t = 0; t < 32; t++) begin
      unreturned[t] = 0;
      tag_owner[t] = null;
    end

    scenario = new();
    scenario.cycles(10);
    rst_n_next = 1;
    scenario.cycles(3);

    case (test_name)
      "workload": scenario.run_workload();
      "misses": scenario.run_misses();
      "span16": scenario.run_span16();
      "invalidate": scenario.run_invalidate();
      "victim": scenario.run_victim();
      "reset": scenario.run_reset();
      "scoreboard": scenario.run_scoreboard();
      "malformed": scenario.run_malformed();
      "random": scenario.run_random(0);
      "mixed": scenario.run_random(1);
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    scenario.wait_until_idle();

    $display("run %s seed %0d: %0d edges, %0d capsules, %0d descriptors, %0d fetches, %0d acknowledges (%0d stalled)",
             test_name, seed, edge_count, exp_capsule, exp_descriptor, fetches, acks, acks_while_stalled);
    if (test_name == "workload") begin
      $display("FIGURE capsule_interval_cycles %0.3f",
               real'(capsule_last_edge - capsule_first_edge) / real'(measured_capsules - 5));
      $display("FIGURE descriptor_interval_cycles %0.3f", real'(descriptor_gap_sum) / real'(descriptor_gaps));
      if (real'(capsule_last_edge - capsule_first_edge) / real'(measured_capsules - 5) > 4.0) begin
        fail("capsule interval above 4.0");
      end
      if (descriptor_gaps == 0 || real'(descriptor_gap_sum) / real'(descriptor_gaps) > 1.0) begin
        fail("descriptor interval above 1.0");
      end
    end
    if (latency_count > 0) begin
      $display("FIGURE hit_latency_cycles %0d", latency_max);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
