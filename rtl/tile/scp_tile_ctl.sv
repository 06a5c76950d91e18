// Tile control: local reset, static and invalidate inputs, event pulses
module scp_tile_ctl (
  input  logic       clk,
  input  logic       rst_n,
  output logic       reset_n_local,
  output logic       port_enable,

  input  logic [2:0] tile_id,
  input  logic       ctl_enable,
  input  logic       inv_valid,
  input  logic [5:0] inv_ns,
  output logic [2:0] tile_id_q,
  output logic       enable_q,
  output logic       inv_valid_q,
  output logic [5:0] inv_ns_q,

  input  logic       inv_done,
  output logic       inv_ack,

  input  logic       capsule_event,
  input  logic       descriptor_event,
  input  logic       malformed_event,
  input  logic       command_error_event,
  input  logic       miss_event,
  input  logic       completion_error_event,
  output logic       evt_capsule,
  output logic       evt_descriptor,
  output logic       evt_malformed,
  output logic       evt_command_error,
  output logic       evt_miss,
  output logic       evt_completion_error
);

  logic capsule_q;
  logic descriptor_q;
  logic malformed_q;
  logic command_error_q;
  logic miss_q;
  logic completion_error_q;

  // Local reset
  always_ff @(posedge clk) begin
    reset_n_local <= rst_n;
  end

  // Port enable for the lookup path's handshake outputs
  // It falls at the edge that first samples rst_n low, one edge ahead of the
  // local reset, and it is a register of its own so that the output gates see
  // a short net rather than the reset tree.
  always_ff @(posedge clk) begin
    port_enable <= rst_n & reset_n_local;
  end

  // Port registers
  always_ff @(posedge clk) begin
    tile_id_q <= tile_id;
    enable_q <= ctl_enable;
    inv_ns_q <= inv_ns;
  end

  always_ff @(posedge clk) begin
    if (!reset_n_local) begin
      inv_valid_q <= 1'b0;
    end else begin
      inv_valid_q <= inv_valid;
    end
  end

  // Event registers
  // An event register also samples rst_n, so that the pulses stop at the edge
  // that first samples rst_n low, one edge before the local reset acts.
  always_ff @(posedge clk) begin
    if (!reset_n_local) begin
      capsule_q <= 1'b0;
      descriptor_q <= 1'b0;
      malformed_q <= 1'b0;
      command_error_q <= 1'b0;
      miss_q <= 1'b0;
      completion_error_q <= 1'b0;
    end else begin
      capsule_q <= capsule_event & rst_n;
      descriptor_q <= descriptor_event & rst_n;
      malformed_q <= malformed_event & rst_n;
      command_error_q <= command_error_event & rst_n;
      miss_q <= miss_event & rst_n;
      completion_error_q <= completion_error_event & rst_n;
    end
  end

  // Outputs
  assign inv_ack = inv_done & port_enable;
  assign evt_capsule = capsule_q;
  assign evt_descriptor = descriptor_q;
  assign evt_malformed = malformed_q;
  assign evt_command_error = command_error_q;
  assign evt_miss = miss_q;
  assign evt_completion_error = completion_error_q;

endmodule
