// Outstanding-command scoreboard with one entry for each of 32 tags, which
// offers its lowest free tag to decode and counts descriptors issued and
// outstanding. A storage completion is registered at the port, then checked and
// applied to its entry in one read-modify-write cycle, together with an issue
// on the same tag in that cycle. An entry is done when it is finished (no more
// descriptors will come) and nothing is outstanding.
module scp_scoreboard (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         stc_valid,
  output logic         stc_ready,
  // Reserved fields of the completion are not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  stc_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         tag_available,
  output logic [4:0]   tag_free,
  input  logic         alloc_valid,
  input  logic [15:0]  alloc_cid,
  input  logic         alloc_finished,
  input  logic [7:0]   alloc_status,

  input  logic         issue_valid,
  input  logic [4:0]   issue_tag,
  input  logic         issue_last,
  input  logic         stop_valid,
  input  logic [4:0]   stop_tag,

  output logic [31:0]  done,
  input  logic [4:0]   read_tag,
  output logic [11:0]  read_issued,
  output logic [15:0]  read_cid,
  output logic [7:0]   read_status,
  input  logic         free_valid,
  input  logic [4:0]   free_tag,

  output logic         completion_error_event
);

  localparam int TAGS = 32;

  // Status codes as stored, one for each status of the completion entry
  localparam logic [2:0] STATUS_SUCCESS = 3'd0;
  localparam logic [2:0] STATUS_OPCODE = 3'd1;
  localparam logic [2:0] STATUS_TRANSFER = 3'd2;
  localparam logic [2:0] STATUS_NAMESPACE = 3'd3;
  localparam logic [2:0] STATUS_RANGE = 3'd4;

  logic        stc_ready_q;
  logic        stc_taken;
  logic        stc_clk;
  logic        stc_valid_q;
  logic [4:0]  stc_tag;
  logic [5:0]  stc_credits;
  logic [7:0]  stc_status;

  logic        issue_valid_q;
  logic [4:0]  issue_tag_q;
  logic        issue_last_q;
  logic        stop_valid_q;
  logic [4:0]  stop_tag_q;

  logic        allocated [TAGS];
  logic [31:0] allocated_bits;
  logic [31:0] free_first;
  logic [2:0]  status [TAGS];
  logic [2:0]  alloc_code;
  logic [11:0] issued [TAGS];
  logic [11:0] outstanding [TAGS];
  logic [15:0] cid [TAGS];

  logic [11:0] stc_outstanding;
  logic        stc_excess;
  logic        stc_accept;
  logic        stc_failed;
  logic        issue_same;
  logic [5:0]  stc_net_credits;
  logic [11:0] stc_remaining;
  logic        stc_clears;
  logic [11:0] issue_issued;
  logic [11:0] issue_outstanding;

  // Storage completion port register
  // Ready samples rst_n as well as the local reset, so that it is low from the
  // edge that first samples rst_n low.
  assign stc_ready = stc_ready_q;
  assign stc_taken = stc_valid & stc_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stc_ready_q <= 1'b0;
      stc_valid_q <= 1'b0;
    end else begin
      stc_ready_q <= rst_n;
      stc_valid_q <= stc_taken;
    end
  end

  scp_clock_gate u_stc_gate (
    .clk         (clk),
    .enable      (stc_taken),
    .test_enable (scan_en),
    .gated_clk   (stc_clk)
  );

  always_ff @(posedge stc_clk) begin
    stc_tag <= stc_data[4:0];
    stc_credits <= stc_data[13:8];
    stc_status <= stc_data[23:16];
  end

  // Issue and stop registers
  // Registering these puts an issue in the same update cycle as a completion
  // taken at the edge of its handshake, which the credit check must not count.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_valid_q <= 1'b0;
      stop_valid_q <= 1'b0;
    end else begin
      issue_valid_q <= issue_valid;
      stop_valid_q <= stop_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_tag_q <= issue_tag;
    issue_last_q <= issue_last;
    stop_tag_q <= stop_tag;
  end

  // Completion check and update
  assign stc_outstanding = outstanding[stc_tag];
  assign stc_excess = {6'd0, stc_credits} > stc_outstanding;
  assign stc_accept = stc_valid_q & allocated[stc_tag] & (stc_credits != 6'd0) & !stc_excess;
  assign stc_failed = stc_status != 8'd0;
  assign completion_error_event = stc_valid_q & !stc_accept;

  // The credit check above leaves out an issue of this cycle, and the write
  // below adds it, so both are counted.
  assign issue_same = issue_valid_q & (issue_tag_q == stc_tag);
  assign stc_net_credits = stc_credits - 6'(issue_same);
  assign stc_remaining = stc_outstanding - {6'd0, stc_net_credits};
  assign stc_clears = stc_outstanding == {6'd0, stc_net_credits};

  // Issue update
  assign issue_issued = issued[issue_tag_q] + 12'd1;
  assign issue_outstanding = outstanding[issue_tag_q] + 12'd1;

  // Decode's status, stored in three bits
  always_comb begin
    case (alloc_status)
      8'h01: alloc_code = STATUS_OPCODE;
      8'h0B: alloc_code = STATUS_NAMESPACE;
      8'h80: alloc_code = STATUS_RANGE;
      default: alloc_code = STATUS_SUCCESS;
    endcase
  end

  // Entries
  for (genvar t = 0; t < TAGS; t++) begin : g_entry
    logic        alloc_hit;
    logic        issue_hit;
    logic        stop_hit;
    logic        stc_hit;
    logic        free_hit;
    logic        last_hit;
    logic        cid_clk;
    logic        issued_clk;
    logic        outstanding_clk;
    logic        flags_clk;
    logic        entry_allocated;
    logic        entry_finished;
    logic [2:0]  entry_status;
    logic [11:0] entry_issued;
    logic [11:0] entry_outstanding;
    logic        entry_idle;
    logic [15:0] entry_cid;

    assign alloc_hit = alloc_valid & free_first[t];
    assign issue_hit = issue_valid_q & (issue_tag_q == 5'(t));
    assign stop_hit = stop_valid_q & (stop_tag_q == 5'(t));
    assign stc_hit = stc_accept & (stc_tag == 5'(t));
    assign free_hit = free_valid & (free_tag == 5'(t));
    assign last_hit = (issue_hit & issue_last_q) | stop_hit;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        entry_allocated <= 1'b0;
      end else if (alloc_hit) begin
        entry_allocated <= 1'b1;
      end else if (free_hit) begin
        entry_allocated <= 1'b0;
      end
    end

    // Command identifier
    scp_clock_gate u_cid_gate (
      .clk         (clk),
      .enable      (alloc_hit),
      .test_enable (scan_en),
      .gated_clk   (cid_clk)
    );

    always_ff @(posedge cid_clk) begin
      entry_cid <= alloc_cid;
    end

    // Issued count
    scp_clock_gate u_issued_gate (
      .clk         (clk),
      .enable      (alloc_hit | issue_hit),
      .test_enable (scan_en),
      .gated_clk   (issued_clk)
    );

    always_ff @(posedge issued_clk) begin
      if (alloc_hit) begin
        entry_issued <= 12'd0;
      end else begin
        entry_issued <= issue_issued;
      end
    end

    // Outstanding count, and whether it is zero
    // The zero flag is kept as a register so that done is ready early in the
    // cycle for the completion-entry select.
    scp_clock_gate u_outstanding_gate (
      .clk         (clk),
      .enable      (alloc_hit | issue_hit | stc_hit),
      .test_enable (scan_en),
      .gated_clk   (outstanding_clk)
    );

    always_ff @(posedge outstanding_clk) begin
      if (alloc_hit) begin
        entry_outstanding <= 12'd0;
        entry_idle <= 1'b1;
      end else if (stc_hit) begin
        entry_outstanding <= stc_remaining;
        entry_idle <= stc_clears;
      end else begin
        entry_outstanding <= issue_outstanding;
        entry_idle <= 1'b0;
      end
    end

    // Finished flag and status
    scp_clock_gate u_flags_gate (
      .clk         (clk),
      .enable      (alloc_hit | last_hit | stc_hit),
      .test_enable (scan_en),
      .gated_clk   (flags_clk)
    );

    always_ff @(posedge flags_clk) begin
      if (alloc_hit) begin
        entry_finished <= alloc_finished;
        entry_status <= alloc_code;
      end else begin
        if (last_hit) begin
          entry_finished <= 1'b1;
        end
        if (entry_status == STATUS_SUCCESS) begin
          if (stc_hit & stc_failed) begin
            entry_status <= STATUS_TRANSFER;
          end else if (stop_hit) begin
            entry_status <= STATUS_RANGE;
          end
        end
      end
    end

    assign allocated[t] = entry_allocated;
    assign status[t] = entry_status;
    assign issued[t] = entry_issued;
    assign outstanding[t] = entry_outstanding;
    assign cid[t] = entry_cid;
    assign done[t] = entry_allocated & entry_finished & entry_idle;
    assign allocated_bits[t] = entry_allocated;
  end

  // Free tag, lowest first, as one-hot for the entry enables and as a number
  assign tag_available = !(&allocated_bits);

  always_comb begin
    logic lower_allocated;
    lower_allocated = 1'b1;
    for (int t = 0; t < TAGS; t++) begin
      free_first[t] = !allocated_bits[t] & lower_allocated;
      lower_allocated = lower_allocated & allocated_bits[t];
    end
  end

  always_comb begin
    tag_free = 5'd0;
    for (int t = 0; t < TAGS; t++) begin
      if (free_first[t]) begin
        tag_free = tag_free | 5'(t);
      end
    end
  end

  // Read port for the completion entry
  assign read_issued = issued[read_tag];
  assign read_cid = cid[read_tag];

  always_comb begin
    case (status[read_tag])
      STATUS_OPCODE: read_status = 8'h01;
      STATUS_TRANSFER: read_status = 8'h04;
      STATUS_NAMESPACE: read_status = 8'h0B;
      STATUS_RANGE: read_status = 8'h80;
      default: read_status = 8'h00;
    endcase
  end

endmodule
