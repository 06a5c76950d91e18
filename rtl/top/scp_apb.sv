// APB3 slave on pclk, with the request side of the crossing to the core
//
// ID and STATUS are answered here in the first cycle of the access phase.
// Every other access raises a request level with its address and data held
// in registers, and ends when the synchronized acknowledge is seen high,
// returning the core's read data and error. While the core is seen in reset,
// or if it is seen in reset during the wait, the access ends with PSLVERR.
// A new request is raised only after the acknowledge of the last one is low.
module scp_apb (
  input  logic        pclk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  // An access starts on psel alone, which also picks up an access phase
  // that began while this side was in reset, so the enable is not decoded
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        apb_penable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        core_reset_n,
  output logic        request,
  output logic [11:0] request_address,
  output logic [31:0] request_write_data,
  output logic        request_write,
  input  logic        acknowledge,
  input  logic [31:0] acknowledge_read_data,
  input  logic        acknowledge_error
);

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS = 12'h004;
  localparam logic [31:0] DESIGN_ID = 32'h5343_5001;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_CLEAR,
    WAIT_ANSWER,
    RESPOND
  } state_t;

  state_t      state_q;
  logic        acknowledge_sync;
  logic        core_reset_sync_n;
  logic        core_in_reset;
  logic        setup;
  logic        setup_clk;
  logic        local_access;
  logic [31:0] local_value;
  logic        request_q;
  logic [11:0] address_q;
  logic [31:0] write_data_q;
  logic        write_q;
  logic        ready_q;
  logic        error_q;
  logic [31:0] read_data_q;
  logic        finish;
  logic        finish_clk;
  logic [31:0] finish_data;
  logic        finish_error;

  // Crossing inputs
  scp_sync u_acknowledge_sync (
    .clk      (pclk),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  scp_sync u_core_reset_sync (
    .clk      (pclk),
    .async_in (core_reset_n),
    .sync_out (core_reset_sync_n)
  );

  assign core_in_reset = !core_reset_sync_n;

  // Access capture
  assign setup = (state_q == IDLE) & apb_psel;

  scp_clock_gate u_setup_gate (
    .clk         (pclk),
    .enable      (setup),
    .test_enable (scan_en),
    .gated_clk   (setup_clk)
  );

  always_ff @(posedge setup_clk) begin
    address_q <= apb_paddr;
    write_data_q <= apb_pwdata;
    write_q <= apb_pwrite;
  end

  assign local_access = (apb_paddr == ID_ADDRESS) | (apb_paddr == STATUS_ADDRESS);
  assign local_value = (apb_paddr == ID_ADDRESS) ? DESIGN_ID : {31'd0, core_in_reset};

  // Access sequence
  always_comb begin
    finish = 1'b0;
    finish_data = 32'd0;
    finish_error = 1'b0;
    case (state_q)
      IDLE: begin
        if (apb_psel & local_access) begin
          finish = 1'b1;
          finish_data = apb_pwrite ? 32'd0 : local_value;
          finish_error = apb_pwrite;
        end else if (apb_psel & core_in_reset) begin
          finish = 1'b1;
          finish_error = 1'b1;
        end
      end
      WAIT_CLEAR: begin
        if (core_in_reset) begin
          finish = 1'b1;
          finish_error = 1'b1;
        end
      end
      WAIT_ANSWER: begin
        if (core_in_reset) begin
          finish = 1'b1;
          finish_error = 1'b1;
        end else if (acknowledge_sync) begin
          finish = 1'b1;
          finish_data = acknowledge_read_data;
          finish_error = acknowledge_error;
        end
      end
      default: begin
        finish = 1'b0;
      end
    endcase
  end

  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      state_q <= IDLE;
      request_q <= 1'b0;
      ready_q <= 1'b0;
      error_q <= 1'b0;
    end else begin
      ready_q <= finish;
      error_q <= finish & finish_error;
      case (state_q)
        IDLE: begin
          if (finish) begin
            state_q <= RESPOND;
          end else if (apb_psel & acknowledge_sync) begin
            state_q <= WAIT_CLEAR;
          end else if (apb_psel) begin
            state_q <= WAIT_ANSWER;
            request_q <= 1'b1;
          end
        end
        WAIT_CLEAR: begin
          if (finish) begin
            state_q <= RESPOND;
          end else if (!acknowledge_sync) begin
            state_q <= WAIT_ANSWER;
            request_q <= 1'b1;
          end
        end
        WAIT_ANSWER: begin
          if (finish) begin
            state_q <= RESPOND;
            request_q <= 1'b0;
          end
        end
        RESPOND: begin
          state_q <= IDLE;
        end
        default: begin
          state_q <= IDLE;
          request_q <= 1'b0;
        end
      endcase
    end
  end

  scp_clock_gate u_finish_gate (
    .clk         (pclk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (finish_clk)
  );

  always_ff @(posedge finish_clk) begin
    read_data_q <= finish_data;
  end

  assign apb_pready = ready_q;
  assign apb_pslverr = error_q;
  assign apb_prdata = read_data_q;

  assign request = request_q;
  assign request_address = address_q;
  assign request_write_data = write_data_q;
  assign request_write = write_q;

endmodule
