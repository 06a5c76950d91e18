// Miss arbiter for the eight tiles and the register window
//
// The arbiter registers the tiles' level requests, marks in a second register
// those whose namespace is not under update, picks one round robin among them
// and the window, and offers that tile ready for one cycle. A fetch accepted
// at edge H reads address 4n + g of all four SRAMs at H + 1, and the response
// register carries extent 4g + j to the tile after edge H + 2 + j. SRAM
// accesses are at least four cycles apart, because the beats are read from
// the macros' output registers until the fourth.
module scp_miss_arbiter (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic [7:0]  miss_req_valid,
  output logic [7:0]  miss_req_ready,
  input  logic [47:0] miss_req_ns,
  input  logic [15:0] miss_req_group,
  output logic [7:0]  miss_rsp_valid,
  input  logic [63:0] updating,
  input  logic        update_begun,
  input  logic        window_start,
  input  logic        window_write,
  input  logic [7:0]  window_address,
  input  logic [1:0]  window_sram,
  output logic        window_done,
  output logic [3:0]  sram_enable,
  output logic        sram_write,
  output logic [7:0]  sram_address,
  output logic        read_load,
  output logic [1:0]  read_select
);

  localparam int REQUESTERS = 9;
  localparam int WINDOW = 8;

  logic [7:0]  request_valid_q;
  logic [47:0] request_ns_q;
  logic        request_clk;
  logic [7:0]  eligible;
  logic [7:0]  eligible_q;
  logic [47:0] eligible_ns_q;
  logic        eligible_clk;
  logic [7:0]  unchanged;
  logic [8:0]  candidate;
  logic [3:0]  first_q;
  logic [3:0]  choice;
  logic        choice_valid;
  logic        select;
  logic [7:0]  offer_tile_q;
  logic        offer_window_q;
  logic [5:0]  offer_ns_q;
  logic        offer_pending;
  logic [1:0]  cooldown_q;
  logic        window_pending_q;
  logic        fetch_commit;
  logic        window_commit;
  logic [1:0]  fetch_group;
  logic [3:0]  sram_enable_q;
  logic        sram_write_q;
  logic [7:0]  sram_address_q;
  logic        sram_clk;
  logic        fetch_stage_q;
  logic [7:0]  fetch_tile_q;
  logic        beat_active_q;
  logic [1:0]  beat_index_q;
  logic [7:0]  beat_tile_q;
  logic        beat_clk;
  logic [7:0]  rsp_valid_q;
  logic        window_access_q;
  logic        window_data_q;
  logic        window_done_q;

  // Request snapshot
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid_q <= 8'b0;
    end else begin
      request_valid_q <= miss_req_valid;
    end
  end

  scp_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (|miss_req_valid),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_ns_q <= miss_req_ns;
  end

  // Requests whose namespace is not under update
  for (genvar k = 0; k < 8; k++) begin : g_hold
    assign eligible[k] = request_valid_q[k] & !updating[request_ns_q[6*k +: 6]];
    assign unchanged[k] = (miss_req_ns[6*k +: 6] == offer_ns_q);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      eligible_q <= 8'b0;
    end else begin
      eligible_q <= eligible;
    end
  end

  scp_clock_gate u_eligible_gate (
    .clk         (clk),
    .enable      (|request_valid_q),
    .test_enable (scan_en),
    .gated_clk   (eligible_clk)
  );

  always_ff @(posedge eligible_clk) begin
    eligible_ns_q <= request_ns_q;
  end

  // Round-robin choice over the tiles and the window. The eligible flags are
  // a cycle old, so no choice is made in the cycle after an update began.
  assign candidate = {window_pending_q, eligible_q};
  assign offer_pending = (|offer_tile_q) | offer_window_q;
  assign select = choice_valid & !offer_pending & (cooldown_q < 2'd2) & !update_begun;

  always_comb begin
    int index;
    choice_valid = 1'b0;
    choice = first_q;
    for (int offset = REQUESTERS - 1; offset >= 0; offset--) begin
      index = int'(first_q) + offset;
      if (index >= REQUESTERS) begin
        index = index - REQUESTERS;
      end
      if (candidate[index]) begin
        choice_valid = 1'b1;
        choice = 4'(index);
      end
    end
  end

  // One-cycle offer
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first_q <= 4'd0;
      offer_tile_q <= 8'b0;
      offer_window_q <= 1'b0;
    end else if (select) begin
      first_q <= (choice == 4'(WINDOW)) ? 4'd0 : choice + 4'd1;
      offer_tile_q <= (choice == 4'(WINDOW)) ? 8'b0 : 8'(1) << choice;
      offer_window_q <= (choice == 4'(WINDOW));
    end else begin
      offer_tile_q <= 8'b0;
      offer_window_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (select) begin
      offer_ns_q <= eligible_ns_q[6*choice[2:0] +: 6];
    end
  end

  // The namespace was free when the eligible flags were loaded. Ready is
  // withheld if the tile has since changed its request, or if an update began
  // at the edge that made the offer, so no fetch of a namespace under update
  // is accepted.
  assign miss_req_ready = offer_tile_q & unchanged & {8{!update_begun}};

  assign fetch_commit = |(miss_req_valid & miss_req_ready);
  assign window_commit = offer_window_q;

  always_comb begin
    fetch_group = 2'd0;
    for (int k = 0; k < 8; k++) begin
      if (offer_tile_q[k]) begin
        fetch_group = miss_req_group[2*k +: 2];
      end
    end
  end

  // Window request
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      window_pending_q <= 1'b0;
    end else if (window_start) begin
      window_pending_q <= 1'b1;
    end else if (window_commit) begin
      window_pending_q <= 1'b0;
    end
  end

  // Access spacing
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cooldown_q <= 2'd0;
    end else if (fetch_commit | window_commit) begin
      cooldown_q <= 2'd3;
    end else if (cooldown_q != 2'd0) begin
      cooldown_q <= cooldown_q - 2'd1;
    end
  end

  // SRAM inputs
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sram_enable_q <= 4'b0000;
    end else if (fetch_commit) begin
      sram_enable_q <= 4'b1111;
    end else if (window_commit) begin
      sram_enable_q <= 4'(1) << window_sram;
    end else begin
      sram_enable_q <= 4'b0000;
    end
  end

  scp_clock_gate u_sram_gate (
    .clk         (clk),
    .enable      (fetch_commit | window_commit),
    .test_enable (scan_en),
    .gated_clk   (sram_clk)
  );

  always_ff @(posedge sram_clk) begin
    sram_write_q <= window_commit & window_write;
    sram_address_q <= fetch_commit ? {offer_ns_q, fetch_group} : window_address;
  end

  assign sram_enable = sram_enable_q;
  assign sram_write = sram_write_q;
  assign sram_address = sram_address_q;

  // Fetch response beats
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fetch_stage_q <= 1'b0;
      beat_active_q <= 1'b0;
      beat_index_q <= 2'd0;
      rsp_valid_q <= 8'b0;
    end else begin
      fetch_stage_q <= fetch_commit;
      beat_active_q <= fetch_stage_q | (beat_active_q & (beat_index_q != 2'd3));
      beat_index_q <= fetch_stage_q ? 2'd0 : beat_index_q + {1'b0, beat_active_q};
      rsp_valid_q <= beat_active_q ? beat_tile_q : 8'b0;
    end
  end

  always_ff @(posedge sram_clk) begin
    fetch_tile_q <= offer_tile_q;
  end

  scp_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (fetch_stage_q),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_tile_q <= fetch_tile_q;
  end

  assign miss_rsp_valid = rsp_valid_q;

  // Window completion
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      window_access_q <= 1'b0;
      window_data_q <= 1'b0;
      window_done_q <= 1'b0;
    end else begin
      window_access_q <= window_commit;
      window_data_q <= window_access_q;
      window_done_q <= window_data_q;
    end
  end

  assign window_done = window_done_q;

  // Response register load
  assign read_load = beat_active_q | (window_data_q & !window_write);
  assign read_select = beat_active_q ? beat_index_q : window_sram;

endmodule
