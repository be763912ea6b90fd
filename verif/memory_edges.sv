// ============================================================================
// memory_edges.sv
// Memory read and write edges checked in the rows and the top
// ============================================================================

// Every word taken from a row SRAM was read on the edge before, and every
// write reaches the macro
module memory_row_check (
  input logic clk,
  input logic mem_clk,
  input logic ce,
  input logic we,
  input logic capture_prev1,
  input logic capture_prev2
);

  int unsigned cycle      = 0;
  int unsigned read_edge  = 32'hFFFF_FFFF;
  int unsigned write_edge = 32'hFFFF_FFFF;
  logic        we_past    = 1'b0;
  logic        armed      = 1'b0;
  int          known_run  = 0;
  int          taken      = 0;
  int          writes     = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (capture_prev1 === 1'b1 || capture_prev2 === 1'b1) taken++;
    if (ce === 1'b1 && we === 1'b1) writes++;
  end

  final if (taken > 0) $display("MEMORY-EDGES row %m: %0d words taken, %0d writes checked", taken, writes);

  always @(posedge mem_clk) begin
    if (ce === 1'b1 && we === 1'b0) read_edge  <= cycle;
    if (ce === 1'b1 && we === 1'b1) write_edge <= cycle;
  end

  // Armed once the bench has held rst_n high for 16 cycles
  always @(posedge clk) begin
    known_run <= lrp_tb.rst_n ? known_run + 1 : 0;
    if (known_run == 16) armed <= 1'b1;
  end

  always @(posedge clk) begin
    we_past <= ce === 1'b1 && we === 1'b1;
    if (capture_prev1 === 1'b1 && read_edge !== cycle - 1)
      $error("MEMORY-EDGES FAIL row %m: prev1 taken at cycle %0d, last read edge %0d", cycle, read_edge);
    if (capture_prev2 === 1'b1 && read_edge !== cycle - 1)
      $error("MEMORY-EDGES FAIL row %m: prev2 taken at cycle %0d, last read edge %0d", cycle, read_edge);
    if (we_past && write_edge !== cycle - 1)
      $error("MEMORY-EDGES FAIL row %m: write at cycle %0d reached no edge", cycle - 1);
    if (armed && ($isunknown(ce) || (ce === 1'b1 && $isunknown(we))))
      $error("MEMORY-EDGES FAIL row %m: ce %b we %b unknown at cycle %0d", ce, we, cycle);
    if (armed && we === 1'b1 && ce !== 1'b1)
      $error("MEMORY-EDGES FAIL row %m: write with ce low at cycle %0d", cycle);
  end

endmodule

// Every ring word that predict or score takes was read for it on the edge
// before, by the requester that the address mux served
module memory_top_check (
  input logic       clk,
  input logic [3:0] pair_mem_clk,
  input logic [3:0] rec_mem_clk,
  input logic [3:0] pair_write,
  input logic [3:0] score_pair_ce,
  input logic [3:0] rec_write,
  input logic [3:0] rec_predict,
  input logic [3:0] score_rec_ce,
  input logic       fetch_valid,
  input logic       fetch_real,
  input logic [1:0] dmi_slot,
  input logic       r_valid,
  input logic       r_present,
  input logic       r_own,
  input logic [1:0] r_slot
);

  int unsigned cycle = 0;
  int unsigned predict_edge    [4];
  int unsigned score_rec_edge  [4];
  int unsigned score_pair_edge [4];
  int unsigned pair_write_edge [4];
  int unsigned rec_write_edge  [4];
  logic [3:0]  pair_write_past = '0;
  logic [3:0]  rec_write_past  = '0;
  logic        armed     = 1'b0;
  int          known_run = 0;
  int          predict_taken = 0;
  int          pair_taken    = 0;
  int          rec_taken     = 0;
  int          writes        = 0;

  final $display("MEMORY-EDGES top: %0d predict words, %0d score pair words, %0d score record words, %0d writes checked",
                 predict_taken, pair_taken, rec_taken, writes);

  initial begin
    for (int s = 0; s < 4; s++) begin
      predict_edge[s]    = 32'hFFFF_FFFF;
      score_rec_edge[s]  = 32'hFFFF_FFFF;
      score_pair_edge[s] = 32'hFFFF_FFFF;
      pair_write_edge[s] = 32'hFFFF_FFFF;
      rec_write_edge[s]  = 32'hFFFF_FFFF;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  for (genvar s = 0; s < 4; s++) begin : g_slot
    always @(posedge pair_mem_clk[s]) begin
      if (pair_write[s] === 1'b1) pair_write_edge[s] <= cycle;
      else if (score_pair_ce[s] === 1'b1) score_pair_edge[s] <= cycle;
    end

    always @(posedge rec_mem_clk[s]) begin
      if (rec_write[s] === 1'b1) rec_write_edge[s] <= cycle;
      else if (rec_predict[s] === 1'b1) predict_edge[s] <= cycle;
      else if (score_rec_ce[s] === 1'b1) score_rec_edge[s] <= cycle;
    end
  end

  always @(posedge clk) begin
    known_run <= lrp_tb.rst_n ? known_run + 1 : 0;
    if (known_run == 16) armed <= 1'b1;
  end

  always @(posedge clk) begin
    pair_write_past <= pair_write;
    rec_write_past  <= rec_write;
    if (fetch_valid === 1'b1 && fetch_real === 1'b1) predict_taken++;
    if (r_valid === 1'b1 && r_present === 1'b1) pair_taken++;
    if (r_valid === 1'b1 && r_present === 1'b1 && r_own === 1'b0) rec_taken++;
    writes += $countones(pair_write === 4'bxxxx ? 4'b0 : pair_write) + $countones(rec_write === 4'bxxxx ? 4'b0 : rec_write);

    if (fetch_valid === 1'b1 && fetch_real === 1'b1 && predict_edge[dmi_slot] !== cycle - 1)
      $error("MEMORY-EDGES FAIL top: predict took slot %0d at cycle %0d, its last predict read edge %0d",
             dmi_slot, cycle, predict_edge[dmi_slot]);
    if (r_valid === 1'b1 && r_present === 1'b1 && score_pair_edge[r_slot] !== cycle - 1)
      $error("MEMORY-EDGES FAIL top: score took pair slot %0d at cycle %0d, its last score read edge %0d",
             r_slot, cycle, score_pair_edge[r_slot]);
    if (r_valid === 1'b1 && r_present === 1'b1 && r_own === 1'b0 && score_rec_edge[r_slot] !== cycle - 1)
      $error("MEMORY-EDGES FAIL top: score took record slot %0d at cycle %0d, its last score read edge %0d",
             r_slot, cycle, score_rec_edge[r_slot]);

    for (int s = 0; s < 4; s++) begin
      if (pair_write_past[s] === 1'b1 && pair_write_edge[s] !== cycle - 1)
        $error("MEMORY-EDGES FAIL top: pair write of slot %0d at cycle %0d reached no edge", s, cycle - 1);
      if (rec_write_past[s] === 1'b1 && rec_write_edge[s] !== cycle - 1)
        $error("MEMORY-EDGES FAIL top: record write of slot %0d at cycle %0d reached no edge", s, cycle - 1);
      if (armed && $isunknown({pair_write[s], score_pair_ce[s], rec_write[s], rec_predict[s], score_rec_ce[s]}))
        $error("MEMORY-EDGES FAIL top: slot %0d enable terms %b%b%b%b%b unknown at cycle %0d", s,
               pair_write[s], score_pair_ce[s], rec_write[s], rec_predict[s], score_rec_ce[s], cycle);
    end
  end

endmodule

bind lrp_row memory_row_check u_memory_edges (
  .clk           (clk),
  .mem_clk       (u_sram.mem_clk),
  .ce            (sram_ce),
  .we            (sram_we),
  .capture_prev1 (capture_prev1),
  .capture_prev2 (capture_prev2)
);

bind lrp_top memory_top_check u_memory_edges (
  .clk           (clk),
  .pair_mem_clk  ({g_ring[3].u_pair_ram.mem_clk, g_ring[2].u_pair_ram.mem_clk,
                   g_ring[1].u_pair_ram.mem_clk, g_ring[0].u_pair_ram.mem_clk}),
  .rec_mem_clk   ({g_ring[3].u_rec_ram.mem_clk, g_ring[2].u_rec_ram.mem_clk,
                   g_ring[1].u_rec_ram.mem_clk, g_ring[0].u_rec_ram.mem_clk}),
  .pair_write    ({g_ring[3].pair_write[1], g_ring[2].pair_write[1],
                   g_ring[1].pair_write[1], g_ring[0].pair_write[1]}),
  .score_pair_ce (score_pair_ce),
  .rec_write     ({g_ring[3].rec_write, g_ring[2].rec_write, g_ring[1].rec_write, g_ring[0].rec_write}),
  .rec_predict   ({g_ring[3].rec_predict, g_ring[2].rec_predict, g_ring[1].rec_predict, g_ring[0].rec_predict}),
  .score_rec_ce  (score_rec_ce),
  .fetch_valid   (u_predict.fetch_valid),
  .fetch_real    (u_predict.fetch_real),
  .dmi_slot      (dmi_slot),
  .r_valid       (u_score.r_valid),
  .r_present     (u_score.r_item.present),
  .r_own         (u_score.r_item.own),
  .r_slot        (u_score.r_item.slot)
);
