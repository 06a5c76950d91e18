// Register slices from a top input port to a tile
//
// A chain of STAGES skid-buffer slices, the first at the die edge. Each slice
// registers valid and data forward and ready backward, and its skid register
// takes the one beat that arrives in the cycle after ready falls, so the
// chain runs at one beat a cycle. The port's ready and the first slice's
// capture are gated with port_enable, so the port takes no beat from the edge
// where the reset is first seen. reset_n comes from the synchronizer that
// drives port_enable, releasing with it and asserting a cycle after it, so
// the port is never open while a slice is in reset.
module scp_ingress_pipe #(
  parameter int WIDTH  = 128,
  parameter int STAGES = 1
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             port_enable,
  input  logic             scan_en,
  input  logic             port_valid,
  output logic             port_ready,
  input  logic [WIDTH-1:0] port_data,
  output logic             tile_valid,
  input  logic             tile_ready,
  output logic [WIDTH-1:0] tile_data
);

  logic [STAGES:0] link_valid;
  logic [STAGES:0] link_ready;
  logic [WIDTH-1:0] link_data [STAGES+1];

  // Port side
  assign link_valid[0] = port_valid & port_enable;
  assign link_data[0] = port_data;
  assign port_ready = link_ready[0] & port_enable;

  // Slices
  for (genvar s = 0; s < STAGES; s++) begin : g_slice
    logic             main_valid;
    logic             skid_valid;
    logic [WIDTH-1:0] main_data;
    logic [WIDTH-1:0] skid_data;
    logic             take;
    logic             main_free;
    logic             main_load;
    logic             skid_load;
    logic             main_clk;
    logic             skid_clk;

    assign take = link_valid[s] & !skid_valid;
    assign main_free = !main_valid | link_ready[s+1];
    assign main_load = main_free & (skid_valid | take);
    assign skid_load = !main_free & take;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        main_valid <= 1'b0;
        skid_valid <= 1'b0;
      end else if (main_free) begin
        main_valid <= skid_valid | take;
        skid_valid <= 1'b0;
      end else if (take) begin
        skid_valid <= 1'b1;
      end
    end

    scp_clock_gate u_main_gate (
      .clk         (clk),
      .enable      (main_load),
      .test_enable (scan_en),
      .gated_clk   (main_clk)
    );

    always_ff @(posedge main_clk) begin
      main_data <= skid_valid ? skid_data : link_data[s];
    end

    scp_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (skid_load),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      skid_data <= link_data[s];
    end

    assign link_ready[s] = !skid_valid;
    assign link_valid[s+1] = main_valid;
    assign link_data[s+1] = main_data;
  end

  // Tile side
  assign link_ready[STAGES] = tile_ready;
  assign tile_valid = link_valid[STAGES];
  assign tile_data = link_data[STAGES];

endmodule
