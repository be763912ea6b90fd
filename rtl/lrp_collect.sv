// ============================================================================
// lrp_collect.sv
// Candidate collection, peak-pair ring writes and window candidates
// ============================================================================

module lrp_collect
  import lrp_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // Schedule
  input  logic                             collect_go,
  input  logic [1:0]                       collect_slot,
  input  logic                             collect_bank,
  output logic                             collect_done,

  // Partition candidates
  input  logic [PARTS-1:0]                 cand_valid,
  output logic [PARTS-1:0]                 cand_ready,
  input  logic [PARTS*CANDIDATES*CAND_W-1:0] cand_data,

  // Peak-pair ring writes
  output logic                             ring_we,
  output logic [1:0]                       ring_slot,
  output logic [4:0]                       ring_addr,
  output logic [PAIR_W-1:0]                ring_wdata,

  // Window candidates, read at the head by the scorer
  input  logic [1:0]                       bank_shift,
  output logic [2*WINDOWS*CAND_W-1:0]      bank_head
);

  localparam int ROW_W = WINDOWS * CAND_W;

  logic                        active;
  logic [1:0]                  part;
  logic [3:0]                  got;
  logic                        bank;
  logic                        land_valid;
  logic [CANDIDATES*CAND_W-1:0] land_data;
  logic [4:0]                  row;

  // ==========================================================================
  // Handshake, one partition at a time
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_valid <= 1'b0;
    end else begin
      land_valid <= |(cand_valid & cand_ready);
    end
  end

  always_ff @(posedge clk) begin
    land_data <= cand_data[part*CANDIDATES*CAND_W +: CANDIDATES*CAND_W];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active       <= 1'b0;
      part         <= '0;
      got          <= '0;
      row          <= '0;
      cand_ready   <= '0;
      collect_done <= 1'b0;
      bank         <= 1'b0;
      ring_slot    <= '0;
    end else begin
      collect_done <= 1'b0;
      if (collect_go) begin
        active    <= 1'b1;
        part      <= '0;
        got       <= '0;
        row       <= '0;
        bank      <= collect_bank;
        ring_slot <= collect_slot;
      end else if (active) begin
        if (land_valid) begin
          row <= row + 5'd1;
          if (got == 4'd7) begin
            got  <= '0;
            part <= part + 2'd1;
            if (part == 2'd3) begin
              active       <= 1'b0;
              collect_done <= 1'b1;
            end
          end else begin
            got <= got + 4'd1;
          end
        end
      end
      // Ready comes from a flop: a raised ready counts as a row in flight
      // until its row lands or fails to
      cand_ready <= '0;
      if (active && !collect_go) begin
        cand_ready[part] <= 4'(got) + 4'(land_valid) + 4'(cand_ready[part]) < 4'd8
                            && !(land_valid && got == 4'd7);
      end
    end
  end

  // ==========================================================================
  // Peak pairs
  // ==========================================================================

  assign ring_we    = land_valid;
  assign ring_addr  = row;
  assign ring_wdata = {land_data[0 +: CAND_W], land_data[CAND_W +: CAND_W]};

  // ==========================================================================
  // Window candidates of two columns, shifted in by rows
  // ==========================================================================

  // Each landed row waits one cycle in one of two tail registers, picked by
  // row parity, and enters its bank from there. The bank's gated clock then
  // never samples a register that changes at the same edge, which keeps
  // simulators that order gated clocks after their source clock in step.
  logic [ROW_W-1:0] tail [2];
  logic             tail_valid;
  logic             tail_bank;

  always_ff @(posedge clk) begin
    if (land_valid) begin
      tail[row[0]] <= land_data[PAIR_W +: ROW_W];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_valid <= 1'b0;
    end else begin
      tail_valid <= land_valid;
    end
  end

  always_ff @(posedge clk) begin
    tail_bank   <= bank;
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic             bank_clk;
    logic             bank_enable;
    logic             pick;
    logic [ROW_W-1:0] entries [ROWS];

    assign bank_enable = (tail_valid && tail_bank == 1'(b)) || bank_shift[b] || !rst_n;

    lrp_clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_enable),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    // Row parity kept on the bank's own clock: 32 rows in and 32 out per
    // column leave it even at every column start
    always_ff @(posedge bank_clk) begin
      if (!rst_n) begin
        pick <= 1'b0;
      end else begin
        pick <= !pick;
      end
    end

    always_ff @(posedge bank_clk) begin
      for (int r = 0; r < ROWS - 1; r++) begin
        entries[r] <= entries[r+1];
      end
      entries[ROWS-1] <= tail[pick];
    end

    assign bank_head[b*ROW_W +: ROW_W] = entries[0];
  end

endmodule
