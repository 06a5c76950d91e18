// Miss unit of the tile
//
// A miss on block b of namespace n fetches groups 0 to 3 of n in turn, one
// accepted request at a time, and keeps the first extent of a group that
// covers b. After the fourth beat of that group it asks the cache to install
// the extent, or reports the stop if group 3 had none either. An invalidate
// of n sends the miss back to a request for group 0, first letting the beats
// still owed by an accepted request go by.
module scp_miss_unit (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         miss_start,
  input  logic [5:0]   miss_ns,
  input  logic [35:0]  miss_block,
  output logic         miss_stopped,

  output logic         miss_req_valid,
  input  logic         miss_req_ready,
  output logic [5:0]   miss_req_ns,
  output logic [1:0]   miss_req_group,
  input  logic         miss_rsp_valid,
  // The table word's namespace and reserved bits are ignored on install.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] miss_rsp_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         install_request,
  output logic [5:0]   install_ns,
  output logic [35:0]  install_start,
  output logic [35:0]  install_end,
  output logic [39:0]  install_base,
  output logic [7:0]   install_target,
  output logic         install_load,
  output logic [35:0]  install_before,
  output logic [35:0]  install_after,
  output logic         install_at_zero,
  output logic         install_at_top,
  input  logic         install_write,

  input  logic         inv_valid,
  input  logic [5:0]   inv_ns,
  output logic         evt_miss
);

  typedef enum logic [1:0] {
    MISS_IDLE,
    MISS_REQUEST,
    MISS_RECEIVE,
    MISS_INSTALL
  } miss_state_t;

  miss_state_t state;
  logic [5:0]  ns;
  logic [35:0] block;
  logic [1:0]  group;
  logic [1:0]  beat;
  logic        found;
  logic        discard;

  always_ff @(posedge clk) begin
    if (miss_start) begin
      ns <= miss_ns;
      block <= miss_block;
    end
  end

  // Response beat
  logic         response_valid;
  logic         response_extent;
  logic [119:0] response;
  logic         response_covers;
  logic         capture;
  logic         final_beat;
  logic         accepted;
  logic         restart;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= miss_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    response_extent <= miss_rsp_data[127];
    response <= miss_rsp_data[119:0];
  end

  assign response_covers = response_extent && (response[35:0] <= block) && (block <= response[71:36]);
  assign final_beat = response_valid && (beat == 2'd3);
  assign accepted = miss_req_valid && miss_req_ready;
  assign restart = inv_valid && (inv_ns == ns) && (state != MISS_IDLE);
  assign capture = (state == MISS_RECEIVE) && response_valid && response_covers && !found && !discard;

  // Fetched extent
  logic found_clk;

  scp_clock_gate u_found_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (found_clk)
  );

  always_ff @(posedge found_clk) begin
    install_start <= response[35:0];
    install_end <= response[71:36];
    install_base <= response[111:72];
    install_target <= response[119:112];
    install_before <= response[35:0] - 36'd1;
    install_after <= response[71:36] + 36'd1;
    install_at_zero <= response[35:0] == '0;
    install_at_top <= response[71:36] == '1;
  end

  // Install
  // The install spends its first cycle copying start - 1 and end + 1 into the
  // compare operands, and asks for the write from the second on.
  logic operands_ready;

  assign install_ns = ns;
  assign install_load = (state == MISS_INSTALL) && !operands_ready;
  assign install_request = (state == MISS_INSTALL) && operands_ready;
  assign miss_req_ns = ns;
  assign miss_req_group = group;

  // Fetch sequence
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= MISS_IDLE;
      group <= 2'd0;
      beat <= 2'd0;
      found <= 1'b0;
      discard <= 1'b0;
      operands_ready <= 1'b0;
      miss_req_valid <= 1'b0;
      miss_stopped <= 1'b0;
      evt_miss <= 1'b0;
    end else begin
      miss_stopped <= 1'b0;
      evt_miss <= accepted;
      case (state)
        MISS_IDLE: begin
          if (miss_start) begin
            state <= MISS_REQUEST;
            miss_req_valid <= 1'b1;
            group <= 2'd0;
          end
        end
        MISS_REQUEST: begin
          if (accepted) begin
            state <= MISS_RECEIVE;
            miss_req_valid <= 1'b0;
            beat <= 2'd0;
            found <= 1'b0;
            discard <= restart;
          end
          if (restart && !accepted) begin
            group <= 2'd0;
          end
        end
        MISS_RECEIVE: begin
          if (response_valid) begin
            beat <= beat + 2'd1;
          end
          if (capture) begin
            found <= 1'b1;
          end
          if (restart) begin
            discard <= 1'b1;
          end
          if (final_beat && (discard || restart)) begin
            state <= MISS_REQUEST;
            miss_req_valid <= 1'b1;
            group <= 2'd0;
          end else if (final_beat && (found || capture)) begin
            state <= MISS_INSTALL;
            operands_ready <= 1'b0;
          end else if (final_beat && (group == 2'd3)) begin
            state <= MISS_IDLE;
            miss_stopped <= 1'b1;
          end else if (final_beat) begin
            state <= MISS_REQUEST;
            miss_req_valid <= 1'b1;
            group <= group + 2'd1;
          end
        end
        MISS_INSTALL: begin
          if (restart) begin
            state <= MISS_REQUEST;
            miss_req_valid <= 1'b1;
            group <= 2'd0;
          end else if (install_write) begin
            state <= MISS_IDLE;
          end
          operands_ready <= 1'b1;
        end
        default: begin
          state <= MISS_IDLE;
        end
      endcase
    end
  end

endmodule
