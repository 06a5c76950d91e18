// Scan shift flush of every traced chain of one level's netlist
`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int PINS = 44;
`else
  localparam int PINS = 4;
`endif
  localparam int CHECKED_BITS = 96;

  logic            clock = 1'b0;
  logic [PINS-1:0] scan_in = '0;
  wire  [PINS-1:0] scan_out;

  // Functional inputs are left open, so a flop that takes D in shift passes X.
`ifdef SCAN_TOP
  scp_top dut (
    .clk       (clock),
    .pclk      (clock),
    .rst_n     (1'b1),
    .presetn   (1'b1),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  scp_tile dut (
    .clk      (clock),
    .rst_n    (1'b1),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  always #5 clock = ~clock;

  // chain table from the trace
  int          chains;
  int          pin [PINS];
  int          length [PINS];
  logic        inverted [PINS];
  logic [31:0] sent [PINS];
  logic [31:0] expected [PINS];
  int          errors [PINS];

  function automatic logic [31:0] advance(logic [31:0] state);
    return state[0] ? (state >> 1) ^ 32'ha300_0000 : state >> 1;
  endfunction

  initial begin
    string path;
    int    file;
    int    index;
    int    flops;
    int    invert;
    int    longest;
    int    failed;

    if (!$value$plusargs("chains=%s", path)) begin
      $display("FAIL  no chain table given");
      $finish;
    end
    file = $fopen(path, "r");
    chains = 0;
    longest = 0;
    flops = 0;
    while (file != 0 && $fscanf(file, "%d %d %d", index, length[chains], invert) == 3) begin
      pin[chains] = index;
      inverted[chains] = invert[0];
      sent[chains] = 32'h1357_9bdf ^ (index + 1);
      expected[chains] = sent[chains];
      errors[chains] = 0;
      flops += length[chains];
      if (length[chains] > longest) begin
        longest = length[chains];
      end
      chains++;
    end
    if (chains == 0) begin
      $display("FAIL  no chain in %s", path);
      $finish;
    end

    // Each chain takes a sequence of its own. Over a chain's first length
    // shifts its output is the flops' initial X, which is not compared.
    for (int shift = 0; shift < longest + CHECKED_BITS; shift++) begin
      @(negedge clock);
      for (int c = 0; c < chains; c++) begin
        if (shift >= length[c] && shift < length[c] + CHECKED_BITS) begin
          if (scan_out[pin[c]] !== (expected[c][0] ^ inverted[c])) begin
            if (errors[c] == 0) begin
              $display("FAIL  scan_out[%0d] at shift %0d: expected %b, got %b", pin[c], shift,
                       expected[c][0] ^ inverted[c], scan_out[pin[c]]);
            end
            errors[c]++;
          end
          expected[c] = advance(expected[c]);
        end
        scan_in[pin[c]] = sent[c][0];
        sent[c] = advance(sent[c]);
      end
    end

    failed = 0;
    for (int c = 0; c < chains; c++) begin
      if (errors[c] == 0) begin
        $display("ok    scan_in[%0d] to scan_out[%0d]: %0d flops%0s, %0d bits match", pin[c], pin[c],
                 length[c], inverted[c] ? ", inverting" : "", CHECKED_BITS);
      end else begin
        $display("FAIL  scan_in[%0d] to scan_out[%0d]: %0d flops, %0d of %0d bits wrong", pin[c], pin[c],
                 length[c], errors[c], CHECKED_BITS);
        failed++;
      end
    end
    $display("scan shift: %0d chains, %0d flops, %0d shifts, %s", chains, flops, longest + CHECKED_BITS,
             failed ? "FAIL" : "PASS");
    $finish;
  end

endmodule
