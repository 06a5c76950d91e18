// Lookup of the covered run
//
// One command at a time sits in the command register with its current block.
// The cache compares it in one cycle, and in the next the ordering logic finds
// the run: the entry that contains the current block, followed by every hit
// entry up to the first one whose predecessor is not cached. The run goes to
// the splitter with its first part ready; if it ends before the command does,
// the command steps to the block after the run and is compared again, and a
// compare with no entry containing the block hands the block to the miss unit.
module scp_lookup #(
  parameter int CACHE_ENTRIES = 12
) (
  input  logic                                         clk,
  input  logic                                         reset_n,
  input  logic                                         scan_en,

  input  logic                                         cmd_valid,
  output logic                                         cmd_ready,
  input  logic [4:0]                                   cmd_tag,
  input  logic [5:0]                                   cmd_ns,
  input  logic [35:0]                                  cmd_first_block,
  input  logic [35:0]                                  cmd_last_block,
  input  logic                                         cmd_write,
  input  logic [63:0]                                  cmd_buffer,
  input  logic [3:0]                                   cmd_queue,

  output logic                                         compare_enable,
  output logic [5:0]                                   compare_ns,
  output logic [35:0]                                  compare_first,
  output logic [35:0]                                  compare_last,
  input  logic [CACHE_ENTRIES-1:0]                     hit,
  input  logic [CACHE_ENTRIES-1:0]                     contains,
  input  logic [CACHE_ENTRIES-1:0]                     reach,
  input  logic [CACHE_ENTRIES-1:0]                     linked,
  input  logic [CACHE_ENTRIES-1:0][35:0]               entry_start,
  input  logic [CACHE_ENTRIES-1:0][35:0]               entry_end,
  input  logic [CACHE_ENTRIES-1:0][39:0]               entry_base,
  input  logic [CACHE_ENTRIES-1:0][7:0]                entry_target,
  input  logic [CACHE_ENTRIES-1:0][CACHE_ENTRIES-1:0]  below,
  input  logic [CACHE_ENTRIES-1:0][CACHE_ENTRIES-1:0]  predecessor,
  output logic [CACHE_ENTRIES-1:0]                     lookup_held,

  output logic                                         miss_start,
  output logic [5:0]                                   miss_ns,
  output logic [35:0]                                  miss_block,
  input  logic                                         miss_installed,
  input  logic                                         miss_stopped,
  input  logic                                         install_load,
  input  logic [35:0]                                  install_before,
  input  logic [35:0]                                  install_after,

  output logic                                         run_valid,
  input  logic                                         run_ready,
  output logic                                         run_stop,
  output logic [4:0]                                   run_tag,
  output logic [5:0]                                   run_ns,
  output logic                                         run_write,
  output logic [3:0]                                   run_queue,
  output logic [63:0]                                  run_buffer_base,
  output logic [35:0]                                  run_last_block,
  output logic                                         run_complete,
  output logic                                         run_stale,
  output logic [CACHE_ENTRIES-1:0]                     run_mask,
  output logic [CACHE_ENTRIES-1:0]                     run_reach,
  output logic [35:0]                                  run_block,
  output logic [35:0]                                  run_part_end,
  output logic [39:0]                                  run_extent_base,
  output logic [35:0]                                  run_extent_start,
  output logic [7:0]                                   run_target,
  output logic                                         run_next_valid,
  output logic [CACHE_ENTRIES-1:0]                     run_next_entry,

  input  logic                                         inv_valid,
  input  logic [5:0]                                   inv_ns,
  input  logic                                         splitter_stale,
  output logic                                         inv_ack
);

  localparam int N = CACHE_ENTRIES;

  typedef enum logic [2:0] {
    PHASE_COMPARE,
    PHASE_ORDER,
    PHASE_ADVANCE,
    PHASE_STEP,
    PHASE_MISS,
    PHASE_STOP
  } phase_t;

  logic   busy;
  phase_t phase;
  logic   take;

  assign cmd_ready = !busy && reset_n;
  assign take = cmd_valid && cmd_ready;

  // Command register
  // Fields that stay for the whole command are loaded through a clock gate.
  // The buffer base is PRP1 - SLBA x 4096, so that a descriptor's buffer is
  // the base plus its block times 4096.
  logic        command_clk;
  logic [4:0]  tag;
  logic [5:0]  ns;
  logic [35:0] last_block;
  logic        write;
  logic [3:0]  queue;
  logic [63:0] buffer_base;
  logic [35:0] block;

  scp_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    tag <= cmd_tag;
    ns <= cmd_ns;
    last_block <= cmd_last_block;
    write <= cmd_write;
    queue <= cmd_queue;
    buffer_base <= cmd_buffer - {16'b0, cmd_first_block, 12'b0};
  end

  assign compare_enable = busy && (phase == PHASE_COMPARE);
  assign compare_ns = ns;

  // Ordering
  // An entry is in the run when it hits, is the head or has its predecessor
  // cached, and no hit entry below it lacks both. With no two cached extents
  // of a namespace overlapping, that is exactly the gap-free chain from the
  // head.
  logic         ordering;
  logic [N-1:0] chained;
  logic [N-1:0] broken;
  logic [N-1:0] member;
  logic [N-1:0] tail;
  logic [N-1:0] head_next;
  logic         head_found;
  logic         head_reach;
  logic         complete;

  assign ordering = busy && (phase == PHASE_ORDER);
  assign chained = contains | linked;
  assign broken = hit & ~chained;
  assign head_found = |contains;
  assign head_reach = |(contains & reach);
  assign complete = |(member & reach);

  for (genvar i = 0; i < N; i++) begin : g_order
    logic [N-1:0] above;

    for (genvar j = 0; j < N; j++) begin : g_transpose
      assign above[j] = below[j][i];
    end

    assign member[i] = hit[i] && chained[i] && !(|(broken & above));
    assign tail[i] = member[i] && !(|(member & below[i]));
    assign head_next[i] = hit[i] && (|(contains & predecessor[i]));
  end

  // Head select
  // The same multiplexer picks the tail's end when the command steps past a
  // run that ended early.
  logic [N-1:0] select;
  logic [35:0]  selected_start;
  logic [35:0]  selected_end;
  logic [39:0]  selected_base;
  logic [7:0]   selected_target;
  logic [N-1:0] tail_q;

  assign select = (phase == PHASE_ADVANCE) ? tail_q : contains;

  always_comb begin
    selected_start = '0;
    selected_end = '0;
    selected_base = '0;
    selected_target = '0;
    for (int i = 0; i < N; i++) begin
      selected_start = selected_start | (entry_start[i] & {36{select[i]}});
      selected_end = selected_end | (entry_end[i] & {36{select[i]}});
      selected_base = selected_base | (entry_base[i] & {40{select[i]}});
      selected_target = selected_target | (entry_target[i] & {8{select[i]}});
    end
  end

  // Run to the splitter
  logic cmp_stale;

  assign run_valid = (ordering && head_found) || (busy && (phase == PHASE_STOP));
  assign run_stop = (phase == PHASE_STOP);
  assign run_tag = tag;
  assign run_ns = ns;
  assign run_write = write;
  assign run_queue = queue;
  assign run_buffer_base = buffer_base;
  assign run_last_block = last_block;
  assign run_complete = complete;
  assign run_stale = cmp_stale;
  assign run_mask = member;
  assign run_reach = reach;
  assign run_block = block;
  assign run_part_end = head_reach ? last_block : selected_end;
  assign run_extent_base = selected_base;
  assign run_extent_start = selected_start;
  assign run_target = selected_target;
  assign run_next_valid = |head_next;
  assign run_next_entry = head_next;

  // A run is held from its compare on, so the hit entries of a compare
  // waiting for the splitter are kept from the victim choice.
  assign lookup_held = ordering ? hit : '0;

  // Miss
  assign miss_start = ordering && !head_found;
  assign miss_ns = ns;
  assign miss_block = block;

  // Phase
  logic run_taken;

  assign run_taken = run_valid && run_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
      phase <= PHASE_COMPARE;
    end else begin
      case (phase)
        PHASE_COMPARE: begin
          if (busy) begin
            phase <= PHASE_ORDER;
          end
        end
        PHASE_ORDER: begin
          if (!head_found) begin
            phase <= PHASE_MISS;
          end else if (run_taken && complete) begin
            busy <= 1'b0;
            phase <= PHASE_COMPARE;
          end else if (run_taken) begin
            phase <= PHASE_ADVANCE;
          end
        end
        PHASE_ADVANCE: begin
          phase <= PHASE_STEP;
        end
        PHASE_STEP: begin
          phase <= PHASE_COMPARE;
        end
        PHASE_MISS: begin
          if (miss_installed) begin
            phase <= PHASE_COMPARE;
          end else if (miss_stopped) begin
            phase <= PHASE_STOP;
          end
        end
        PHASE_STOP: begin
          if (run_taken) begin
            busy <= 1'b0;
            phase <= PHASE_COMPARE;
          end
        end
        default: begin
          phase <= PHASE_COMPARE;
        end
      endcase
      if (take) begin
        busy <= 1'b1;
      end
    end
  end

  // Current block
  // Stepping past a run takes two cycles, the tail's end in the first and
  // the increment in the second, to keep the select and the carry apart.
  logic [35:0] block_after;

  assign block_after = block + 36'd1;

  always_ff @(posedge clk) begin
    if (take) begin
      block <= cmd_first_block;
    end else if (phase == PHASE_ADVANCE) begin
      block <= selected_end;
    end else if (phase == PHASE_STEP) begin
      block <= block_after;
    end
  end

  // Compare operands
  // The comparators read registers of their own rather than a multiplexer,
  // which would sit in front of every entry's compare. The miss unit loads
  // them with the fetched extent for the install compare, and the command's
  // values return once the extent is written.
  always_ff @(posedge clk) begin
    if (take) begin
      compare_first <= cmd_first_block;
      compare_last <= cmd_last_block;
    end else if (phase == PHASE_STEP) begin
      compare_first <= block_after;
    end else if (install_load) begin
      compare_first <= install_before;
      compare_last <= install_after;
    end else if (miss_installed) begin
      compare_first <= block;
      compare_last <= last_block;
    end
  end

  always_ff @(posedge clk) begin
    if (ordering) begin
      tail_q <= tail;
    end
  end

  // Invalidate
  // A compare of the namespace in the cycle of the invalidate, or one still
  // waiting for the splitter, saw the entries before the clear, so its run
  // counts as looked up before the invalidate.
  logic inv_match;
  logic inv_pending;

  assign inv_match = inv_valid && (inv_ns == ns);

  always_ff @(posedge clk) begin
    if (compare_enable) begin
      cmp_stale <= inv_match;
    end else begin
      cmp_stale <= cmp_stale || inv_match;
    end
  end

  logic ack_now;

  assign ack_now = inv_pending && !(ordering && cmp_stale) && !splitter_stale;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      inv_pending <= 1'b0;
      inv_ack <= 1'b0;
    end else begin
      inv_ack <= ack_now;
      if (inv_valid) begin
        inv_pending <= 1'b1;
      end else if (ack_now) begin
        inv_pending <= 1'b0;
      end
    end
  end

endmodule
