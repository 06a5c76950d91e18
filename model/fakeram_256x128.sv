// Simulation model of the platform SRAM fakeram_256x128
//
// The platform's own model ORs a write into the old word and returns X on a
// cycle without a read. This one overwrites, and holds the read port when
// ce_in is low, as the macro's Liberty describes a registered read.
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] mem [0:255];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
