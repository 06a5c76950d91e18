// Reference model of the command path, untimed.
// scp_ref_model holds the extent table (write_extent) and predict() turns a 512-bit submission entry and its queue
// into an scp_ref_command (status, descriptors with tag 0, decode error or range stop); scp_ref_capsule_parser applies
// the malformed-capsule rule beat by beat; scp_ref_scoreboard does the completion accounting, status and SQHD.
package scp_ref_pkg;

  // Status codes
  localparam logic [7:0] SC_SUCCESS   = 8'h00;
  localparam logic [7:0] SC_OPCODE    = 8'h01;
  localparam logic [7:0] SC_TRANSFER  = 8'h04;
  localparam logic [7:0] SC_NAMESPACE = 8'h0B;
  localparam logic [7:0] SC_RANGE     = 8'h80;

  localparam int NAMESPACES = 64;
  localparam int EXTENTS = 16;
  localparam int TAGS = 32;
  localparam int QUEUES = 16;
  localparam int MAX_BLOCKS = 32;

  typedef enum int {BEAT_NONE, BEAT_GOOD, BEAT_MALFORMED} beat_result_e;

  // Extent fields
  function automatic logic [127:0] extent_pack(logic valid, logic [5:0] ns, logic [35:0] start, logic [35:0] last,
                                               logic [39:0] base, logic [7:0] target);
    logic [127:0] e;
    e = '0;
    e[35:0] = start;
    e[71:36] = last;
    e[111:72] = base;
    e[119:112] = target;
    e[125:120] = ns;
    e[127] = valid;
    return e;
  endfunction

  function automatic logic [35:0] extent_start(logic [127:0] e);
    return e[35:0];
  endfunction

  function automatic logic [35:0] extent_end(logic [127:0] e);
    return e[71:36];
  endfunction

  function automatic logic [39:0] extent_base(logic [127:0] e);
    return e[111:72];
  endfunction

  function automatic logic [7:0] extent_target(logic [127:0] e);
    return e[119:112];
  endfunction

  function automatic bit extent_covers(logic [127:0] e, logic [35:0] block);
    return e[127] && e[35:0] <= block && block <= e[71:36];
  endfunction

  // Submission entry, beat k in bits 128k+127:128k
  function automatic logic [511:0] sqe_pack(logic [7:0] opc, logic [15:0] cid, logic [31:0] nsid, logic [63:0] prp1,
                                            logic [63:0] slba, logic [15:0] nlb, logic [511:0] filler);
    logic [511:0] s;
    s = filler;
    s[7:0] = opc;
    s[31:16] = cid;
    s[63:32] = nsid;
    s[255:192] = prp1;
    s[383:320] = slba;
    s[399:384] = nlb;
    return s;
  endfunction

  function automatic logic [7:0] sqe_opc(logic [511:0] s);
    return s[7:0];
  endfunction

  function automatic logic [15:0] sqe_cid(logic [511:0] s);
    return s[31:16];
  endfunction

  function automatic logic [31:0] sqe_nsid(logic [511:0] s);
    return s[63:32];
  endfunction

  function automatic logic [63:0] sqe_prp1(logic [511:0] s);
    return s[255:192];
  endfunction

  function automatic logic [63:0] sqe_slba(logic [511:0] s);
    return s[383:320];
  endfunction

  function automatic logic [15:0] sqe_nlb(logic [511:0] s);
    return s[399:384];
  endfunction

  // Descriptor fields
  function automatic logic [127:0] dsc_pack(logic [39:0] device, logic [7:0] target, logic [4:0] count,
                                            logic [4:0] tag, logic write, logic last, logic [3:0] queue,
                                            logic [63:0] buffer);
    logic [127:0] d;
    d = '0;
    d[39:0] = device;
    d[47:40] = target;
    d[52:48] = count;
    d[57:53] = tag;
    d[58] = write;
    d[59] = last;
    d[63:60] = queue;
    d[127:64] = buffer;
    return d;
  endfunction

  function automatic logic [4:0] dsc_tag(logic [127:0] d);
    return d[57:53];
  endfunction

  function automatic logic [127:0] dsc_with_tag(logic [127:0] d, logic [4:0] tag);
    logic [127:0] r;
    r = d;
    r[57:53] = tag;
    return r;
  endfunction

  function automatic int dsc_blocks(logic [127:0] d);
    return int'(d[52:48]) + 1;
  endfunction

  function automatic bit dsc_last(logic [127:0] d);
    return d[59];
  endfunction

  // Storage completion
  function automatic logic [31:0] stc_pack(logic [4:0] tag, logic [5:0] credits, logic [7:0] status);
    logic [31:0] c;
    c = '0;
    c[4:0] = tag;
    c[13:8] = credits;
    c[23:16] = status;
    return c;
  endfunction

  // Completion entry
  function automatic logic [127:0] cqe_pack(logic [31:0] dw0, logic [15:0] sqhd, logic [2:0] tile_id,
                                            logic [3:0] queue, logic [15:0] cid, logic [7:0] sc);
    logic [127:0] c;
    c = '0;
    c[31:0] = dw0;
    c[79:64] = sqhd;
    c[95:80] = {9'b0, tile_id, queue};
    c[111:96] = cid;
    c[120:113] = sc;
    return c;
  endfunction

  function automatic logic [3:0] cqe_queue(logic [127:0] c);
    return c[83:80];
  endfunction

  // One predicted command
  class scp_ref_command;
    logic [511:0] sqe;
    logic [3:0] queue;
    logic [7:0] opc;
    logic [15:0] cid;
    logic [31:0] nsid;
    logic [5:0] ns;
    logic [63:0] prp1;
    logic [63:0] slba;
    logic [15:0] nlb;
    logic [35:0] first_block;
    logic [35:0] last_block;
    bit write;

    // Decode failure: status set, no descriptor, evt_command_error
    bit decode_error;

    // Some block is covered by no extent: descriptors up to it, then the range status
    bit range_stop;
    logic [35:0] stop_block;

    logic [7:0] status;
    logic [127:0] descriptors[$];

    function logic [127:0] cqe(logic [2:0] tile_id, logic [15:0] sqhd, logic [7:0] final_status, int issued);
      return cqe_pack(32'(issued), sqhd, tile_id, queue, cid, final_status);
    endfunction
  endclass

  // Extent table and command prediction
  class scp_ref_model;
    logic [127:0] table_words[NAMESPACES][EXTENTS];

    function new();
      for (int n = 0; n < NAMESPACES; n++) begin
        for (int i = 0; i < EXTENTS; i++) begin
          table_words[n][i] = '0;
        end
      end
    endfunction

    function void write_extent(int n, int i, logic [127:0] e);
      table_words[n][i] = e;
    endfunction

    function logic [127:0] read_extent(int n, int i);
      return table_words[n][i];
    endfunction

    // Index of the extent of n covering block, -1 if none; the lowest index wins where extents overlap
    function int covering(int n, logic [35:0] block);
      for (int i = 0; i < EXTENTS; i++) begin
        if (extent_covers(table_words[n][i], block)) begin
          return i;
        end
      end
      return -1;
    endfunction

    // Group whose fetch installs the extent for block (0 to 3), 4 if no group covers it
    function int covering_group(int n, logic [35:0] block);
      int i;
      i = covering(n, block);
      return (i < 0) ? 4 : i / 4;
    endfunction

    function scp_ref_command predict(logic [511:0] sqe, logic [3:0] queue);
      scp_ref_command c;
      logic [64:0] end_sum;
      logic [35:0] b;
      logic [35:0] part_end;
      logic [127:0] e;
      logic [35:0] remaining;
      int i;
      int blocks;

      c = new();
      c.sqe = sqe;
      c.queue = queue;
      c.opc = sqe_opc(sqe);
      c.cid = sqe_cid(sqe);
      c.nsid = sqe_nsid(sqe);
      c.ns = 6'(c.nsid - 32'd1);
      c.prp1 = sqe_prp1(sqe);
      c.slba = sqe_slba(sqe);
      c.nlb = sqe_nlb(sqe);
      c.write = (c.opc == 8'h01);
      c.status = SC_SUCCESS;
      c.decode_error = 0;
      c.range_stop = 0;
      c.stop_block = '0;
      end_sum = {1'b0, c.slba} + 65'(c.nlb);
      c.first_block = c.slba[35:0];
      c.last_block = end_sum[35:0];

      // Decode checks in order
      if (c.opc != 8'h01 && c.opc != 8'h02) begin
        c.status = SC_OPCODE;
        c.decode_error = 1;
        return c;
      end
      if (c.nsid == 32'd0 || c.nsid > 32'd64) begin
        c.status = SC_NAMESPACE;
        c.decode_error = 1;
        return c;
      end
      if (end_sum >= 65'h10_0000_0000) begin
        c.status = SC_RANGE;
        c.decode_error = 1;
        return c;
      end

      // Walk the extents in block order
      b = c.first_block;
      forever begin
        i = covering(int'(c.ns), b);
        if (i < 0) begin
          c.status = SC_RANGE;
          c.range_stop = 1;
          c.stop_block = b;
          return c;
        end
        e = table_words[c.ns][i];
        part_end = (extent_end(e) < c.last_block) ? extent_end(e) : c.last_block;
        while (1) begin
          remaining = part_end - b + 36'd1;
          blocks = (remaining > 36'(MAX_BLOCKS)) ? MAX_BLOCKS : int'(remaining);
          c.descriptors.push_back(dsc_pack(40'(extent_base(e) + 40'(b - extent_start(e))), extent_target(e),
                                           5'(blocks - 1), 5'd0, c.write,
                                           (b + 36'(blocks) - 36'd1) == c.last_block, queue,
                                           c.prp1 + (64'(b - c.first_block) << 12)));
          if (b + 36'(blocks) - 36'd1 == part_end) begin
            break;
          end
          b = b + 36'(blocks);
        end
        if (part_end == c.last_block) begin
          return c;
        end
        b = part_end + 36'd1;
      end
    endfunction
  endclass

  // Capsule framing: a good capsule has cap_last on its fourth beat and on no earlier one.
  // A malformed capsule is reported at the beat where it is known to be bad (an early cap_last, or a fourth beat
  // without it); the beats after a late one are swallowed up to and including the next cap_last.
  class scp_ref_capsule_parser;
    int beat;
    bit discarding;
    logic [511:0] sqe;
    logic [3:0] queue;

    function new();
      reset();
    endfunction

    function void reset();
      beat = 0;
      discarding = 0;
      sqe = '0;
      queue = '0;
    endfunction

    function beat_result_e push(logic [127:0] data, logic last, logic [3:0] qid);
      if (discarding) begin
        if (last) begin
          discarding = 0;
        end
        return BEAT_NONE;
      end
      if (beat == 0) begin
        queue = qid;
      end
      sqe[128*beat +: 128] = data;
      if (beat < 3) begin
        if (last) begin
          beat = 0;
          return BEAT_MALFORMED;
        end
        beat++;
        return BEAT_NONE;
      end
      beat = 0;
      if (!last) begin
        discarding = 1;
        return BEAT_MALFORMED;
      end
      return BEAT_GOOD;
    endfunction
  endclass

  // Completion accounting by tag, status and SQHD per queue
  class scp_ref_scoreboard;
    bit busy[TAGS];
    bit finished[TAGS];
    int issued[TAGS];
    int returned[TAGS];
    logic [7:0] status[TAGS];
    logic [15:0] sqhd[QUEUES];

    function new();
      reset();
    endfunction

    function void reset();
      for (int t = 0; t < TAGS; t++) begin
        busy[t] = 0;
        finished[t] = 0;
        issued[t] = 0;
        returned[t] = 0;
        status[t] = SC_SUCCESS;
      end
      for (int q = 0; q < QUEUES; q++) begin
        sqhd[q] = '0;
      end
    endfunction

    // Returns 0 if the tag is already busy
    function bit allocate(int tag);
      if (busy[tag]) begin
        return 0;
      end
      busy[tag] = 1;
      finished[tag] = 0;
      issued[tag] = 0;
      returned[tag] = 0;
      status[tag] = SC_SUCCESS;
      return 1;
    endfunction

    // A descriptor handed over
    function void issue(int tag);
      issued[tag]++;
    endfunction

    // No more descriptors: last one issued, range stop or decode failure
    function void finish(int tag);
      finished[tag] = 1;
    endfunction

    // The first error sets the status
    function void set_status(int tag, logic [7:0] sc);
      if (status[tag] == SC_SUCCESS) begin
        status[tag] = sc;
      end
    endfunction

    function bit would_count(logic [31:0] stc);
      int tag;
      int credits;
      tag = int'(stc[4:0]);
      credits = int'(stc[13:8]);
      return busy[tag] && credits != 0 && credits <= issued[tag] - returned[tag];
    endfunction

    // Returns 1 if counted, 0 if dropped (evt_completion_error)
    function bit complete(logic [31:0] stc);
      int tag;
      tag = int'(stc[4:0]);
      if (!would_count(stc)) begin
        return 0;
      end
      returned[tag] += int'(stc[13:8]);
      if (stc[23:16] != 8'h00) begin
        set_status(tag, SC_TRANSFER);
      end
      return 1;
    endfunction

    function int outstanding(int tag);
      return issued[tag] - returned[tag];
    endfunction

    function bit done(int tag);
      return busy[tag] && finished[tag] && issued[tag] == returned[tag];
    endfunction

    // Completion entry handed over: the tag is free again
    function void release_tag(int tag);
      busy[tag] = 0;
    endfunction

    function logic [15:0] next_sqhd(int q);
      sqhd[q] = sqhd[q] + 16'd1;
      return sqhd[q];
    endfunction
  endclass

endpackage
