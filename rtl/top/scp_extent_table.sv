// Extent table: four single-port SRAMs and the response register
//
// SRAM j holds extent 4g + j of every namespace at address 4n + g, so one
// access reads a whole group. The read data leaves the macros registered and
// is selected into the response register, which drives the long wires to the
// tiles and the window's read data.
module scp_extent_table (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [3:0]   sram_enable,
  input  logic         sram_write,
  input  logic [7:0]   sram_address,
  input  logic [127:0] sram_write_data,
  input  logic         read_load,
  input  logic [1:0]   read_select,
  output logic [127:0] read_data
);

  logic [127:0] sram_read_data [4];
  logic [127:0] west_data;
  logic [127:0] east_data;
  logic         read_clk;

  // SRAMs, clocked ungated
  for (genvar j = 0; j < 4; j++) begin : g_sram
    scp_sram_256x128 u_sram (
      .clk        (clk),
      .enable     (sram_enable[j]),
      .write      (sram_write),
      .address    (sram_address),
      .write_data (sram_write_data),
      .read_data  (sram_read_data[j])
    );
  end

  // Read select, one pair in each logic column
  assign west_data = read_select[0] ? sram_read_data[1] : sram_read_data[0];
  assign east_data = read_select[0] ? sram_read_data[3] : sram_read_data[2];

  // Response register
  scp_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_select[1] ? east_data : west_data;
  end

endmodule
