// Lookup path of the tile: lookup, extent cache, miss unit and splitter
module scp_lookup_path #(
  parameter int CACHE_ENTRIES = 12
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [4:0]   cmd_tag,
  input  logic [5:0]   cmd_ns,
  input  logic [35:0]  cmd_first_block,
  input  logic [35:0]  cmd_last_block,
  input  logic         cmd_write,
  input  logic [63:0]  cmd_buffer,
  input  logic [3:0]   cmd_queue,

  output logic         dsc_valid,
  input  logic         dsc_ready,
  output logic [127:0] dsc_data,

  output logic         issue_valid,
  output logic [4:0]   issue_tag,
  output logic         issue_last,
  output logic         stop_valid,
  output logic [4:0]   stop_tag,

  output logic         miss_req_valid,
  input  logic         miss_req_ready,
  output logic [5:0]   miss_req_ns,
  output logic [1:0]   miss_req_group,
  input  logic         miss_rsp_valid,
  input  logic [127:0] miss_rsp_data,

  input  logic         inv_valid,
  input  logic [5:0]   inv_ns,
  output logic         inv_ack,

  output logic         evt_descriptor,
  output logic         evt_miss
);

  localparam int N = CACHE_ENTRIES;

  // Cache interface
  logic                 compare_enable;
  logic [5:0]           compare_ns;
  logic [35:0]          compare_first;
  logic [35:0]          compare_last;
  logic [N-1:0]         hit;
  logic [N-1:0]         contains;
  logic [N-1:0]         reach;
  logic [N-1:0]         linked;
  logic [N-1:0][35:0]   entry_start;
  logic [N-1:0][35:0]   entry_end;
  logic [N-1:0][39:0]   entry_base;
  logic [N-1:0][7:0]    entry_target;
  logic [N-1:0][N-1:0]  below;
  logic [N-1:0][N-1:0]  predecessor;
  logic [N-1:0]         lookup_held;
  logic [N-1:0]         splitter_held;

  // Install interface
  logic                 install_request;
  logic [5:0]           install_ns;
  logic [35:0]          install_start;
  logic [35:0]          install_end;
  logic [39:0]          install_base;
  logic [7:0]           install_target;
  logic [35:0]          install_before;
  logic [35:0]          install_after;
  logic                 install_at_zero;
  logic                 install_at_top;
  logic                 install_load;
  logic                 install_write;

  // Miss interface
  logic                 miss_start;
  logic [5:0]           miss_ns;
  logic [35:0]          miss_block;
  logic                 miss_stopped;

  // Run interface
  logic                 run_valid;
  logic                 run_ready;
  logic                 run_stop;
  logic [4:0]           run_tag;
  logic [5:0]           run_ns;
  logic                 run_write;
  logic [3:0]           run_queue;
  logic [63:0]          run_buffer_base;
  logic [35:0]          run_last_block;
  logic                 run_complete;
  logic                 run_stale;
  logic [N-1:0]         run_mask;
  logic [N-1:0]         run_reach;
  logic [35:0]          run_block;
  logic [35:0]          run_part_end;
  logic [39:0]          run_extent_base;
  logic [35:0]          run_extent_start;
  logic [7:0]           run_target;
  logic                 run_next_valid;
  logic [N-1:0]         run_next_entry;
  logic                 splitter_stale;

  scp_lookup #(
    .CACHE_ENTRIES (N)
  ) u_lookup (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .cmd_valid         (cmd_valid),
    .cmd_ready         (cmd_ready),
    .cmd_tag           (cmd_tag),
    .cmd_ns            (cmd_ns),
    .cmd_first_block   (cmd_first_block),
    .cmd_last_block    (cmd_last_block),
    .cmd_write         (cmd_write),
    .cmd_buffer        (cmd_buffer),
    .cmd_queue         (cmd_queue),
    .compare_enable    (compare_enable),
    .compare_ns        (compare_ns),
    .compare_first     (compare_first),
    .compare_last      (compare_last),
    .hit               (hit),
    .contains          (contains),
    .reach             (reach),
    .linked            (linked),
    .entry_start       (entry_start),
    .entry_end         (entry_end),
    .entry_base        (entry_base),
    .entry_target      (entry_target),
    .below             (below),
    .predecessor       (predecessor),
    .lookup_held       (lookup_held),
    .miss_start        (miss_start),
    .miss_ns           (miss_ns),
    .miss_block        (miss_block),
    .miss_installed    (install_write),
    .miss_stopped      (miss_stopped),
    .install_load      (install_load),
    .install_before    (install_before),
    .install_after     (install_after),
    .run_valid         (run_valid),
    .run_ready         (run_ready),
    .run_stop          (run_stop),
    .run_tag           (run_tag),
    .run_ns            (run_ns),
    .run_write         (run_write),
    .run_queue         (run_queue),
    .run_buffer_base   (run_buffer_base),
    .run_last_block    (run_last_block),
    .run_complete      (run_complete),
    .run_stale         (run_stale),
    .run_mask          (run_mask),
    .run_reach         (run_reach),
    .run_block         (run_block),
    .run_part_end      (run_part_end),
    .run_extent_base   (run_extent_base),
    .run_extent_start  (run_extent_start),
    .run_target        (run_target),
    .run_next_valid    (run_next_valid),
    .run_next_entry    (run_next_entry),
    .inv_valid         (inv_valid),
    .inv_ns            (inv_ns),
    .splitter_stale    (splitter_stale),
    .inv_ack           (inv_ack)
  );

  scp_extent_cache #(
    .CACHE_ENTRIES (N)
  ) u_extent_cache (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .compare_enable  (compare_enable),
    .compare_ns      (compare_ns),
    .compare_first   (compare_first),
    .compare_last    (compare_last),
    .hit             (hit),
    .contains        (contains),
    .reach           (reach),
    .linked          (linked),
    .entry_start     (entry_start),
    .entry_end       (entry_end),
    .entry_base      (entry_base),
    .entry_target    (entry_target),
    .below           (below),
    .predecessor     (predecessor),
    .install_request (install_request),
    .install_ns      (install_ns),
    .install_start   (install_start),
    .install_end     (install_end),
    .install_base    (install_base),
    .install_target  (install_target),
    .install_at_zero (install_at_zero),
    .install_at_top  (install_at_top),
    .held            (lookup_held | splitter_held),
    .install_write   (install_write),
    .inv_valid       (inv_valid),
    .inv_ns          (inv_ns)
  );

  scp_miss_unit u_miss_unit (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .miss_start      (miss_start),
    .miss_ns         (miss_ns),
    .miss_block      (miss_block),
    .miss_stopped    (miss_stopped),
    .miss_req_valid  (miss_req_valid),
    .miss_req_ready  (miss_req_ready),
    .miss_req_ns     (miss_req_ns),
    .miss_req_group  (miss_req_group),
    .miss_rsp_valid  (miss_rsp_valid),
    .miss_rsp_data   (miss_rsp_data),
    .install_request (install_request),
    .install_ns      (install_ns),
    .install_start   (install_start),
    .install_end     (install_end),
    .install_base    (install_base),
    .install_target  (install_target),
    .install_load    (install_load),
    .install_before  (install_before),
    .install_after   (install_after),
    .install_at_zero (install_at_zero),
    .install_at_top  (install_at_top),
    .install_write   (install_write),
    .inv_valid       (inv_valid),
    .inv_ns          (inv_ns),
    .evt_miss        (evt_miss)
  );

  scp_splitter #(
    .CACHE_ENTRIES (N)
  ) u_splitter (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .run_valid         (run_valid),
    .run_ready         (run_ready),
    .run_stop          (run_stop),
    .run_tag           (run_tag),
    .run_ns            (run_ns),
    .run_write         (run_write),
    .run_queue         (run_queue),
    .run_buffer_base   (run_buffer_base),
    .run_last_block    (run_last_block),
    .run_complete      (run_complete),
    .run_stale         (run_stale),
    .run_mask          (run_mask),
    .run_reach         (run_reach),
    .run_block         (run_block),
    .run_part_end      (run_part_end),
    .run_extent_base   (run_extent_base),
    .run_extent_start  (run_extent_start),
    .run_target        (run_target),
    .run_next_valid    (run_next_valid),
    .run_next_entry    (run_next_entry),
    .entry_start       (entry_start),
    .entry_end         (entry_end),
    .entry_base        (entry_base),
    .entry_target      (entry_target),
    .predecessor       (predecessor),
    .dsc_valid         (dsc_valid),
    .dsc_ready         (dsc_ready),
    .dsc_data          (dsc_data),
    .issue_valid       (issue_valid),
    .issue_tag         (issue_tag),
    .issue_last        (issue_last),
    .stop_valid        (stop_valid),
    .stop_tag          (stop_tag),
    .evt_descriptor    (evt_descriptor),
    .splitter_held     (splitter_held),
    .inv_valid         (inv_valid),
    .inv_ns            (inv_ns),
    .splitter_stale    (splitter_stale)
  );

endmodule
