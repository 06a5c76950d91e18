// Reset synchronizer with synchronous assertion and release
module scp_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic stage1_n;
  logic stage2_n;

  // Assertion is synchronized as well as release, so that port handshakes
  // and the synchronous resets behind them change on the same clock edge
  // and never inside a setup window of the logic outside the block.
  always_ff @(posedge clk) begin
    stage1_n <= reset_in_n;
    stage2_n <= stage1_n;
  end

  // Scan bypass
  assign reset_out_n = test_mode ? reset_in_n : stage2_n;

endmodule
