// Extent cache of the tile
//
// The entries live in flip-flops, each behind its own clock gate, with the
// valid bits kept apart so that an invalidate clears them without touching the
// data. Every entry compares the rest of a command's range at once, and the
// hit, contains, reach and linked masks are registered for the ordering stage.
// Two tables over entry pairs, written at install, record which entry starts
// below the other and which pairs are adjacent, so the block order of a run
// needs no compare at lookup. An install reuses the comparators against the
// fetched extent, clears any entry of its namespace that overlaps it, and
// writes the round-robin victim among the entries that are not held.
module scp_extent_cache #(
  parameter int CACHE_ENTRIES = 12
) (
  input  logic                                         clk,
  input  logic                                         reset_n,
  input  logic                                         scan_en,

  input  logic                                         compare_enable,
  input  logic [5:0]                                   compare_ns,
  input  logic [35:0]                                  compare_first,
  input  logic [35:0]                                  compare_last,
  output logic [CACHE_ENTRIES-1:0]                     hit,
  output logic [CACHE_ENTRIES-1:0]                     contains,
  output logic [CACHE_ENTRIES-1:0]                     reach,
  output logic [CACHE_ENTRIES-1:0]                     linked,

  output logic [CACHE_ENTRIES-1:0][35:0]               entry_start,
  output logic [CACHE_ENTRIES-1:0][35:0]               entry_end,
  output logic [CACHE_ENTRIES-1:0][39:0]               entry_base,
  output logic [CACHE_ENTRIES-1:0][7:0]                entry_target,
  output logic [CACHE_ENTRIES-1:0][CACHE_ENTRIES-1:0]  below,
  output logic [CACHE_ENTRIES-1:0][CACHE_ENTRIES-1:0]  predecessor,

  input  logic                                         install_request,
  input  logic [5:0]                                   install_ns,
  input  logic [35:0]                                  install_start,
  input  logic [35:0]                                  install_end,
  input  logic [39:0]                                  install_base,
  input  logic [7:0]                                   install_target,
  input  logic                                         install_at_zero,
  input  logic                                         install_at_top,
  input  logic [CACHE_ENTRIES-1:0]                     held,
  output logic                                         install_write,

  input  logic                                         inv_valid,
  input  logic [5:0]                                   inv_ns
);

  localparam int N = CACHE_ENTRIES;
  localparam int PAIRS = N * (N - 1) / 2;

  logic [N-1:0]      entry_valid;
  logic [N-1:0][5:0] entry_ns;
  logic [N-1:0]      write_entry;

  // Entries and their comparators
  // For an install the operands are the fetched extent's start - 1 and
  // end + 1, so that the same comparators find its neighbours and overlaps.
  logic [N-1:0] namespace_match;
  logic [N-1:0] end_ge_first;
  logic [N-1:0] end_eq_first;
  logic [N-1:0] start_le_last;
  logic [N-1:0] start_eq_last;
  logic [N-1:0] start_le_first;
  logic [N-1:0] end_ge_last;

  for (genvar i = 0; i < N; i++) begin : g_entry
    logic        gated_clk;
    logic [5:0]  ns_q;
    logic [35:0] start_q;
    logic [35:0] end_q;
    logic [39:0] base_q;
    logic [7:0]  target_q;

    scp_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_entry[i]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      ns_q <= install_ns;
      start_q <= install_start;
      end_q <= install_end;
      base_q <= install_base;
      target_q <= install_target;
    end

    assign entry_ns[i] = ns_q;
    assign entry_start[i] = start_q;
    assign entry_end[i] = end_q;
    assign entry_base[i] = base_q;
    assign entry_target[i] = target_q;

    assign namespace_match[i] = entry_valid[i] && (ns_q == compare_ns);
    assign end_ge_first[i] = end_q >= compare_first;
    assign end_eq_first[i] = end_q == compare_first;
    assign start_le_last[i] = start_q <= compare_last;
    assign start_eq_last[i] = start_q == compare_last;
    assign start_le_first[i] = start_q <= compare_first;
    assign end_ge_last[i] = end_q >= compare_last;
  end

  // Pair tables
  // Only pairs i < j are stored. below[i][j] is start_i < start_j, and
  // predecessor[i][j] is end_j + 1 == start_i. Both hold for entries of one
  // namespace only, which is all the lookup asks of them.
  logic [PAIRS-1:0] pair_below;
  logic [PAIRS-1:0] pair_adjacent;
  logic [N-1:0]     precedes;
  logic [N-1:0]     follows;
  logic [N-1:0]     end_reaches_start;
  logic [N-1:0]     start_within_end;
  logic [N-1:0]     overlap;

  assign precedes = namespace_match & end_eq_first & {N{!install_at_zero}};
  assign follows = namespace_match & start_eq_last & {N{!install_at_top}};
  assign end_reaches_start = {N{install_at_zero}} | (end_ge_first & ~end_eq_first);
  assign start_within_end = {N{install_at_top}} | (start_le_last & ~start_eq_last);
  assign overlap = namespace_match & end_reaches_start & start_within_end;

  for (genvar i = 0; i < N; i++) begin : g_row
    for (genvar j = i + 1; j < N; j++) begin : g_column
      localparam int P = i * N - i * (i + 1) / 2 + j - i - 1;

      always_ff @(posedge clk) begin
        if (write_entry[j]) begin
          pair_below[P] <= !end_reaches_start[i];
          pair_adjacent[P] <= precedes[i] || follows[i];
        end else if (write_entry[i]) begin
          pair_below[P] <= end_reaches_start[j];
          pair_adjacent[P] <= precedes[j] || follows[j];
        end
      end

      assign below[i][j] = pair_below[P];
      assign below[j][i] = !pair_below[P];
      assign predecessor[j][i] = pair_adjacent[P] && pair_below[P];
      assign predecessor[i][j] = pair_adjacent[P] && !pair_below[P];
    end

    assign below[i][i] = 1'b0;
    assign predecessor[i][i] = 1'b0;
  end

  // Compare results
  logic [N-1:0] hit_next;
  logic [N-1:0] linked_next;

  assign hit_next = namespace_match & start_le_last & end_ge_first;

  for (genvar i = 0; i < N; i++) begin : g_linked
    assign linked_next[i] = |(entry_valid & predecessor[i]);
  end

  always_ff @(posedge clk) begin
    if (compare_enable) begin
      hit <= hit_next;
      contains <= hit_next & start_le_first;
      reach <= end_ge_last;
      linked <= linked_next;
    end
  end

  // Victim choice
  // start_mask marks the entries at or after the round-robin pointer.
  logic [N-1:0] start_mask;
  logic [N-1:0] free;
  logic [N-1:0] free_upper;
  logic [N-1:0] candidates;
  logic [N-1:0] victim;
  logic         install_cleared;

  assign free = ~held;
  assign free_upper = free & start_mask;
  assign candidates = (|free_upper) ? free_upper : free;

  always_comb begin
    victim = '0;
    for (int i = 0; i < N; i++) begin
      if (candidates[i] && !(|victim)) begin
        victim[i] = 1'b1;
      end
    end
  end

  // A clear of the same namespace wins over the install.
  assign install_cleared = inv_valid && (inv_ns == install_ns);
  assign install_write = install_request && (|free) && !install_cleared;
  assign write_entry = install_write ? victim : '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_mask <= '1;
    end else if (install_write) begin
      for (int i = 0; i < N; i++) begin
        start_mask[i] <= victim[N-1] || (|(victim & ((N'(1) << i) - N'(1))));
      end
    end
  end

  // Valid bits
  logic [N-1:0] clear_entry;

  for (genvar i = 0; i < N; i++) begin : g_clear
    assign clear_entry[i] = inv_valid && (entry_ns[i] == inv_ns);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= write_entry | (entry_valid & ~clear_entry & ~(overlap & {N{install_write}}));
    end
  end

endmodule
