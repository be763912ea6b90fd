// ============================================================================
// lrp_reg_if.sv
// Register port handshake in the reg_clk domain
// ============================================================================

module lrp_reg_if (
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  // Register port pins
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // Crossing to the clk domain
  output logic        req_level,
  output logic        access_we,
  output logic [7:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic        ack_level,
  input  logic [31:0] access_rdata
);

  logic req_q;
  logic ack_sync;
  logic start;

  // ==========================================================================
  // Input flops
  // ==========================================================================

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= reg_req;
    end
  end

  // The fields follow the pins only while no request level stands, and
  // hold from the edge that raises it until after it falls. The clk side
  // never samples them while they change, even where a requester that is
  // reset in mid-access changes its pins before reg_rst_n has acted.
  always_ff @(posedge reg_clk) begin
    if (!req_level && !start) begin
      access_we    <= reg_we;
      access_addr  <= reg_addr;
      access_wdata <= reg_wdata;
    end
  end

  // ==========================================================================
  // Four-phase handshake
  // ==========================================================================

  lrp_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (ack_level),
    .q     (ack_sync)
  );

  assign start = !req_level && !reg_ack && !ack_sync && req_q;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      req_level <= 1'b0;
      reg_ack   <= 1'b0;
    end else begin
      if (start) begin
        req_level <= 1'b1;
      end else if (req_level && ack_sync) begin
        req_level <= 1'b0;
        reg_ack   <= 1'b1;
      end else if (reg_ack && !req_q && !ack_sync) begin
        reg_ack   <= 1'b0;
      end
    end
  end

  // The read data of the clk side is steady while the acknowledge is high
  always_ff @(posedge reg_clk) begin
    if (req_level && ack_sync) begin
      reg_rdata <= access_rdata;
    end
  end

endmodule
