// ============================================================================
// fakeram_256x64.sv
// SRAM model that scrambles its read port on idle cycles
// ============================================================================

// The macro's own clock is gated, so idle cycles are taken from the bench
// clock. A word held across an idle cycle then reads as random data, and a
// design that takes it fails.
module fakeram_256x64 (
  output logic [64-1:0] rd_out,
  input  logic [8-1:0] addr_in,
  input  logic          we_in,
  input  logic [64-1:0] wd_in,
  input  logic          clk,
  input  logic          ce_in
);

  logic [64-1:0] mem [256];
  int unsigned scrambled = 0;

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

  always @(posedge lrp_tb.clk) begin
    if (ce_in !== 1'b1) begin
      rd_out <= {$urandom, $urandom};
      scrambled++;
    end
  end

  final if (scrambled == 0) $display("MEMORY-EDGES %m: no idle cycle");

endmodule
