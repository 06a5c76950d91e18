// Completion-entry merge of four tiles into one egress stream
//
// Each cycle the merge hands one entry to the edge slice, taken round robin
// from the tiles that offer one, and the tile after the winner gets first
// choice next. The edge slice's ready is a register, so a stream carries one
// entry a cycle while cqe_ready is high.
module scp_cqe_merge (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         port_enable,
  input  logic         scan_en,
  input  logic [3:0]   tile_valid,
  output logic [3:0]   tile_ready,
  input  logic [511:0] tile_data,
  output logic         port_valid,
  input  logic         port_ready,
  output logic [127:0] port_data
);

  logic [1:0]   first_q;
  logic [3:0]   grant;
  logic [1:0]   winner;
  logic         merged_valid;
  logic         merged_ready;
  logic [127:0] merged_data;

  // Round-robin choice
  always_comb begin
    grant = 4'b0000;
    winner = first_q;
    for (int offset = 3; offset >= 0; offset--) begin
      if (tile_valid[2'(first_q + 2'(offset))]) begin
        grant = 4'b0000;
        grant[2'(first_q + 2'(offset))] = 1'b1;
        winner = 2'(first_q + 2'(offset));
      end
    end
  end

  always_comb begin
    merged_data = '0;
    for (int tile = 0; tile < 4; tile++) begin
      if (grant[tile]) begin
        merged_data = tile_data[128*tile +: 128];
      end
    end
  end

  assign merged_valid = |tile_valid;
  assign tile_ready = grant & {4{merged_ready}};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first_q <= 2'd0;
    end else if (merged_valid & merged_ready) begin
      first_q <= winner + 2'd1;
    end
  end

  // Edge slice
  scp_egress_pipe #(
    .WIDTH  (128),
    .STAGES (1)
  ) u_edge (
    .clk          (clk),
    .reset_n      (reset_n),
    .port_enable  (port_enable),
    .scan_en      (scan_en),
    .source_valid (merged_valid),
    .source_ready (merged_ready),
    .source_data  (merged_data),
    .port_valid   (port_valid),
    .port_ready   (port_ready),
    .port_data    (port_data)
  );

endmodule
