`timescale 1ns/1ps
// scp_tile from reset with idle control inputs and unknown data
module xprop_tile_tb;

  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 200;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ready = 1'b0;

  logic cap_ready;
  logic dsc_valid;
  logic stc_ready;
  logic miss_req_valid;
  logic cqe_valid;
  logic inv_ack;
  logic evt_capsule;
  logic evt_descriptor;
  logic evt_malformed;
  logic evt_command_error;
  logic evt_miss;
  logic evt_completion_error;

  scp_tile u_tile (
    .cap_valid            (1'b0),
    .cap_ready            (cap_ready),
    .cap_data             ('x),
    .cap_last             (1'bx),
    .cap_qid              ('x),
    .dsc_valid            (dsc_valid),
    .dsc_ready            (ready),
    .dsc_data             (),
    .stc_valid            (1'b0),
    .stc_ready            (stc_ready),
    .stc_data             ('x),
    .miss_req_valid       (miss_req_valid),
    .miss_req_ready       (ready),
    .miss_req_ns          (),
    .miss_req_group       (),
    .miss_rsp_valid       (1'b0),
    .miss_rsp_data        ('x),
    .cqe_valid            (cqe_valid),
    .cqe_ready            (ready),
    .cqe_data             (),
    .tile_id              (3'd5),
    .ctl_enable           (1'b1),
    .inv_valid            (1'b0),
    .inv_ns               ('x),
    .inv_ack              (inv_ack),
    .evt_capsule          (evt_capsule),
    .evt_descriptor       (evt_descriptor),
    .evt_malformed        (evt_malformed),
    .evt_command_error    (evt_command_error),
    .evt_miss             (evt_miss),
    .evt_completion_error (evt_completion_error),
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .scan_in              ('x),
    .scan_out             ()
  );

  always #(0.5333ns) clk = ~clk;

  int cycle;
  int unknown;

  task automatic check(input string name, input logic value);
    if ($isunknown(value)) begin
      $display("FAIL  %s is unknown at cycle %0d after reset", name, cycle);
      unknown++;
    end
  endtask

  // The tile's rst_n is synchronous to clk, so it changes at falling edges.
  initial begin
    void'($value$plusargs("ready=%b", ready));
    $display("scp_tile control outputs: cap_ready dsc_valid stc_ready miss_req_valid cqe_valid inv_ack evt_capsule",
             " evt_descriptor evt_malformed evt_command_error evt_miss evt_completion_error");
    $display("rst_n low for %0d cycles, readies at %b, outputs sampled at every falling edge for %0d cycles after",
             RESET_CYCLES, ready, CHECK_CYCLES);
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;

    for (cycle = 0; cycle < CHECK_CYCLES && unknown == 0; cycle++) begin
      check("cap_ready", cap_ready);
      check("dsc_valid", dsc_valid);
      check("stc_ready", stc_ready);
      check("miss_req_valid", miss_req_valid);
      check("cqe_valid", cqe_valid);
      check("inv_ack", inv_ack);
      check("evt_capsule", evt_capsule);
      check("evt_descriptor", evt_descriptor);
      check("evt_malformed", evt_malformed);
      check("evt_command_error", evt_command_error);
      check("evt_miss", evt_miss);
      check("evt_completion_error", evt_completion_error);
      @(negedge clk);
    end

    if (unknown != 0) begin
      $fatal(1, "scp_tile: control outputs unknown after reset");
    end
    $display("PASS  scp_tile: 12 control outputs are 0 or 1 for %0d cycles after reset, readies at %b", CHECK_CYCLES,
             ready);
    $finish;
  end

endmodule
