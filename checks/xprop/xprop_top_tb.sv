`timescale 1ns/1ps
// scp_top from both resets with idle control inputs and unknown data
module xprop_top_tb;

  localparam int CHECK_CYCLES = 400;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic ready = 1'b0;

  logic [7:0] cap_ready;
  logic [1:0] cqe_valid;
  logic [7:0] dsc_valid;
  logic [7:0] stc_ready;
  logic       apb_pready;
  logic       apb_pslverr;

  scp_top u_top (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     ('x),
    .scan_out    (),
    .cap_valid   (8'd0),
    .cap_ready   (cap_ready),
    .cap_last    ('x),
    .cap_qid     ('x),
    .cap_data    ('x),
    .cqe_valid   (cqe_valid),
    .cqe_ready   ({2{ready}}),
    .cqe_data    (),
    .dsc_valid   (dsc_valid),
    .dsc_ready   ({8{ready}}),
    .dsc_data    (),
    .stc_valid   (8'd0),
    .stc_ready   (stc_ready),
    .stc_data    ('x),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_paddr   ('x),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'bx),
    .apb_pwdata  ('x),
    .apb_prdata  (),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  always #(0.5333ns) clk = ~clk;

  initial begin
    #(2.3ns);
    forever #(5ns) pclk = ~pclk;
  end

  int cycle;
  int unknown;

  task automatic check(input string name, input int width, input logic [7:0] value);
    string bit_name;
    for (int i = 0; i < width; i++) begin
      bit_name = name;
      if (width > 1) begin
        bit_name = $sformatf("%s[%0d]", name, i);
      end
      if ($isunknown(value[i])) begin
        $display("FAIL  %s is unknown at cycle %0d after reset", bit_name, cycle);
        unknown++;
      end
    end
  endtask

  // Both resets are held for three pclk cycles, which is more than eight clk
  // cycles, and released between clock edges because they are asynchronous.
  initial begin
    void'($value$plusargs("ready=%b", ready));
    $display("scp_top control outputs: cap_ready[7:0] cqe_valid[1:0] dsc_valid[7:0] stc_ready[7:0] apb_pready",
             " apb_pslverr");
    $display("rst_n and presetn low for 30 ns, readies at %b, outputs sampled at every falling clk edge for %0d cycles",
             ready, CHECK_CYCLES);
    #(30.2ns);
    rst_n = 1'b1;
    presetn = 1'b1;
    @(negedge clk);

    for (cycle = 0; cycle < CHECK_CYCLES && unknown == 0; cycle++) begin
      check("cap_ready", 8, cap_ready);
      check("cqe_valid", 2, cqe_valid);
      check("dsc_valid", 8, dsc_valid);
      check("stc_ready", 8, stc_ready);
      check("apb_pready", 1, apb_pready);
      check("apb_pslverr", 1, apb_pslverr);
      @(negedge clk);
    end

    if (unknown != 0) begin
      $fatal(1, "scp_top: control outputs unknown after reset");
    end
    $display("PASS  scp_top: 28 control outputs are 0 or 1 for %0d cycles after reset, readies at %b", CHECK_CYCLES,
             ready);
    $finish;
  end

endmodule
