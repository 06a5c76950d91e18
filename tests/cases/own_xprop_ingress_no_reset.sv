// scp_ingress with the reset of the held-capsule count left out. The count
// feeds itself, so the four-state reset check must find cap_ready unknown.
module scp_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         enable,

  input  logic         cap_valid,
  output logic         cap_ready,
  input  logic [127:0] cap_data,
  input  logic         cap_last,
  input  logic [3:0]   cap_qid,

  output logic         entry_valid,
  input  logic         entry_take,
  output logic         entry_opcode_ok,
  output logic         entry_write,
  output logic [15:0]  entry_cid,
  output logic         entry_namespace_ok,
  output logic [5:0]   entry_ns,
  output logic [63:0]  entry_prp1,
  output logic [35:0]  entry_slba,
  output logic         entry_slba_in_range,
  output logic         entry_slba_top_full,
  output logic [15:0]  entry_nlb,
  output logic [3:0]   entry_queue,

  output logic         capsule_event,
  output logic         malformed_event
);

  logic         ready_q;
  logic         handshake;
  logic         beat_clk;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_last;
  logic [3:0]   beat_qid;

  logic [1:0]   beat_index;
  logic         discarding;
  logic         framing;
  logic         good_capsule;
  logic         early_last;
  logic         missing_last;

  logic         write_slot;
  logic         read_slot;
  logic [1:0]   complete;
  logic         from_slot;
  logic         bypass_take;

  logic         opcode_ok;
  logic         namespace_ok;
  logic         slba_in_range;
  logic         slba_top_full;

  logic         slot_opcode_ok [2];
  logic         slot_write [2];
  logic [15:0]  slot_cid [2];
  logic         slot_namespace_ok [2];
  logic [5:0]   slot_ns [2];
  logic [3:0]   slot_queue [2];
  logic [63:0]  slot_prp1 [2];
  logic [35:0]  slot_slba [2];
  logic         slot_slba_in_range [2];
  logic         slot_slba_top_full [2];
  logic [15:0]  slot_nlb [2];

  logic [1:0]   held;
  logic [1:0]   held_base;
  logic         boundary;
  logic         ready_idle;
  logic         ready_next;

  // Port input register
  assign cap_ready = ready_q;
  assign handshake = cap_valid & cap_ready;

  scp_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (handshake),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= cap_data;
    beat_last <= cap_last;
    beat_qid <= cap_qid;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= handshake;
    end
  end

  // Capsule framing
  assign framing = beat_valid & !discarding;
  assign good_capsule = framing & beat_last & (beat_index == 2'd3);
  assign early_last = framing & beat_last & (beat_index != 2'd3);
  assign missing_last = framing & !beat_last & (beat_index == 2'd3);
  assign capsule_event = good_capsule;
  assign malformed_event = early_last | missing_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_index <= 2'd0;
      discarding <= 1'b0;
    end else if (beat_valid) begin
      if (discarding) begin
        discarding <= !beat_last;
      end else if (beat_last | (beat_index == 2'd3)) begin
        beat_index <= 2'd0;
        discarding <= !beat_last;
      end else begin
        beat_index <= beat_index + 2'd1;
      end
    end
  end

  // Field checks on the beat being written
  // We keep whether SLBA bits 35:16 are all ones, so that decode only needs the
  // carry out of the low 16 bits of SLBA + NLB for its range check.
  assign opcode_ok = (beat_data[7:0] == 8'h01) | (beat_data[7:0] == 8'h02);
  assign namespace_ok = (beat_data[63:32] != 32'd0) & (beat_data[63:32] <= 32'd64);
  assign slba_in_range = beat_data[127:100] == 28'd0;
  assign slba_top_full = &beat_data[99:80];

  // Entry slots, one clock gate for each beat's fields
  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic [3:0]  write_beat;
    logic [3:0]  field_clk;
    logic        opcode_good;
    logic        write;
    logic [15:0] cid;
    logic        namespace_good;
    logic [5:0]  ns;
    logic [3:0]  queue_id;
    logic [63:0] prp1;
    logic [35:0] slba;
    logic        slba_good;
    logic        top_full;
    logic [15:0] nlb;

    for (genvar b = 0; b < 4; b++) begin : g_beat
      assign write_beat[b] = framing & (beat_index == 2'(b)) & (write_slot == 1'(s));

      scp_clock_gate u_field_gate (
        .clk         (clk),
        .enable      (write_beat[b]),
        .test_enable (scan_en),
        .gated_clk   (field_clk[b])
      );
    end

    always_ff @(posedge field_clk[0]) begin
      opcode_good <= opcode_ok;
      write <= (beat_data[7:0] == 8'h01);
      cid <= beat_data[31:16];
      namespace_good <= namespace_ok;
      ns <= beat_data[37:32] - 6'd1;
      queue_id <= beat_qid;
    end

    always_ff @(posedge field_clk[1]) begin
      prp1 <= beat_data[127:64];
    end

    always_ff @(posedge field_clk[2]) begin
      slba <= beat_data[99:64];
      slba_good <= slba_in_range;
      top_full <= slba_top_full;
    end

    always_ff @(posedge field_clk[3]) begin
      nlb <= beat_data[15:0];
    end

    assign slot_opcode_ok[s] = opcode_good;
    assign slot_write[s] = write;
    assign slot_cid[s] = cid;
    assign slot_namespace_ok[s] = namespace_good;
    assign slot_ns[s] = ns;
    assign slot_queue[s] = queue_id;
    assign slot_prp1[s] = prp1;
    assign slot_slba[s] = slba;
    assign slot_slba_in_range[s] = slba_good;
    assign slot_slba_top_full[s] = top_full;
    assign slot_nlb[s] = nlb;
  end

  // Slot order
  assign from_slot = complete[read_slot];
  assign bypass_take = entry_take & !from_slot;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      complete <= 2'b00;
    end else begin
      if (good_capsule) begin
        write_slot <= !write_slot;
      end
      if (entry_take) begin
        read_slot <= !read_slot;
      end
      for (int s = 0; s < 2; s++) begin
        if (entry_take & from_slot & (read_slot == 1'(s))) begin
          complete[s] <= 1'b0;
        end
        if (good_capsule & !bypass_take & (write_slot == 1'(s))) begin
          complete[s] <= 1'b1;
        end
      end
    end
  end

  // Entry to decode
  assign entry_valid = from_slot | good_capsule;
  assign entry_opcode_ok = slot_opcode_ok[read_slot];
  assign entry_write = slot_write[read_slot];
  assign entry_cid = slot_cid[read_slot];
  assign entry_namespace_ok = slot_namespace_ok[read_slot];
  assign entry_ns = slot_ns[read_slot];
  assign entry_queue = slot_queue[read_slot];
  assign entry_prp1 = slot_prp1[read_slot];
  assign entry_slba = slot_slba[read_slot];
  assign entry_slba_in_range = slot_slba_in_range[read_slot];
  assign entry_slba_top_full = slot_slba_top_full[read_slot];
  assign entry_nlb = from_slot ? slot_nlb[read_slot] : beat_data[15:0];

  // Capsules held, from the first beat at the port until decode or drop
  assign held_base = held - 2'(entry_take) - 2'(malformed_event);
  assign ready_idle = enable & (held_base != 2'd2);

  // Ready only matters for a beat that starts a capsule. A capsule of one beat
  // does not hold the port, because it is dropped before the next beat needs
  // a slot. The port's valid and last only steer the last select, to keep their
  // path to the register short.
  always_comb begin
    if (handshake) begin
      ready_next = !cap_last | ready_idle;
    end else begin
      ready_next = !boundary | ready_idle;
    end
  end

  // Ready also samples rst_n, so that it is low from the edge that first
  // samples rst_n low, one edge before the local reset acts.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      boundary <= 1'b1;
      ready_q <= 1'b0;
    end else begin
      held <= held_base + 2'(handshake & boundary);
      if (handshake) begin
        boundary <= cap_last;
      end
      ready_q <= ready_next & rst_n;
    end
  end

endmodule
