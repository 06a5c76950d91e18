// Completion entries. Every tag taken by decode is appended to a linked list
// for its queue, and the head of each list leaves once its scoreboard entry is
// done, so a queue keeps submission order while queues stay independent. A
// select stage picks a queue with a done head round robin; the build stage then
// reads the entry, pops the head and writes the output register, which has a
// skid register behind it. The tag is freed once the entry is handed over.
module scp_cqe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic [2:0]   tile_id,

  input  logic         append_valid,
  input  logic [4:0]   append_tag,
  input  logic [3:0]   append_queue,

  input  logic [31:0]  done,
  output logic [4:0]   read_tag,
  input  logic [11:0]  read_issued,
  input  logic [15:0]  read_cid,
  input  logic [7:0]   read_status,
  output logic         free_valid,
  output logic [4:0]   free_tag,

  output logic         cqe_valid,
  input  logic         cqe_ready,
  output logic [127:0] cqe_data
);

  localparam int TAGS = 32;
  localparam int QUEUES = 16;

  typedef struct packed {
    logic [11:0] issued;
    logic [15:0] sqhd;
    logic [3:0]  queue_id;
    logic [15:0] cid;
    logic [7:0]  status;
    logic [4:0]  tag;
  } entry_t;

  logic [4:0]  next_tag [TAGS];
  logic [4:0]  head [QUEUES];
  logic [4:0]  tail [QUEUES];
  logic        listed [QUEUES];
  logic [15:0] sqhd [QUEUES];

  logic [15:0] head_ready;
  logic [15:0] later_ready;
  logic [15:0] grant_from;
  logic        grant_valid;
  logic [3:0]  grant_queue;
  logic [3:0]  last_grant;
  logic        select_load;
  logic        select_clk;
  logic        sel_valid;
  logic [3:0]  sel_queue;
  logic [4:0]  sel_tag;

  logic        build;
  logic        sel_is_tail;
  logic [4:0]  successor;
  logic [15:0] sqhd_next;
  logic        append_listed;
  logic [4:0]  append_tail;
  entry_t      built;

  logic        out_valid;
  logic        skid_valid;
  entry_t      out_entry;
  entry_t      skid_entry;
  logic        out_free;
  logic        out_load;
  logic        skid_load;
  logic        out_clk;
  logic        skid_clk;
  logic        handover;

  // Queues with a done head
  for (genvar q = 0; q < QUEUES; q++) begin : g_ready
    assign head_ready[q] = listed[q] & done[head[q]] & !(sel_valid & (sel_queue == 4'(q)));
  end

  // Round robin, starting after the last queue granted
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      later_ready[q] = head_ready[q] & (4'(q) > last_grant);
    end
    grant_from = (later_ready != 16'd0) ? later_ready : head_ready;
    grant_valid = head_ready != 16'd0;
    grant_queue = 4'd0;
    for (int q = QUEUES - 1; q >= 0; q--) begin
      if (grant_from[q]) begin
        grant_queue = 4'(q);
      end
    end
  end

  // Select register
  assign build = sel_valid & !skid_valid;
  assign select_load = !sel_valid | build;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sel_valid <= 1'b0;
      last_grant <= 4'd0;
    end else if (select_load) begin
      sel_valid <= grant_valid;
      if (grant_valid) begin
        last_grant <= grant_queue;
      end
    end
  end

  scp_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (select_load & grant_valid),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    sel_queue <= grant_queue;
    sel_tag <= head[grant_queue];
  end

  // Build the entry and pop the head
  assign read_tag = sel_tag;
  assign sel_is_tail = tail[sel_queue] == sel_tag;
  assign successor = next_tag[sel_tag];
  assign sqhd_next = sqhd[sel_queue] + 16'd1;

  assign built.issued = read_issued;
  assign built.sqhd = sqhd_next;
  assign built.queue_id = sel_queue;
  assign built.cid = read_cid;
  assign built.status = read_status;
  assign built.tag = sel_tag;

  // Queue lists
  assign append_listed = listed[append_queue];
  assign append_tail = tail[append_queue];

  for (genvar q = 0; q < QUEUES; q++) begin : g_queue
    logic append_hit;
    logic pop_hit;
    logic emptying;
    logic head_from_append;
    logic head_clk;
    logic tail_clk;
    logic sqhd_clk;
    logic queue_listed;
    logic [4:0] queue_head;
    logic [4:0] queue_tail;
    logic [15:0] queue_sqhd;

    assign append_hit = append_valid & (append_queue == 4'(q));
    assign pop_hit = build & (sel_queue == 4'(q));
    assign emptying = pop_hit & sel_is_tail;
    assign head_from_append = append_hit & (!queue_listed | emptying);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        queue_listed <= 1'b0;
      end else begin
        queue_listed <= append_hit | (queue_listed & !emptying);
      end
    end

    scp_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_from_append | (pop_hit & !emptying)),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
      if (head_from_append) begin
        queue_head <= append_tag;
      end else begin
        queue_head <= successor;
      end
    end

    scp_clock_gate u_tail_gate (
      .clk         (clk),
      .enable      (append_hit),
      .test_enable (scan_en),
      .gated_clk   (tail_clk)
    );

    always_ff @(posedge tail_clk) begin
      queue_tail <= append_tag;
    end

    // Submission queue head count
    scp_clock_gate u_sqhd_gate (
      .clk         (clk),
      .enable      (pop_hit | !reset_n),
      .test_enable (scan_en),
      .gated_clk   (sqhd_clk)
    );

    always_ff @(posedge sqhd_clk) begin
      if (!reset_n) begin
        queue_sqhd <= 16'd0;
      end else begin
        queue_sqhd <= sqhd_next;
      end
    end

    assign listed[q] = queue_listed;
    assign head[q] = queue_head;
    assign tail[q] = queue_tail;
    assign sqhd[q] = queue_sqhd;
  end

  // Links from each tag to the next in its queue
  for (genvar t = 0; t < TAGS; t++) begin : g_link
    logic link_clk;
    logic [4:0] link;

    scp_clock_gate u_link_gate (
      .clk         (clk),
      .enable      (append_valid & append_listed & (append_tail == 5'(t))),
      .test_enable (scan_en),
      .gated_clk   (link_clk)
    );

    always_ff @(posedge link_clk) begin
      link <= append_tag;
    end

    assign next_tag[t] = link;
  end

  // Output register and skid register
  // The valid register also samples rst_n, so that it is low from the edge
  // that first samples rst_n low, one edge before the local reset acts.
  assign cqe_valid = out_valid;
  assign handover = cqe_valid & cqe_ready;
  assign out_free = !out_valid | cqe_ready;
  assign out_load = out_free & (skid_valid | build);
  assign skid_load = !out_free & build;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= skid_valid | build;
      skid_valid <= 1'b0;
    end else if (build) begin
      skid_valid <= 1'b1;
    end
  end

  scp_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (skid_valid) begin
      out_entry <= skid_entry;
    end else begin
      out_entry <= built;
    end
  end

  scp_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_entry <= built;
  end

  assign cqe_data = {4'd0, 3'd0, out_entry.status, 1'b0, out_entry.cid, 9'd0, tile_id, out_entry.queue_id,
                     out_entry.sqhd, 32'd0, 20'd0, out_entry.issued};

  // Tag release, one edge after the handover
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_valid <= 1'b0;
    end else begin
      free_valid <= handover;
    end
  end

  always_ff @(posedge clk) begin
    free_tag <= out_entry.tag;
  end

endmodule
