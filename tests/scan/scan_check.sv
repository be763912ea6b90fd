// ============================================================================
// scan_check.sv
// Scan shift stimulus and chain length measurement
// ============================================================================

module scan_check #(
  parameter int CHAINS     = 28,
  parameter int MAX_LENGTH = 300
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // Twice the limit, so that a chain joined to another still shows its
  // length, and a hundred cycles more to compare over
  localparam int SHIFT   = 2 * MAX_LENGTH + 100;
  localparam int LONGEST = SHIFT - 100;

  logic [CHAINS-1:0] sent [SHIFT];
  logic [CHAINS-1:0] seen [SHIFT];
  logic [31:0]       lfsr [CHAINS];

  function automatic logic [31:0] lfsr_next(logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  // Pattern
  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      lfsr[c] = 32'h1234_5678 ^ (32'(c) * 32'h9e37_79b9) | 32'h1;
    end
    scan_in = '0;

    for (int t = 0; t < SHIFT; t++) begin
      @(negedge clk);
      seen[t] = scan_out;
      for (int c = 0; c < CHAINS; c++) begin
        lfsr[c]    = lfsr_next(lfsr[c]);
        scan_in[c] = lfsr[c][0];
      end
      sent[t] = scan_in;
    end

    measure();
    $finish;
  end

  // Length and polarity
  // A chain of length L shows at cycle t what was sent at t - L. The first
  // delay at which every later bit matches, as sent or inverted, is the length.
  task automatic measure();
    for (int c = 0; c < CHAINS; c++) begin
      int  length;
      int  unknown;
      bit  inverted;
      bit  same;
      bit  opposite;

      length  = 0;
      unknown = 0;
      for (int delay = 1; delay <= LONGEST && length == 0; delay++) begin
        same     = 1;
        opposite = 1;
        for (int t = delay; t < SHIFT && (same || opposite); t++) begin
          if (seen[t][c] !== sent[t - delay][c]) begin
            same = 0;
          end
          if (seen[t][c] !== !sent[t - delay][c]) begin
            opposite = 0;
          end
        end
        if (same || opposite) begin
          length   = delay;
          inverted = opposite;
        end
      end

      // Unknown bits count once the chain has filled. Icarus gives
      // $isunknown of a bit of an array word wrongly, so each bit is compared.
      for (int t = length > 0 ? length : LONGEST; t < SHIFT; t++) begin
        if (seen[t][c] !== 1'b0 && seen[t][c] !== 1'b1) begin
          unknown++;
        end
      end

      if (length > 0) begin
        $display("SCAN %0d %0d %s %0d", c, length, inverted ? "inverted" : "true", unknown);
      end else begin
        $display("SCAN %0d none - %0d", c, unknown);
      end
    end
  endtask

endmodule
