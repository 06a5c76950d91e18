// Core-side registers: control, table update, extent window and event counters
//
// A register access arrives from the APB side as a request level with its
// address and data held stable. It is decoded in one cycle and applied in the
// next (a window command after its SRAM access), and is answered by an
// acknowledge level with the read data and error held stable until the
// request falls. After a core reset, and for a request that falls before it
// is answered, the block waits for the request to be seen low, so an old
// request is never executed twice and never answered into a later access.
module scp_regs (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         request,
  input  logic [11:0]  request_address,
  input  logic [31:0]  request_write_data,
  input  logic         request_write,
  output logic         acknowledge,
  output logic [31:0]  acknowledge_read_data,
  output logic         acknowledge_error,
  output logic [7:0]   ctl_enable,
  output logic         inv_valid,
  output logic [5:0]   inv_ns,
  input  logic [7:0]   inv_ack,
  input  logic [7:0]   evt_capsule,
  input  logic [7:0]   evt_descriptor,
  input  logic [7:0]   evt_malformed,
  input  logic [7:0]   evt_command_error,
  input  logic [7:0]   evt_miss,
  input  logic [7:0]   evt_completion_error,
  output logic [63:0]  updating,
  output logic         window_start,
  output logic         window_write,
  output logic [7:0]   window_address,
  output logic [1:0]   window_sram,
  output logic [127:0] window_data,
  input  logic         window_done,
  input  logic [127:0] window_read_data
);

  localparam logic [11:0] CONTROL_ADDRESS = 12'h008;
  localparam logic [11:0] UPDATE_STATUS_ADDRESS = 12'h00C;
  localparam logic [11:0] UPDATE_BEGIN_ADDRESS = 12'h010;
  localparam logic [11:0] UPDATE_END_ADDRESS = 12'h014;
  localparam logic [11:0] UPDATING_LO_ADDRESS = 12'h018;
  localparam logic [11:0] UPDATING_HI_ADDRESS = 12'h01C;
  localparam logic [11:0] WINDOW_SELECT_ADDRESS = 12'h020;
  localparam logic [11:0] WINDOW_DATA0_ADDRESS = 12'h024;
  localparam logic [11:0] WINDOW_COMMAND_ADDRESS = 12'h034;
  localparam int EVENTS = 6;

  typedef enum logic [2:0] {
    WAIT_LOW,
    IDLE,
    DECODE,
    EXECUTE,
    WINDOW,
    ANSWER
  } state_t;

  state_t       state_q;
  logic         request_sync;
  logic         capture;
  logic         capture_clk;
  logic [11:0]  address_q;
  logic [31:0]  write_data_q;
  logic         write_q;
  logic         abandoned_q;
  logic         acknowledge_q;

  logic         hit_control;
  logic         hit_update_status;
  logic         hit_update_begin;
  logic         hit_update_end;
  logic         hit_updating_lo;
  logic         hit_updating_hi;
  logic         hit_select;
  logic [3:0]   hit_data;
  logic         hit_command;
  logic         hit_event;
  logic [2:0]   event_tile;
  logic [2:0]   event_kind;
  logic         known;
  logic         read_only;
  logic [5:0]   write_ns;
  logic         command_write;
  logic         command_read;
  logic         error;
  logic [31:0]  read_value;

  logic         decode;
  logic         decode_clk;
  logic [31:0]  response_data_q;
  logic         response_error_q;
  logic         write_control_q;
  logic         write_begin_q;
  logic         write_end_q;
  logic         write_select_q;
  logic [3:0]   write_data_word_q;
  logic         write_command_q;
  logic         write_event_q;

  logic         execute;
  logic         begin_update;
  logic         end_update;
  logic         start_window;
  logic         window_result;

  logic [7:0]   control_q;
  logic [63:0]  updating_q;
  logic         updating_clk;
  logic         pending_q;
  logic [7:0]   ack_seen_q;
  logic [7:0]   inv_ack_q;
  logic [7:0]   acks;
  logic         inv_valid_q;
  logic [5:0]   inv_ns_q;
  logic [5:0]   select_ns_q;
  logic [3:0]   select_index_q;
  logic [31:0]  data_word [4];
  logic         window_start_q;
  logic         window_write_q;

  logic [7:0]   event_q [EVENTS];
  logic [31:0]  counter_value [8][EVENTS];

  // Request from the APB side
  scp_sync u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  assign capture = (state_q == IDLE) & request_sync;

  scp_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    address_q <= request_address;
    write_data_q <= request_write_data;
    write_q <= request_write;
  end

  // Decode
  assign hit_control = (address_q == CONTROL_ADDRESS);
  assign hit_update_status = (address_q == UPDATE_STATUS_ADDRESS);
  assign hit_update_begin = (address_q == UPDATE_BEGIN_ADDRESS);
  assign hit_update_end = (address_q == UPDATE_END_ADDRESS);
  assign hit_updating_lo = (address_q == UPDATING_LO_ADDRESS);
  assign hit_updating_hi = (address_q == UPDATING_HI_ADDRESS);
  assign hit_select = (address_q == WINDOW_SELECT_ADDRESS);
  assign hit_command = (address_q == WINDOW_COMMAND_ADDRESS);

  for (genvar w = 0; w < 4; w++) begin : g_data_decode
    assign hit_data[w] = (address_q == WINDOW_DATA0_ADDRESS + 12'(4 * w));
  end

  assign event_tile = address_q[7:5];
  assign event_kind = address_q[4:2];
  assign hit_event = (address_q[11:8] == 4'h1) & (address_q[1:0] == 2'b00) & (event_kind < 3'(EVENTS));

  assign known = hit_control | hit_update_status | hit_update_begin | hit_update_end | hit_updating_lo
               | hit_updating_hi | hit_select | (|hit_data) | hit_command | hit_event;
  assign read_only = hit_update_status | hit_updating_lo | hit_updating_hi;

  // Write checks
  assign write_ns = write_data_q[5:0];
  assign command_write = (write_data_q[1:0] == 2'd1);
  assign command_read = (write_data_q[1:0] == 2'd2);

  always_comb begin
    error = 1'b0;
    if (!known) begin
      error = 1'b1;
    end else if (write_q) begin
      if (read_only) begin
        error = 1'b1;
      end else if (hit_update_begin) begin
        error = pending_q | updating_q[write_ns];
      end else if (hit_update_end) begin
        error = !updating_q[write_ns];
      end else if (hit_command) begin
        error = !(command_read | (command_write & updating_q[select_ns_q] & !pending_q));
      end
    end
  end

  // Read data
  always_comb begin
    read_value = 32'd0;
    if (hit_control) begin
      read_value = {24'd0, control_q};
    end
    if (hit_update_status) begin
      read_value = {30'd0, |updating_q, pending_q};
    end
    if (hit_updating_lo) begin
      read_value = updating_q[31:0];
    end
    if (hit_updating_hi) begin
      read_value = updating_q[63:32];
    end
    if (hit_select) begin
      read_value = {20'd0, select_index_q, 2'd0, select_ns_q};
    end
    for (int w = 0; w < 4; w++) begin
      if (hit_data[w]) begin
        read_value = data_word[w];
      end
    end
    if (hit_event) begin
      read_value = counter_value[event_tile][event_kind];
    end
  end

  // Decode register: the response and the write to be applied
  assign decode = (state_q == DECODE);

  scp_clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (decode),
    .test_enable (scan_en),
    .gated_clk   (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    response_data_q <= (write_q | error) ? 32'd0 : read_value;
    response_error_q <= error;
    write_control_q <= write_q & !error & hit_control;
    write_begin_q <= write_q & !error & hit_update_begin;
    write_end_q <= write_q & !error & hit_update_end;
    write_select_q <= write_q & !error & hit_select;
    write_data_word_q <= {4{write_q & !error}} & hit_data;
    write_command_q <= write_q & !error & hit_command;
    write_event_q <= write_q & !error & hit_event;
  end

  assign acknowledge = acknowledge_q;
  assign acknowledge_read_data = response_data_q;
  assign acknowledge_error = response_error_q;

  // Effects, applied in the execute cycle
  assign execute = (state_q == EXECUTE);
  assign begin_update = execute & write_begin_q;
  assign end_update = execute & write_end_q;
  assign start_window = execute & write_command_q;
  assign window_result = (state_q == WINDOW) & window_done & !window_write_q;

  // Handshake
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state_q <= WAIT_LOW;
      acknowledge_q <= 1'b0;
      abandoned_q <= 1'b0;
    end else begin
      case (state_q)
        WAIT_LOW: begin
          if (!request_sync) begin
            state_q <= IDLE;
          end
        end
        IDLE: begin
          if (request_sync) begin
            state_q <= DECODE;
          end
        end
        DECODE: begin
          state_q <= EXECUTE;
        end
        EXECUTE: begin
          abandoned_q <= !request_sync;
          if (start_window) begin
            state_q <= WINDOW;
          end else if (!request_sync) begin
            state_q <= IDLE;
          end else begin
            state_q <= ANSWER;
            acknowledge_q <= 1'b1;
          end
        end
        WINDOW: begin
          abandoned_q <= abandoned_q | !request_sync;
          if (window_done) begin
            if (abandoned_q | !request_sync) begin
              state_q <= IDLE;
            end else begin
              state_q <= ANSWER;
              acknowledge_q <= 1'b1;
            end
          end
        end
        ANSWER: begin
          if (!request_sync) begin
            state_q <= IDLE;
            acknowledge_q <= 1'b0;
          end
        end
        default: begin
          state_q <= WAIT_LOW;
          acknowledge_q <= 1'b0;
        end
      endcase
    end
  end

  // Control
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      control_q <= 8'd0;
    end else if (execute & write_control_q) begin
      control_q <= write_data_q[7:0];
    end
  end

  assign ctl_enable = control_q;

  // Namespaces under update
  scp_clock_gate u_updating_gate (
    .clk         (clk),
    .enable      (!reset_n | begin_update | end_update),
    .test_enable (scan_en),
    .gated_clk   (updating_clk)
  );

  always_ff @(posedge updating_clk) begin
    if (!reset_n) begin
      updating_q <= 64'd0;
    end else if (begin_update) begin
      updating_q <= updating_q | (64'd1 << write_ns);
    end else begin
      updating_q <= updating_q & ~(64'd1 << write_ns);
    end
  end

  assign updating = updating_q;

  // Invalidate and acknowledges
  assign acks = ack_seen_q | inv_ack_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      inv_valid_q <= 1'b0;
      inv_ack_q <= 8'd0;
      ack_seen_q <= 8'd0;
      pending_q <= 1'b0;
    end else begin
      inv_valid_q <= begin_update;
      inv_ack_q <= inv_ack;
      if (begin_update) begin
        ack_seen_q <= 8'd0;
        pending_q <= 1'b1;
      end else begin
        ack_seen_q <= acks;
        pending_q <= pending_q & (acks != 8'hFF);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (begin_update) begin
      inv_ns_q <= write_ns;
    end
  end

  assign inv_valid = inv_valid_q;
  assign inv_ns = inv_ns_q;

  // Window select and command
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      select_ns_q <= 6'd0;
      select_index_q <= 4'd0;
    end else if (execute & write_select_q) begin
      select_ns_q <= write_data_q[5:0];
      select_index_q <= write_data_q[11:8];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      window_start_q <= 1'b0;
      window_write_q <= 1'b0;
    end else begin
      window_start_q <= start_window;
      if (start_window) begin
        window_write_q <= command_write;
      end
    end
  end

  assign window_start = window_start_q;
  assign window_write = window_write_q;
  assign window_address = {select_ns_q, select_index_q[3:2]};
  assign window_sram = select_index_q[1:0];

  // Window data, written by the host or by a window read
  for (genvar w = 0; w < 4; w++) begin : g_data
    logic [31:0] data_q;
    logic        data_clk;

    scp_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (!reset_n | (execute & write_data_word_q[w]) | window_result),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      if (!reset_n) begin
        data_q <= 32'd0;
      end else if (window_result) begin
        data_q <= window_read_data[32*w +: 32];
      end else begin
        data_q <= write_data_q;
      end
    end

    assign data_word[w] = data_q;
    assign window_data[32*w +: 32] = data_q;
  end

  // Event counters
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int e = 0; e < EVENTS; e++) begin
        event_q[e] <= 8'd0;
      end
    end else begin
      event_q[0] <= evt_capsule;
      event_q[1] <= evt_descriptor;
      event_q[2] <= evt_malformed;
      event_q[3] <= evt_command_error;
      event_q[4] <= evt_miss;
      event_q[5] <= evt_completion_error;
    end
  end

  // A clear and an event in the same cycle leave the counter at 0.
  for (genvar k = 0; k < 8; k++) begin : g_tile_counters
    for (genvar e = 0; e < EVENTS; e++) begin : g_counter
      logic [31:0] counter_q;
      logic        clear;
      logic        counter_clk;

      assign clear = execute & write_event_q & (event_tile == 3'(k)) & (event_kind == 3'(e));

      scp_clock_gate u_counter_gate (
        .clk         (clk),
        .enable      (!reset_n | clear | event_q[e][k]),
        .test_enable (scan_en),
        .gated_clk   (counter_clk)
      );

      always_ff @(posedge counter_clk) begin
        if (!reset_n | clear) begin
          counter_q <= 32'd0;
        end else begin
          counter_q <= counter_q + 32'd1;
        end
      end

      assign counter_value[k][e] = counter_q;
    end
  end

endmodule
