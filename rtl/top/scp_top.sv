// Mannikin-SCP cluster top
//
// Eight command tiles, the extent table with its miss arbiter, the completion
// merge and the APB register port. Every stream between a die edge and a tile
// runs through one register slice, which stands at its die edge.
module scp_top (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,
  input  logic          scan_en,
  // Chains 32 to 43 are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [43:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [43:0]   scan_out,

  input  logic [7:0]    cap_valid,
  output logic [7:0]    cap_ready,
  input  logic [7:0]    cap_last,
  input  logic [31:0]   cap_qid,
  input  logic [1023:0] cap_data,

  output logic [1:0]    cqe_valid,
  input  logic [1:0]    cqe_ready,
  output logic [255:0]  cqe_data,

  output logic [7:0]    dsc_valid,
  input  logic [7:0]    dsc_ready,
  output logic [1023:0] dsc_data,

  input  logic [7:0]    stc_valid,
  output logic [7:0]    stc_ready,
  input  logic [255:0]  stc_data,

  input  logic          pclk,
  input  logic          presetn,
  input  logic [11:0]   apb_paddr,
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr
);

  // One slice a stream, at its die edge. The longest runs from an edge slice
  // to its tile pin (column 0's descriptors and storage completions, column
  // 3's capsules and completion entries) are about 430 um, which meet the
  // top's 65% of the period at the slow corner with repeaters alone (plan,
  // "Changes after the first full pass", C3).
  localparam int STREAM_SLICES = 1;

  logic         core_reset_n;
  logic         apb_reset_n;
  logic         spine_reset_n;
  logic         stream_reset_n;
  logic [7:0]   west_port_reset_n;
  logic [7:0]   east_port_reset_n;
  logic [1:0]   egress_port_reset_n;
  logic [7:0]   west_stream_reset_n;
  logic [7:0]   east_stream_reset_n;

  logic [7:0]   tile_cap_valid;
  logic [7:0]   tile_cap_ready;
  logic [7:0]   tile_cap_last;
  logic [31:0]  tile_cap_qid;
  logic [1023:0] tile_cap_data;
  logic [7:0]   tile_dsc_valid;
  logic [7:0]   tile_dsc_ready;
  logic [1023:0] tile_dsc_data;
  logic [7:0]   tile_stc_valid;
  logic [7:0]   tile_stc_ready;
  logic [255:0] tile_stc_data;
  logic [7:0]   tile_cqe_valid;
  logic [7:0]   tile_cqe_ready;
  logic [1023:0] tile_cqe_data;
  logic [7:0]   merge_cqe_valid;
  logic [7:0]   merge_cqe_ready;
  logic [1023:0] merge_cqe_data;

  logic [7:0]   miss_req_valid;
  logic [7:0]   miss_req_ready;
  logic [47:0]  miss_req_ns;
  logic [15:0]  miss_req_group;
  logic [7:0]   miss_rsp_valid;
  logic [127:0] miss_rsp_data;

  logic [7:0]   ctl_enable;
  logic         inv_valid;
  logic [5:0]   inv_ns;
  logic [7:0]   inv_ack;
  logic [7:0]   evt_capsule;
  logic [7:0]   evt_descriptor;
  logic [7:0]   evt_malformed;
  logic [7:0]   evt_command_error;
  logic [7:0]   evt_miss;
  logic [7:0]   evt_completion_error;

  logic         request;
  logic [11:0]  request_address;
  logic [31:0]  request_write_data;
  logic         request_write;
  logic         acknowledge;
  logic [31:0]  acknowledge_read_data;
  logic         acknowledge_error;

  logic [63:0]  updating;
  logic         window_start;
  logic         window_write;
  logic [7:0]   window_address;
  logic [1:0]   window_sram;
  logic [127:0] window_data;
  logic         window_done;
  logic [3:0]   sram_enable;
  logic         sram_write;
  logic [7:0]   sram_address;
  logic         read_load;
  logic [1:0]   read_select;

  // Resets
  scp_reset_sync u_core_reset_sync (
    .clk         (clk),
    .test_mode   (test_mode),
    .reset_in_n  (rst_n),
    .reset_out_n (core_reset_n)
  );

  scp_reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .test_mode   (test_mode),
    .reset_in_n  (presetn),
    .reset_out_n (apb_reset_n)
  );

  // Every edge port has a synchronizer of its own beside its pin, so the
  // pin gating closes at the edge where the reset is first seen without a
  // wire across the die. An ingress port's slices are reset from the same
  // synchronizer that gates the port: their reset releases with it and
  // asserts a cycle after it, so the port never opens in front of a slice in
  // reset, and a beat that it takes in its last open cycle is not dropped,
  // whichever copy of rst_n resolves first. The tile behind the slices keeps
  // its ready low until it leaves reset, so the slices hold what they take.
  // The spine and the tiles take a registered copy of core_reset_n, a cycle
  // later.
  for (genvar k = 0; k < 8; k++) begin : g_port_reset
    logic west_reset_hold_n;
    logic east_reset_hold_n;

    scp_reset_sync u_west_reset_sync (
      .clk         (clk),
      .test_mode   (test_mode),
      .reset_in_n  (rst_n),
      .reset_out_n (west_port_reset_n[k])
    );

    scp_reset_sync u_east_reset_sync (
      .clk         (clk),
      .test_mode   (test_mode),
      .reset_in_n  (rst_n),
      .reset_out_n (east_port_reset_n[k])
    );

    always_ff @(posedge clk) begin
      west_reset_hold_n <= west_port_reset_n[k];
      east_reset_hold_n <= east_port_reset_n[k];
    end

    assign west_stream_reset_n[k] = west_port_reset_n[k] | west_reset_hold_n;
    assign east_stream_reset_n[k] = east_port_reset_n[k] | east_reset_hold_n;
  end

  for (genvar s = 0; s < 2; s++) begin : g_egress_reset
    scp_reset_sync u_egress_reset_sync (
      .clk         (clk),
      .test_mode   (test_mode),
      .reset_in_n  (rst_n),
      .reset_out_n (egress_port_reset_n[s])
    );
  end

  always_ff @(posedge clk) begin
    spine_reset_n <= core_reset_n;
  end

  assign stream_reset_n = core_reset_n | spine_reset_n;

  // Tiles and their streams
  for (genvar k = 0; k < 8; k++) begin : g_tile
    scp_ingress_pipe #(
      .WIDTH  (133),
      .STAGES (STREAM_SLICES)
    ) u_cap_pipe (
      .clk        (clk),
      .reset_n     (west_stream_reset_n[k]),
      .port_enable (west_port_reset_n[k]),
      .scan_en     (scan_en),
      .port_valid (cap_valid[k]),
      .port_ready (cap_ready[k]),
      .port_data  ({cap_last[k], cap_qid[4*k +: 4], cap_data[128*k +: 128]}),
      .tile_valid (tile_cap_valid[k]),
      .tile_ready (tile_cap_ready[k]),
      .tile_data  ({tile_cap_last[k], tile_cap_qid[4*k +: 4], tile_cap_data[128*k +: 128]})
    );

    scp_egress_pipe #(
      .WIDTH  (128),
      .STAGES (STREAM_SLICES)
    ) u_dsc_pipe (
      .clk          (clk),
      .reset_n      (stream_reset_n),
      .port_enable  (east_port_reset_n[k]),
      .scan_en      (scan_en),
      .source_valid (tile_dsc_valid[k]),
      .source_ready (tile_dsc_ready[k]),
      .source_data  (tile_dsc_data[128*k +: 128]),
      .port_valid   (dsc_valid[k]),
      .port_ready   (dsc_ready[k]),
      .port_data    (dsc_data[128*k +: 128])
    );

    scp_ingress_pipe #(
      .WIDTH  (32),
      .STAGES (STREAM_SLICES)
    ) u_stc_pipe (
      .clk        (clk),
      .reset_n     (east_stream_reset_n[k]),
      .port_enable (east_port_reset_n[k]),
      .scan_en     (scan_en),
      .port_valid (stc_valid[k]),
      .port_ready (stc_ready[k]),
      .port_data  (stc_data[32*k +: 32]),
      .tile_valid (tile_stc_valid[k]),
      .tile_ready (tile_stc_ready[k]),
      .tile_data  (tile_stc_data[32*k +: 32])
    );

    // Toward the merge at the west edge, which holds the edge slice
    scp_egress_pipe #(
      .WIDTH  (128),
      .STAGES (STREAM_SLICES)
    ) u_cqe_pipe (
      .clk          (clk),
      .reset_n      (stream_reset_n),
      .port_enable  (1'b1),
      .scan_en      (scan_en),
      .source_valid (tile_cqe_valid[k]),
      .source_ready (tile_cqe_ready[k]),
      .source_data  (tile_cqe_data[128*k +: 128]),
      .port_valid   (merge_cqe_valid[k]),
      .port_ready   (merge_cqe_ready[k]),
      .port_data    (merge_cqe_data[128*k +: 128])
    );

    scp_tile u_tile (
      .clk                  (clk),
      .rst_n                (spine_reset_n),
      .scan_en              (scan_en),
      .scan_in              (scan_in[4*k +: 4]),
      .scan_out             (scan_out[4*k +: 4]),
      .tile_id              (3'(k)),
      .cap_valid            (tile_cap_valid[k]),
      .cap_ready            (tile_cap_ready[k]),
      .cap_data             (tile_cap_data[128*k +: 128]),
      .cap_last             (tile_cap_last[k]),
      .cap_qid              (tile_cap_qid[4*k +: 4]),
      .dsc_valid            (tile_dsc_valid[k]),
      .dsc_ready            (tile_dsc_ready[k]),
      .dsc_data             (tile_dsc_data[128*k +: 128]),
      .stc_valid            (tile_stc_valid[k]),
      .stc_ready            (tile_stc_ready[k]),
      .stc_data             (tile_stc_data[32*k +: 32]),
      .miss_req_valid       (miss_req_valid[k]),
      .miss_req_ready       (miss_req_ready[k]),
      .miss_req_ns          (miss_req_ns[6*k +: 6]),
      .miss_req_group       (miss_req_group[2*k +: 2]),
      .miss_rsp_valid       (miss_rsp_valid[k]),
      .miss_rsp_data        (miss_rsp_data),
      .cqe_valid            (tile_cqe_valid[k]),
      .cqe_ready            (tile_cqe_ready[k]),
      .cqe_data             (tile_cqe_data[128*k +: 128]),
      .ctl_enable           (ctl_enable[k]),
      .inv_valid            (inv_valid),
      .inv_ns               (inv_ns),
      .inv_ack              (inv_ack[k]),
      .evt_capsule          (evt_capsule[k]),
      .evt_descriptor       (evt_descriptor[k]),
      .evt_malformed        (evt_malformed[k]),
      .evt_command_error    (evt_command_error[k]),
      .evt_miss             (evt_miss[k]),
      .evt_completion_error (evt_completion_error[k])
    );
  end

  assign scan_out[43:32] = 12'd0;

  // Completion merge, tiles 0 to 3 and 4 to 7
  for (genvar s = 0; s < 2; s++) begin : g_merge
    scp_cqe_merge u_merge (
      .clk        (clk),
      .reset_n     (stream_reset_n),
      .port_enable (egress_port_reset_n[s]),
      .scan_en     (scan_en),
      .tile_valid (merge_cqe_valid[4*s +: 4]),
      .tile_ready (merge_cqe_ready[4*s +: 4]),
      .tile_data  (merge_cqe_data[512*s +: 512]),
      .port_valid (cqe_valid[s]),
      .port_ready (cqe_ready[s]),
      .port_data  (cqe_data[128*s +: 128])
    );
  end

  // Extent table and miss arbiter
  scp_miss_arbiter u_miss_arbiter (
    .clk            (clk),
    .reset_n        (spine_reset_n),
    .scan_en        (scan_en),
    .miss_req_valid (miss_req_valid),
    .miss_req_ready (miss_req_ready),
    .miss_req_ns    (miss_req_ns),
    .miss_req_group (miss_req_group),
    .miss_rsp_valid (miss_rsp_valid),
    .updating       (updating),
    .update_begun   (inv_valid),
    .window_start   (window_start),
    .window_write   (window_write),
    .window_address (window_address),
    .window_sram    (window_sram),
    .window_done    (window_done),
    .sram_enable    (sram_enable),
    .sram_write     (sram_write),
    .sram_address   (sram_address),
    .read_load      (read_load),
    .read_select    (read_select)
  );

  scp_extent_table u_extent_table (
    .clk             (clk),
    .scan_en         (scan_en),
    .sram_enable     (sram_enable),
    .sram_write      (sram_write),
    .sram_address    (sram_address),
    .sram_write_data (window_data),
    .read_load       (read_load),
    .read_select     (read_select),
    .read_data       (miss_rsp_data)
  );

  // Registers and the APB port
  scp_regs u_regs (
    .clk                   (clk),
    .reset_n               (spine_reset_n),
    .scan_en               (scan_en),
    .request               (request),
    .request_address       (request_address),
    .request_write_data    (request_write_data),
    .request_write         (request_write),
    .acknowledge           (acknowledge),
    .acknowledge_read_data (acknowledge_read_data),
    .acknowledge_error     (acknowledge_error),
    .ctl_enable            (ctl_enable),
    .inv_valid             (inv_valid),
    .inv_ns                (inv_ns),
    .inv_ack               (inv_ack),
    .evt_capsule           (evt_capsule),
    .evt_descriptor        (evt_descriptor),
    .evt_malformed         (evt_malformed),
    .evt_command_error     (evt_command_error),
    .evt_miss              (evt_miss),
    .evt_completion_error  (evt_completion_error),
    .updating              (updating),
    .window_start          (window_start),
    .window_write          (window_write),
    .window_address        (window_address),
    .window_sram           (window_sram),
    .window_data           (window_data),
    .window_done           (window_done),
    .window_read_data      (miss_rsp_data)
  );

  scp_apb u_apb (
    .pclk                  (pclk),
    .reset_n               (apb_reset_n),
    .scan_en               (scan_en),
    .apb_paddr             (apb_paddr),
    .apb_psel              (apb_psel),
    .apb_penable           (apb_penable),
    .apb_pwrite            (apb_pwrite),
    .apb_pwdata            (apb_pwdata),
    .apb_prdata            (apb_prdata),
    .apb_pready            (apb_pready),
    .apb_pslverr           (apb_pslverr),
    .core_reset_n          (core_reset_n),
    .request               (request),
    .request_address       (request_address),
    .request_write_data    (request_write_data),
    .request_write         (request_write),
    .acknowledge           (acknowledge),
    .acknowledge_read_data (acknowledge_read_data),
    .acknowledge_error     (acknowledge_error)
  );

endmodule
