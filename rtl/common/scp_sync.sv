// Two-flop synchronizer, one per bit
module scp_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] meta;

  // No reset on purpose: the chain flushes within two edges, and a reset
  // term would gate the first stage with a signal of this domain.
  always_ff @(posedge clk) begin
    meta <= async_in;
    sync_out <= meta;
  end

endmodule
