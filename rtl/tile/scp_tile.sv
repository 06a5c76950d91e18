// Command tile: capsule ingress, decode, lookup path, scoreboard and completion entries
module scp_tile #(
  parameter int CACHE_ENTRIES = 9
) (
  input  logic         cap_valid,
  output logic         cap_ready,
  input  logic [127:0] cap_data,
  input  logic         cap_last,
  input  logic [3:0]   cap_qid,

  output logic         dsc_valid,
  input  logic         dsc_ready,
  output logic [127:0] dsc_data,

  input  logic         stc_valid,
  output logic         stc_ready,
  input  logic [31:0]  stc_data,

  output logic         miss_req_valid,
  input  logic         miss_req_ready,
  output logic [5:0]   miss_req_ns,
  output logic [1:0]   miss_req_group,
  input  logic         miss_rsp_valid,
  input  logic [127:0] miss_rsp_data,

  output logic         cqe_valid,
  input  logic         cqe_ready,
  output logic [127:0] cqe_data,

  input  logic [2:0]   tile_id,
  input  logic         ctl_enable,
  input  logic         inv_valid,
  input  logic [5:0]   inv_ns,
  output logic         inv_ack,
  output logic         evt_capsule,
  output logic         evt_descriptor,
  output logic         evt_malformed,
  output logic         evt_command_error,
  output logic         evt_miss,
  output logic         evt_completion_error,

  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // Scan chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  logic         reset_n_local;
  logic         port_enable;
  logic [2:0]   tile_id_q;
  logic         enable_q;
  logic         inv_valid_q;
  logic [5:0]   inv_ns_q;
  logic         inv_done;

  logic         capsule_event;
  logic         descriptor_event;
  logic         malformed_event;
  logic         command_error_event;
  logic         miss_event;
  logic         completion_error_event;

  logic         entry_valid;
  logic         entry_take;
  logic         entry_opcode_ok;
  logic         entry_write;
  logic [15:0]  entry_cid;
  logic         entry_namespace_ok;
  logic [5:0]   entry_ns;
  logic [63:0]  entry_prp1;
  logic [35:0]  entry_slba;
  logic         entry_slba_in_range;
  logic         entry_slba_top_full;
  logic [15:0]  entry_nlb;
  logic [3:0]   entry_queue;

  logic         tag_available;
  logic [4:0]   tag_free;
  logic         alloc_valid;
  logic [3:0]   alloc_queue;
  logic [15:0]  alloc_cid;
  logic         alloc_finished;
  logic [7:0]   alloc_status;

  logic         cmd_valid;
  logic         cmd_ready;
  logic [4:0]   cmd_tag;
  logic [5:0]   cmd_ns;
  logic [35:0]  cmd_first_block;
  logic [35:0]  cmd_last_block;
  logic         cmd_write;
  logic [63:0]  cmd_buffer;
  logic [3:0]   cmd_queue;

  logic         lookup_dsc_valid;
  logic         lookup_miss_req_valid;
  logic         issue_valid;
  logic [4:0]   issue_tag;
  logic         issue_last;
  logic         stop_valid;
  logic [4:0]   stop_tag;

  logic [31:0]  done;
  logic [4:0]   read_tag;
  logic [11:0]  read_issued;
  logic [15:0]  read_cid;
  logic [7:0]   read_status;
  logic         free_valid;
  logic [4:0]   free_tag;

  assign scan_out = 4'd0;

  // Control, local reset and events
  scp_tile_ctl u_ctl (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .reset_n_local          (reset_n_local),
    .port_enable            (port_enable),
    .tile_id                (tile_id),
    .ctl_enable             (ctl_enable),
    .inv_valid              (inv_valid),
    .inv_ns                 (inv_ns),
    .tile_id_q              (tile_id_q),
    .enable_q               (enable_q),
    .inv_valid_q            (inv_valid_q),
    .inv_ns_q               (inv_ns_q),
    .inv_done               (inv_done),
    .inv_ack                (inv_ack),
    .capsule_event          (capsule_event),
    .descriptor_event       (descriptor_event),
    .malformed_event        (malformed_event),
    .command_error_event    (command_error_event),
    .miss_event             (miss_event),
    .completion_error_event (completion_error_event),
    .evt_capsule            (evt_capsule),
    .evt_descriptor         (evt_descriptor),
    .evt_malformed          (evt_malformed),
    .evt_command_error      (evt_command_error),
    .evt_miss               (evt_miss),
    .evt_completion_error   (evt_completion_error)
  );

  // Capsule ingress
  scp_ingress u_ingress (
    .clk                 (clk),
    .rst_n               (rst_n),
    .reset_n             (reset_n_local),
    .scan_en             (scan_en),
    .enable              (enable_q),
    .cap_valid           (cap_valid),
    .cap_ready           (cap_ready),
    .cap_data            (cap_data),
    .cap_last            (cap_last),
    .cap_qid             (cap_qid),
    .entry_valid         (entry_valid),
    .entry_take          (entry_take),
    .entry_opcode_ok     (entry_opcode_ok),
    .entry_write         (entry_write),
    .entry_cid           (entry_cid),
    .entry_namespace_ok  (entry_namespace_ok),
    .entry_ns            (entry_ns),
    .entry_prp1          (entry_prp1),
    .entry_slba          (entry_slba),
    .entry_slba_in_range (entry_slba_in_range),
    .entry_slba_top_full (entry_slba_top_full),
    .entry_nlb           (entry_nlb),
    .entry_queue         (entry_queue),
    .capsule_event       (capsule_event),
    .malformed_event     (malformed_event)
  );

  // Decode and tag allocation
  scp_decode u_decode (
    .clk                 (clk),
    .reset_n             (reset_n_local),
    .scan_en             (scan_en),
    .entry_valid         (entry_valid),
    .entry_take          (entry_take),
    .entry_opcode_ok     (entry_opcode_ok),
    .entry_write         (entry_write),
    .entry_cid           (entry_cid),
    .entry_namespace_ok  (entry_namespace_ok),
    .entry_ns            (entry_ns),
    .entry_prp1          (entry_prp1),
    .entry_slba          (entry_slba),
    .entry_slba_in_range (entry_slba_in_range),
    .entry_slba_top_full (entry_slba_top_full),
    .entry_nlb           (entry_nlb),
    .entry_queue         (entry_queue),
    .tag_available       (tag_available),
    .tag_free            (tag_free),
    .alloc_valid         (alloc_valid),
    .alloc_queue         (alloc_queue),
    .alloc_cid           (alloc_cid),
    .alloc_finished      (alloc_finished),
    .alloc_status        (alloc_status),
    .cmd_valid           (cmd_valid),
    .cmd_ready           (cmd_ready),
    .cmd_tag             (cmd_tag),
    .cmd_ns              (cmd_ns),
    .cmd_first_block     (cmd_first_block),
    .cmd_last_block      (cmd_last_block),
    .cmd_write           (cmd_write),
    .cmd_buffer          (cmd_buffer),
    .cmd_queue           (cmd_queue),
    .command_error_event (command_error_event)
  );

  // Extent cache, miss unit and splitter
  scp_lookup_path #(
    .CACHE_ENTRIES (CACHE_ENTRIES)
  ) u_lookup_path (
    .clk             (clk),
    .reset_n         (reset_n_local),
    .scan_en         (scan_en),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_tag         (cmd_tag),
    .cmd_ns          (cmd_ns),
    .cmd_first_block (cmd_first_block),
    .cmd_last_block  (cmd_last_block),
    .cmd_write       (cmd_write),
    .cmd_buffer      (cmd_buffer),
    .cmd_queue       (cmd_queue),
    .dsc_valid       (lookup_dsc_valid),
    .dsc_ready       (dsc_ready),
    .dsc_data        (dsc_data),
    .issue_valid     (issue_valid),
    .issue_tag       (issue_tag),
    .issue_last      (issue_last),
    .stop_valid      (stop_valid),
    .stop_tag        (stop_tag),
    .miss_req_valid  (lookup_miss_req_valid),
    .miss_req_ready  (miss_req_ready),
    .miss_req_ns     (miss_req_ns),
    .miss_req_group  (miss_req_group),
    .miss_rsp_valid  (miss_rsp_valid),
    .miss_rsp_data   (miss_rsp_data),
    .inv_valid       (inv_valid_q),
    .inv_ns          (inv_ns_q),
    .inv_ack         (inv_done),
    .evt_descriptor  (descriptor_event),
    .evt_miss        (miss_event)
  );

  // The lookup path resets one edge after rst_n is first sampled low, so its
  // handshake outputs are gated from that edge by the port enable.
  assign dsc_valid = lookup_dsc_valid & port_enable;
  assign miss_req_valid = lookup_miss_req_valid & port_enable;

  // Scoreboard
  scp_scoreboard u_scoreboard (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .reset_n                (reset_n_local),
    .scan_en                (scan_en),
    .stc_valid              (stc_valid),
    .stc_ready              (stc_ready),
    .stc_data               (stc_data),
    .tag_available          (tag_available),
    .tag_free               (tag_free),
    .alloc_valid            (alloc_valid),
    .alloc_cid              (alloc_cid),
    .alloc_finished         (alloc_finished),
    .alloc_status           (alloc_status),
    .issue_valid            (issue_valid),
    .issue_tag              (issue_tag),
    .issue_last             (issue_last),
    .stop_valid             (stop_valid),
    .stop_tag               (stop_tag),
    .done                   (done),
    .read_tag               (read_tag),
    .read_issued            (read_issued),
    .read_cid               (read_cid),
    .read_status            (read_status),
    .free_valid             (free_valid),
    .free_tag               (free_tag),
    .completion_error_event (completion_error_event)
  );

  // Completion entries
  scp_cqe u_cqe (
    .clk          (clk),
    .rst_n        (rst_n),
    .reset_n      (reset_n_local),
    .scan_en      (scan_en),
    .tile_id      (tile_id_q),
    .append_valid (alloc_valid),
    .append_tag   (tag_free),
    .append_queue (alloc_queue),
    .done         (done),
    .read_tag     (read_tag),
    .read_issued  (read_issued),
    .read_cid     (read_cid),
    .read_status  (read_status),
    .free_valid   (free_valid),
    .free_tag     (free_tag),
    .cqe_valid    (cqe_valid),
    .cqe_ready    (cqe_ready),
    .cqe_data     (cqe_data)
  );

endmodule
