// Splitter of the tile
//
// The splitter walks one run at a time and issues a descriptor a cycle. Its
// loop only counts: within a part the block steps by 32 against the part's
// end, and at the end of a part the next part, read from the cache a step
// ahead by following the run's successor links, is loaded as it stands.
// Device and buffer addresses are added up on the way to the output register,
// which a skid register backs so that dsc_ready reaches no more than the
// output stage.
module scp_splitter #(
  parameter int CACHE_ENTRIES = 12
) (
  input  logic                                         clk,
  input  logic                                         reset_n,
  input  logic                                         scan_en,

  input  logic                                         run_valid,
  output logic                                         run_ready,
  input  logic                                         run_stop,
  input  logic [4:0]                                   run_tag,
  input  logic [5:0]                                   run_ns,
  input  logic                                         run_write,
  input  logic [3:0]                                   run_queue,
  input  logic [63:0]                                  run_buffer_base,
  input  logic [35:0]                                  run_last_block,
  input  logic                                         run_complete,
  input  logic                                         run_stale,
  input  logic [CACHE_ENTRIES-1:0]                     run_mask,
  input  logic [CACHE_ENTRIES-1:0]                     run_reach,
  input  logic [35:0]                                  run_block,
  input  logic [35:0]                                  run_part_end,
  input  logic [39:0]                                  run_extent_base,
  input  logic [35:0]                                  run_extent_start,
  input  logic [7:0]                                   run_target,
  input  logic                                         run_next_valid,
  input  logic [CACHE_ENTRIES-1:0]                     run_next_entry,

  input  logic [CACHE_ENTRIES-1:0][35:0]               entry_start,
  input  logic [CACHE_ENTRIES-1:0][35:0]               entry_end,
  input  logic [CACHE_ENTRIES-1:0][39:0]               entry_base,
  input  logic [CACHE_ENTRIES-1:0][7:0]                entry_target,
  input  logic [CACHE_ENTRIES-1:0][CACHE_ENTRIES-1:0]  predecessor,

  output logic                                         dsc_valid,
  input  logic                                         dsc_ready,
  output logic [127:0]                                 dsc_data,
  output logic                                         issue_valid,
  output logic [4:0]                                   issue_tag,
  output logic                                         issue_last,
  output logic                                         stop_valid,
  output logic [4:0]                                   stop_tag,
  output logic                                         evt_descriptor,

  output logic [CACHE_ENTRIES-1:0]                     splitter_held,
  input  logic                                         inv_valid,
  input  logic [5:0]                                   inv_ns,
  output logic                                         splitter_stale
);

  localparam int N = CACHE_ENTRIES;

  // Walk control
  logic         walk_active;
  logic         walk_stop;
  logic         walk_stale;
  logic         skid_valid;
  logic         produce;
  logic         stop_fire;
  logic         more;
  logic         run_end;
  logic         walk_done;
  logic         load;
  logic         step;
  logic         switch_part;
  logic         next_valid;
  logic [35:0]  block;
  logic [31:0]  block_ahead;
  logic [35:0]  part_end;

  // block_ahead is (block + 32) / 32 with its carry, so that the step
  // decision is one compare of registers.
  assign more = {block_ahead, block[4:0]} <= {1'b0, part_end};
  assign produce = walk_active && !walk_stop && !skid_valid;
  assign stop_fire = walk_active && walk_stop;
  assign run_end = !more && !next_valid;
  assign walk_done = stop_fire || (produce && run_end);
  assign run_ready = !walk_active || walk_done;
  assign load = run_valid && run_ready;
  assign step = produce && more;
  assign switch_part = produce && !more && next_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      walk_active <= 1'b0;
    end else if (load) begin
      walk_active <= 1'b1;
    end else if (walk_done) begin
      walk_active <= 1'b0;
    end
  end

  // Run fields
  logic                 run_clk;
  logic [4:0]           walk_tag;
  logic [5:0]           walk_ns;
  logic                 walk_write;
  logic [3:0]           walk_queue;
  logic [63:0]          walk_buffer_base;
  logic [35:0]          walk_last;
  logic                 walk_complete;
  logic [N-1:0]         walk_mask;
  logic [N-1:0]         walk_reach;

  scp_clock_gate u_run_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  always_ff @(posedge run_clk) begin
    walk_stop <= run_stop;
    walk_tag <= run_tag;
    walk_ns <= run_ns;
    walk_write <= run_write;
    walk_queue <= run_queue;
    walk_buffer_base <= run_buffer_base;
    walk_last <= run_last_block;
    walk_complete <= run_complete;
    walk_mask <= run_mask;
    walk_reach <= run_reach;
  end

  // Current part
  // The part's extent fields change only when a part is loaded, so they
  // share the clock gate of the next part's registers.
  logic        next_clk;
  logic [39:0] extent_base;
  logic [35:0] extent_start;
  logic [7:0]  target;
  logic [35:0] next_start;
  logic [35:0] next_end;
  logic [39:0] next_base;
  logic [7:0]  next_target;

  always_ff @(posedge clk) begin
    if (load) begin
      block <= run_block;
      block_ahead <= {1'b0, run_block[35:5]} + 32'd1;
    end else if (step) begin
      block <= {block_ahead[30:0], block[4:0]};
      block_ahead <= block_ahead + 32'd1;
    end else if (switch_part) begin
      block <= next_start;
      block_ahead <= {1'b0, next_start[35:5]} + 32'd1;
    end
  end

  always_ff @(posedge next_clk) begin
    if (load) begin
      part_end <= run_part_end;
      extent_base <= run_extent_base;
      extent_start <= run_extent_start;
      target <= run_target;
    end else begin
      part_end <= next_end;
      extent_base <= next_base;
      extent_start <= next_start;
      target <= next_target;
    end
  end

  // Next part
  // While a part is issued, the part after it is read from the cache. Its
  // entries are held by the run, so the read stays valid until it is used.
  // The chase stays within the run's mask, since an entry adjacent to the
  // run's last part may be cached, or installed while the run is walked.
  logic [N-1:0] next_entry;
  logic [N-1:0] chase;
  logic [N-1:0] prefetch_select;
  logic         prefetch_reach;
  logic [35:0]  prefetch_last;
  logic [35:0]  prefetch_start;
  logic [35:0]  prefetch_end;
  logic [39:0]  prefetch_base;
  logic [7:0]   prefetch_target;

  for (genvar i = 0; i < N; i++) begin : g_chase
    assign chase[i] = walk_mask[i] && (|(next_entry & predecessor[i]));
  end

  assign prefetch_select = load ? run_next_entry : chase;
  assign prefetch_reach = |(prefetch_select & (load ? run_reach : walk_reach));
  assign prefetch_last = load ? run_last_block : walk_last;

  always_comb begin
    prefetch_start = '0;
    prefetch_end = '0;
    prefetch_base = '0;
    prefetch_target = '0;
    for (int i = 0; i < N; i++) begin
      prefetch_start = prefetch_start | (entry_start[i] & {36{prefetch_select[i]}});
      prefetch_end = prefetch_end | (entry_end[i] & {36{prefetch_select[i]}});
      prefetch_base = prefetch_base | (entry_base[i] & {40{prefetch_select[i]}});
      prefetch_target = prefetch_target | (entry_target[i] & {8{prefetch_select[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      next_valid <= run_next_valid;
    end else if (switch_part) begin
      next_valid <= |chase;
    end
  end

  scp_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (load || switch_part),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_entry <= prefetch_select;
    next_start <= prefetch_start;
    next_end <= prefetch_reach ? prefetch_last : prefetch_end;
    next_base <= prefetch_base;
    next_target <= prefetch_target;
  end

  // Descriptor
  logic [39:0]  device;
  logic [63:0]  buffer;
  logic [4:0]   count;
  logic         last;
  logic [127:0] descriptor;

  assign device = extent_base + {4'b0, block} - {4'b0, extent_start};
  assign buffer = walk_buffer_base + {16'b0, block, 12'b0};
  assign count = more ? 5'd31 : part_end[4:0] - block[4:0];
  assign last = run_end && walk_complete;
  assign descriptor = {buffer, walk_queue, last, walk_write, walk_tag, count, target, device};

  // Invalidate marks
  // Only the slot with a run's last descriptor keeps the run's namespace,
  // hold mask and invalidate mark, since the run is over once it is handed
  // over.
  logic inv_walk;
  logic descriptor_stale;

  assign inv_walk = inv_valid && (inv_ns == walk_ns);
  assign descriptor_stale = walk_stale || inv_walk;

  always_ff @(posedge clk) begin
    if (load) begin
      walk_stale <= run_stale || (inv_valid && (inv_ns == run_ns));
    end else begin
      walk_stale <= descriptor_stale;
    end
  end

  // Skid slot
  logic         skid_clk;
  logic [127:0] skid_data;
  logic         skid_run_end;
  logic [N-1:0] skid_hold;
  logic [5:0]   skid_ns;
  logic         skid_stale;
  logic         skid_stale_kept;
  logic         out_valid;
  logic         out_open;

  assign out_open = !out_valid || dsc_ready;
  assign skid_stale_kept = skid_stale || (inv_valid && (inv_ns == skid_ns));

  scp_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (produce),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= descriptor;
    skid_run_end <= run_end;
    skid_hold <= walk_mask;
    skid_ns <= walk_ns;
  end

  always_ff @(posedge clk) begin
    if (produce) begin
      skid_stale <= descriptor_stale;
    end else begin
      skid_stale <= skid_stale_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      skid_valid <= !out_open;
    end else begin
      skid_valid <= produce && !out_open;
    end
  end

  // Output slot
  logic [127:0] out_data;
  logic         out_run_end;
  logic [N-1:0] out_hold;
  logic [5:0]   out_ns;
  logic         out_stale;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
    end else if (out_open) begin
      out_valid <= skid_valid || produce;
    end
  end

  always_ff @(posedge clk) begin
    if (out_open && skid_valid) begin
      out_data <= skid_data;
      out_run_end <= skid_run_end;
      out_hold <= skid_hold;
      out_ns <= skid_ns;
      out_stale <= skid_stale_kept;
    end else if (out_open) begin
      out_data <= descriptor;
      out_run_end <= run_end;
      out_hold <= walk_mask;
      out_ns <= walk_ns;
      out_stale <= descriptor_stale;
    end else begin
      out_stale <= out_stale || (inv_valid && (inv_ns == out_ns));
    end
  end

  assign dsc_valid = out_valid;
  assign dsc_data = out_data;

  // Hold and invalidate state
  logic walk_run;
  logic out_run;
  logic skid_run;

  assign walk_run = walk_active && !walk_stop;
  assign out_run = out_valid && out_run_end;
  assign skid_run = skid_valid && skid_run_end;
  assign splitter_held = (walk_run ? walk_mask : '0) | (out_run ? out_hold : '0) | (skid_run ? skid_hold : '0);
  assign splitter_stale = (walk_run && walk_stale) || (out_run && out_stale) || (skid_run && skid_stale);

  // Scoreboard pulses
  logic [4:0] pulse_tag;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_valid <= 1'b0;
      stop_valid <= 1'b0;
      evt_descriptor <= 1'b0;
    end else begin
      issue_valid <= produce;
      stop_valid <= stop_fire;
      evt_descriptor <= out_valid && dsc_ready;
    end
  end

  always_ff @(posedge clk) begin
    pulse_tag <= walk_tag;
    issue_last <= last;
  end

  assign issue_tag = pulse_tag;
  assign stop_tag = pulse_tag;

endmodule
