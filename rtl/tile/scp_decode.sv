// Command decode. In the cycle after the last beat is taken, the entry's
// checks are completed and ranked (opcode, then namespace, then range) and the
// entry is given the free tag that the scoreboard offers. A good command is
// loaded into the command register for the lookup path, and a failed one is
// entered in the scoreboard as already finished with its status.
module scp_decode (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         entry_valid,
  output logic         entry_take,
  input  logic         entry_opcode_ok,
  input  logic         entry_write,
  input  logic [15:0]  entry_cid,
  input  logic         entry_namespace_ok,
  input  logic [5:0]   entry_ns,
  input  logic [63:0]  entry_prp1,
  input  logic [35:0]  entry_slba,
  input  logic         entry_slba_in_range,
  input  logic         entry_slba_top_full,
  input  logic [15:0]  entry_nlb,
  input  logic [3:0]   entry_queue,

  input  logic         tag_available,
  input  logic [4:0]   tag_free,
  output logic         alloc_valid,
  output logic [3:0]   alloc_queue,
  output logic [15:0]  alloc_cid,
  output logic         alloc_finished,
  output logic [7:0]   alloc_status,

  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic [4:0]   cmd_tag,
  output logic [5:0]   cmd_ns,
  output logic [35:0]  cmd_first_block,
  output logic [35:0]  cmd_last_block,
  output logic         cmd_write,
  output logic [63:0]  cmd_buffer,
  output logic [3:0]   cmd_queue,

  output logic         command_error_event
);

  localparam logic [7:0] SC_SUCCESS = 8'h00;
  localparam logic [7:0] SC_OPCODE = 8'h01;
  localparam logic [7:0] SC_NAMESPACE = 8'h0B;
  localparam logic [7:0] SC_RANGE = 8'h80;

  logic        range_ok;
  logic        low_carry;
  logic [35:0] last_block;
  logic [7:0]  status;
  logic        failed;
  logic        cmd_free;
  logic        cmd_load;
  logic        cmd_clk;

  // Range check and last block
  assign low_carry = entry_nlb > ~entry_slba[15:0];
  assign range_ok = entry_slba_in_range & !(entry_slba_top_full & low_carry);
  assign last_block = entry_slba + {20'd0, entry_nlb};

  always_comb begin
    if (!entry_opcode_ok) begin
      status = SC_OPCODE;
    end else if (!entry_namespace_ok) begin
      status = SC_NAMESPACE;
    end else if (!range_ok) begin
      status = SC_RANGE;
    end else begin
      status = SC_SUCCESS;
    end
  end

  assign failed = !(entry_opcode_ok & entry_namespace_ok & range_ok);

  // Take the entry
  // A failed command waits for the command register too, although it does not
  // use it. That keeps the checks out of the take signal, which enables the
  // scoreboard and queue registers of the new tag.
  assign cmd_free = !cmd_valid | cmd_ready;
  assign entry_take = entry_valid & tag_available & cmd_free;
  assign cmd_load = entry_take & !failed;

  // Scoreboard entry
  assign alloc_valid = entry_take;
  assign alloc_queue = entry_queue;
  assign alloc_cid = entry_cid;
  assign alloc_finished = failed;
  assign alloc_status = status;
  assign command_error_event = entry_take & failed;

  // Command register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cmd_valid <= 1'b0;
    end else if (cmd_load) begin
      cmd_valid <= 1'b1;
    end else if (cmd_ready) begin
      cmd_valid <= 1'b0;
    end
  end

  scp_clock_gate u_cmd_gate (
    .clk         (clk),
    .enable      (cmd_load),
    .test_enable (scan_en),
    .gated_clk   (cmd_clk)
  );

  always_ff @(posedge cmd_clk) begin
    cmd_tag <= tag_free;
    cmd_ns <= entry_ns;
    cmd_first_block <= entry_slba;
    cmd_last_block <= last_block;
    cmd_write <= entry_write;
    cmd_buffer <= entry_prp1;
    cmd_queue <= entry_queue;
  end

endmodule
