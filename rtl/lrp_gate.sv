// ============================================================================
// lrp_gate.sv
// Column schedule of one frame
// ============================================================================

module lrp_gate
  import lrp_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // Event side
  input  logic               frame_start,
  input  logic               event_start,
  input  logic               first_reached,
  input  logic               frame_end,
  input  logic               pass_done,
  output logic               admit_ok,
  output logic               frame_busy,

  // Slot of column 0 in the rings
  output logic [1:0]         frame_base,

  // Record read and window prediction
  output logic               read_go,
  output logic [COL_W-1:0]   read_col,
  input  logic               read_done,
  output logic               predict_go,
  input  logic               predict_done,

  // Collection
  output logic               collect_go,
  output logic [COL_W-1:0]   collect_col,
  input  logic               collect_done,

  // Scoring
  output logic               score_go,
  output logic [COL_W-1:0]   score_col,
  output logic               score_left,
  output logic               score_right,
  input  logic               score_done,
  input  logic               out_idle
);

  localparam int CNT_W = COL_W;

  logic [CNT_W-1:0] started;
  logic [CNT_W-1:0] reached;
  logic [CNT_W-1:0] read;
  logic [CNT_W-1:0] predicted;
  logic [CNT_W-1:0] collected;
  logic [CNT_W-1:0] scored;
  logic [CNT_W-1:0] started_up;
  logic [CNT_W-1:0] predict_lead;
  logic [CNT_W-1:0] predict_down;
  logic [CNT_W-1:0] collect_lead;
  logic [CNT_W-1:0] collect_down;
  logic [CNT_W-1:0] predict_base [3];
  logic [CNT_W-1:0] collect_base [3];
  logic             ended;
  logic             passed;
  logic             prep_busy;
  logic             predicting;
  logic             collect_busy;
  logic             score_busy;
  logic             last_scored;
  logic             frame_done;
  logic             frame_over;
  logic             next_is_last;
  logic             any_scored;
  logic             read_room;
  logic             read_ready;
  logic             collect_ready;
  logic             score_ready;

  // True when a >= b, for counters that stay within a few columns of each
  // other and wrap with the column index
  function automatic logic at_least(logic [CNT_W-1:0] a, logic [CNT_W-1:0] b);
    logic [CNT_W-1:0] difference;
    difference = a - b;
    return !difference[CNT_W-1];
  endfunction

  // ==========================================================================
  // Column conditions
  // ==========================================================================

  assign next_is_last = ended && (started == scored + CNT_W'(1));
  assign admit_ok     = frame_busy && !predict_lead[CNT_W-1] && !collect_lead[CNT_W-1];

  // A read overwrites the ring slot of the column four before it, which is
  // free once the column three before it is scored. Column 3's slot holds no
  // column of the frame, and column 0 is scored without a left neighbour, so
  // its read need not wait for that scoring.
  assign read_room  = at_least(scored + CNT_W'(2), read) || (!any_scored && read == CNT_W'(3));
  assign read_ready = frame_busy && !prep_busy && !read_go
                      && at_least(reached, read + CNT_W'(1))
                      && read_room;

  assign collect_ready = frame_busy && !collect_busy && !collect_go
                         && at_least(started, collected + CNT_W'(1))
                         && at_least(scored + CNT_W'(1), collected);

  assign score_ready = frame_busy && !score_busy && !score_go
                    && at_least(started, scored + CNT_W'(1))
                    && (at_least(collected, scored + CNT_W'(2))
                        || (next_is_last && at_least(collected, scored + CNT_W'(1))))
                    && (at_least(read, scored + CNT_W'(2))
                        || (next_is_last && at_least(read, scored + CNT_W'(1))));

  assign read_col    = read[COL_W-1:0];
  assign collect_col = collected[COL_W-1:0];
  assign score_col   = scored[COL_W-1:0];
  assign score_left  = any_scored;
  assign score_right = !next_is_last;
  assign predict_go  = predicting;

  assign last_scored = ended && passed && scored == started;
  assign frame_done  = frame_busy && last_scored && out_idle;

  always_ff @(posedge clk) begin
    frame_over <= frame_done;
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  // The counts clear a cycle after a frame finishes, so that the next
  // frame's start, which arrives from across the die, drives none of them.
  // The next start comes cycles later than the clear. The event start
  // only picks between sums made ahead from flops: each count keeps its
  // neighbour value beside it, started + 1 and each admission margin - 1.
  assign predict_base[0] = predict_done ? predict_lead + CNT_W'(1) : predict_lead;
  assign predict_base[1] = predict_done ? predict_lead : predict_down;
  assign predict_base[2] = predict_done ? predict_down : predict_down - CNT_W'(1);
  assign collect_base[0] = collect_done ? collect_lead + CNT_W'(1) : collect_lead;
  assign collect_base[1] = collect_done ? collect_lead : collect_down;
  assign collect_base[2] = collect_done ? collect_down : collect_down - CNT_W'(1);

  always_ff @(posedge clk) begin
    if (!rst_n || frame_over) begin
      started      <= '0;
      started_up   <= CNT_W'(1);
      reached      <= '0;
      read         <= '0;
      predicted    <= '0;
      collected    <= '0;
      scored       <= '0;
      predict_lead <= '0;
      predict_down <= -CNT_W'(1);
      collect_lead <= CNT_W'(1);
      collect_down <= '0;
      ended        <= 1'b0;
      passed       <= 1'b0;
      any_scored   <= 1'b0;
      prep_busy    <= 1'b0;
      predicting   <= 1'b0;
      collect_busy <= 1'b0;
      score_busy   <= 1'b0;
    end else begin
      started    <= event_start ? started_up : started;
      started_up <= event_start ? started_up + CNT_W'(1) : started_up;
      reached    <= reached + CNT_W'(first_reached);
      read       <= read + CNT_W'(read_done);
      predicted  <= predicted + CNT_W'(predict_done);
      collected  <= collected + CNT_W'(collect_done);
      scored     <= scored + CNT_W'(score_done);

      // Admission margins kept as differences, so that admit_ok comes
      // straight from flops
      predict_lead <= event_start ? predict_base[1] : predict_base[0];
      predict_down <= event_start ? predict_base[2] : predict_base[1];
      collect_lead <= event_start ? collect_base[1] : collect_base[0];
      collect_down <= event_start ? collect_base[2] : collect_base[1];

      if (frame_end) begin
        ended <= 1'b1;
      end
      if (pass_done) begin
        passed <= 1'b1;
      end
      if (score_done) begin
        any_scored <= 1'b1;
      end
      if (read_go) begin
        prep_busy <= 1'b1;
      end else if (predict_done) begin
        prep_busy <= 1'b0;
      end
      predicting   <= read_done;
      if (collect_go) begin
        collect_busy <= 1'b1;
      end else if (collect_done) begin
        collect_busy <= 1'b0;
      end
      if (score_go) begin
        score_busy <= 1'b1;
      end else if (score_done) begin
        score_busy <= 1'b0;
      end
    end
  end

  // Start pulses come from flops, and each unit's busy flag follows its
  // pulse, so no condition is seen twice. No condition holds between frames.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_go    <= 1'b0;
      collect_go <= 1'b0;
      score_go   <= 1'b0;
    end else begin
      read_go    <= read_ready;
      collect_go <= collect_ready;
      score_go   <= score_ready;
    end
  end

  // The event that carries frame_start counts itself through event_start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_busy <= 1'b0;
      frame_base <= '0;
    end else if (frame_start) begin
      frame_busy <= 1'b1;
    end else if (frame_done) begin
      frame_busy <= 1'b0;
      frame_base <= frame_base + started[1:0];
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Armed once this block has been in reset, as its registers power up in
  // any state. Only the assertion reads the flag.
  logic check_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_armed <= 1'b1;
    end
  end

  // Scoring still reads the records of the column left of the one it
  // scores, so the column being read lies at most three past that one
  logic [CNT_W-1:0] oldest_kept;

  assign oldest_kept = any_scored ? scored - CNT_W'(1) : '0;

  assert property (@(posedge clk) disable iff (!rst_n || !check_armed)
                   read_go |-> at_least(oldest_kept + CNT_W'(3), read));

endmodule
