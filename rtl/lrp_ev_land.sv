// ============================================================================
// lrp_ev_land.sv
// Event bus landing, framing and broadcast to the partitions
// ============================================================================

module lrp_ev_land
  import lrp_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // Event bus pins
  input  logic                     ev_valid,
  output logic                     ev_ready,
  input  logic [8*ROWS-1:0]        ev_data,
  input  logic                     ev_last,
  input  logic                     ev_sof,
  input  logic                     ev_eof,

  // Schedule
  input  logic                     admit_ok,
  input  logic                     frame_busy,
  output logic                     frame_start,
  output logic                     cfg_load,
  output logic                     event_start,
  output logic                     first_reached,
  output logic                     frame_end,
  output logic                     pass_done,
  output logic                     frame_err,

  // Broadcast to the partitions
  output logic [PARTS-1:0]         bin_valid,
  output logic [PARTS-1:0]         bin_first,
  output logic [3*PARTS-1:0]       bin_cols,
  output logic [8*ROWS-1:0]        bin_data
);

  localparam int DEPTH = 4;
  localparam int LAST  = EVENT_BEATS - 1;

  typedef enum logic [2:0] {
    O_IDLE,
    O_WAIT,
    O_EVENT,
    O_PAD,
    O_PASS_WAIT,
    O_PASS,
    O_DRAIN
  } out_state_t;

  typedef struct packed {
    logic        in_frame;
    logic [10:0] index;
  } bus_state_t;

  typedef struct packed {
    bus_state_t  next;
    logic        keep;
    logic        ends_frame;
    logic        error;
  } parse_t;

  // Framing rules of one taken beat, applied in bus order
  function automatic parse_t parse(bus_state_t state, logic sof, logic last, logic eof);
    parse_t result;
    result.next       = state;
    result.keep       = 1'b0;
    result.ends_frame = 1'b0;
    result.error      = 1'b0;
    if (sof) begin
      result.keep          = 1'b1;
      result.next.in_frame = !last;
      result.next.index    = last ? 11'd0 : 11'd1;
      result.ends_frame    = last;
      result.error         = state.in_frame || last;
    end else if (state.in_frame) begin
      result.keep = 1'b1;
      if (last) begin
        result.next.index = '0;
        if (state.index != 11'(LAST)) begin
          result.ends_frame    = 1'b1;
          result.error         = 1'b1;
          result.next.in_frame = 1'b0;
        end else if (eof) begin
          result.ends_frame    = 1'b1;
          result.next.in_frame = 1'b0;
        end
      end else if (state.index == 11'(LAST)) begin
        result.ends_frame    = 1'b1;
        result.error         = 1'b1;
        result.next.in_frame = 1'b0;
        result.next.index    = '0;
      end else begin
        result.next.index = state.index + 11'd1;
      end
    end
    return result;
  endfunction

  // ==========================================================================
  // Landing flops
  // ==========================================================================

  logic                land_valid;
  logic [8*ROWS-1:0]   land_data;
  logic                land_last;
  logic                land_sof;
  logic                land_eof;
  logic                ready_seen;

  always_ff @(posedge clk) begin
    land_valid <= ev_valid;
    land_data  <= ev_data;
    land_last  <= ev_last;
    land_sof   <= ev_sof;
    land_eof   <= ev_eof;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= ev_ready;
    end
  end

  // ==========================================================================
  // Schedule state, landed beside the framing logic
  // ==========================================================================

  // The schedule's admit and busy flags are seen late. Both only rise while
  // no decision waits on them, and each later fall is seen before the next
  // decision that reads it, so the late view only holds a start back.
  logic                admit_seen;
  logic                busy_seen;

  always_ff @(posedge clk) begin
    admit_seen <= admit_ok;
    busy_seen  <= frame_busy;
  end

  // ==========================================================================
  // Bus-side framing and ready
  // ==========================================================================

  bus_state_t          bus;
  bus_state_t          bus_after_land;
  bus_state_t          bus_next;
  parse_t              land_parse;
  parse_t              flight_parse;
  logic                taken;
  logic                waiting;
  logic                push;
  logic                peek_end;
  logic                ready_next;
  logic                room;
  logic                no_pending;
  logic                start_ok;
  logic [2:0]          fifo_count;
  logic [2:0]          pending_starts;
  logic                pop;
  logic                pop_start;

  assign taken      = land_valid && ready_seen;
  assign waiting    = land_valid && !ready_seen;
  assign land_parse = parse(bus, land_sof, land_last, land_eof);
  assign push       = taken && land_parse.keep;

  // A waiting beat means nothing was taken, so the waiting cases below read
  // the bus state straight from its flops
  assign bus_after_land = taken ? land_parse.next : bus;
  assign flight_parse   = parse(bus, land_sof, land_last, land_eof);

  assign room       = (3'(fifo_count) + 3'(push) + 3'(ev_ready)) <= 3'd3;
  assign no_pending = (pending_starts == 3'd0) && !(taken && land_sof);

  always_comb begin
    ready_next = 1'b0;
    peek_end   = 1'b0;
    bus_next   = bus_after_land;
    if (ev_ready && waiting) begin
      // The waiting beat is taken at this edge, and the next one is unknown
      ready_next = flight_parse.next.in_frame && flight_parse.next.index != 11'd0
                   && room && no_pending && !land_sof;
    end else if (ev_ready) begin
      ready_next = bus_after_land.in_frame && bus_after_land.index != 11'd0
                   && bus_after_land.index != 11'(LAST) && room && no_pending;
    end else if (waiting) begin
      if (bus.in_frame && bus.index == 11'd0) begin
        if (land_sof) begin
          peek_end          = 1'b1;
          bus_next.in_frame = 1'b0;
        end else begin
          ready_next = admit_seen && room && no_pending;
        end
      end else if (bus.in_frame) begin
        ready_next = room && no_pending;
      end else if (land_sof) begin
        ready_next = start_ok;
      end else begin
        ready_next = 1'b1;
      end
    end else begin
      ready_next = bus_after_land.in_frame && bus_after_land.index != 11'd0
                   && room && no_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus      <= '0;
      ev_ready <= 1'b0;
    end else begin
      bus      <= bus_next;
      ev_ready <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_err <= 1'b0;
    end else begin
      frame_err <= (taken && land_parse.error) || peek_end;
    end
  end

  // ==========================================================================
  // Beat queue
  // ==========================================================================

  logic [1:0]          ctrl_mem [DEPTH];
  logic [1:0]          wr_ptr;
  logic [1:0]          rd_ptr;
  logic [1:0]          head_ctrl;
  logic                head_valid;
  logic                head_sof;
  logic                head_ends;

  always_ff @(posedge clk) begin
    if (push) begin
      ctrl_mem[wr_ptr] <= {land_sof, land_parse.ends_frame};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr         <= '0;
      rd_ptr         <= '0;
      fifo_count     <= '0;
      pending_starts <= '0;
    end else begin
      wr_ptr         <= wr_ptr + 2'(push);
      rd_ptr         <= rd_ptr + 2'(pop);
      fifo_count     <= fifo_count + 3'(push) - 3'(pop);
      pending_starts <= pending_starts + 3'(push && land_sof) - 3'(pop_start);
    end
  end

  assign head_ctrl  = ctrl_mem[rd_ptr];
  assign head_valid = fifo_count != 3'd0;
  assign head_ends  = head_ctrl[0];
  assign head_sof   = head_ctrl[1];

  // ==========================================================================
  // Output side: events, padding and the frame-end pass
  // ==========================================================================

  out_state_t          state;
  logic [10:0]         out_index;
  logic [1:0]          events_seen;
  logic                end_request;
  logic                send;
  logic                send_first;
  logic [2:0]          send_cols;
  logic                event_start_next;
  logic                frame_start_next;
  logic                frame_end_next;
  logic                pass_done_next;
  out_state_t          state_next;
  logic [10:0]         out_index_next;

  assign start_ok = !busy_seen && state == O_IDLE && fifo_count == 3'd0 && !push;

  always_comb begin
    state_next       = state;
    out_index_next   = out_index;
    pop              = 1'b0;
    send             = 1'b0;
    send_first       = 1'b0;
    send_cols        = {events_seen[1], events_seen != 2'd0, 1'b1};
    event_start_next = 1'b0;
    frame_start_next = 1'b0;
    frame_end_next   = 1'b0;
    pass_done_next   = 1'b0;
    case (state)
      O_IDLE: begin
        if (head_valid && !busy_seen) begin
          pop = 1'b1;
          if (head_sof) begin
            send             = 1'b1;
            send_first       = 1'b1;
            send_cols        = 3'b001;
            event_start_next = 1'b1;
            frame_start_next = 1'b1;
            out_index_next   = 11'd1;
            state_next       = head_ends ? O_PAD : O_EVENT;
          end
        end
      end
      O_WAIT: begin
        if (end_request || (head_valid && head_sof)) begin
          state_next     = O_PASS_WAIT;
          frame_end_next = 1'b1;
        end else if (head_valid) begin
          pop              = 1'b1;
          send             = 1'b1;
          send_first       = 1'b1;
          event_start_next = 1'b1;
          out_index_next   = 11'd1;
          state_next       = head_ends ? O_PAD : O_EVENT;
        end
      end
      O_EVENT: begin
        if (head_valid && head_sof) begin
          state_next = O_PAD;
        end else if (head_valid) begin
          pop            = 1'b1;
          send           = 1'b1;
          out_index_next = out_index + 11'd1;
          if (out_index == 11'(LAST)) begin
            out_index_next = '0;
            state_next     = head_ends ? O_PASS_WAIT : O_WAIT;
            frame_end_next = head_ends;
          end else if (head_ends) begin
            state_next = O_PAD;
          end
        end
      end
      O_PAD: begin
        send           = 1'b1;
        out_index_next = out_index + 11'd1;
        if (out_index == 11'(LAST)) begin
          out_index_next = '0;
          state_next     = O_PASS_WAIT;
          frame_end_next = 1'b1;
        end
      end
      O_PASS_WAIT: begin
        if (admit_seen) begin
          state_next = O_PASS;
        end
      end
      O_PASS: begin
        send           = 1'b1;
        send_first     = out_index == 11'd0;
        send_cols      = {events_seen[1], events_seen != 2'd0, 1'b0};
        out_index_next = out_index + 11'd1;
        if (out_index == 11'(LAST)) begin
          out_index_next = '0;
          state_next     = O_DRAIN;
          pass_done_next = 1'b1;
        end
      end
      O_DRAIN: begin
        if (!busy_seen) begin
          state_next = O_IDLE;
        end
      end
      default: state_next = O_IDLE;
    endcase
  end

  assign pop_start = pop && head_sof;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= O_IDLE;
      out_index   <= '0;
      events_seen <= '0;
      end_request <= 1'b0;
    end else begin
      state     <= state_next;
      out_index <= out_index_next;
      if (frame_start_next) begin
        events_seen <= 2'd1;
      end else if (event_start_next && events_seen != 2'd2) begin
        events_seen <= events_seen + 2'd1;
      end
      if (peek_end) begin
        end_request <= 1'b1;
      end else if (state == O_WAIT) begin
        end_request <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Schedule pulses
  // ==========================================================================

  logic [1:0] reach_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_start <= 1'b0;
      event_start <= 1'b0;
      frame_end   <= 1'b0;
      pass_done   <= 1'b0;
      reach_delay <= '0;
    end else begin
      frame_start <= frame_start_next;
      event_start <= event_start_next;
      frame_end   <= frame_end_next;
      pass_done   <= pass_done_next;
      reach_delay <= {reach_delay[0], bin_valid[0] && bin_first[0] && bin_cols[0]};
    end
  end

  assign first_reached = reach_delay[1];

  // Copy of frame_start for the register block. No start is made while the
  // block is in reset, so the copy needs no reset of its own.
  always_ff @(posedge clk) begin
    cfg_load <= frame_start_next;
  end

  // ==========================================================================
  // Lane queues and broadcast registers, one set under each partition
  // ==========================================================================

  // Each partition's 64 lanes have their own copy of the queue control, so
  // that no control flop drives lanes across the die. The copies follow the
  // central pointers, ready and framing state exactly.
  logic send_zero_next;

  assign send_zero_next = state_next == O_PAD || state_next == O_PASS;

  for (genvar p = 0; p < PARTS; p++) begin : g_bcast
    logic              ready_copy;
    logic              seen_copy;
    logic              frame_copy;
    logic              push_copy;
    logic              pop_copy;
    logic [1:0]        head_copy;
    logic [DEPTH-1:0]  write_select;
    logic [DEPTH-1:0]  read_select;
    logic              zero_copy;
    logic [63:0]       lane_mem [DEPTH];
    logic [63:0]       lane_head;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ready_copy   <= 1'b0;
        seen_copy    <= 1'b0;
        frame_copy   <= 1'b0;
        write_select <= DEPTH'(1);
        read_select  <= DEPTH'(1);
        zero_copy    <= 1'b0;
        bin_valid[p] <= 1'b0;
      end else begin
        ready_copy   <= ready_next;
        seen_copy    <= ready_copy;
        frame_copy   <= bus_next.in_frame;
        if (push_copy) begin
          write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
        end
        if (pop_copy) begin
          read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
        end
        zero_copy    <= send_zero_next;
        bin_valid[p] <= send;
      end
    end

    assign push_copy = land_valid && seen_copy && (land_sof || frame_copy);

    // Pop rebuilt from the queue and state flops, with the head read
    // through this copy's own select
    always_comb begin
      head_copy = '0;
      for (int e = 0; e < DEPTH; e++) begin
        if (read_select[e]) begin
          head_copy = head_copy | ctrl_mem[e];
        end
      end
    end

    always_comb begin
      pop_copy = 1'b0;
      if (fifo_count != 3'd0) begin
        case (state)
          O_IDLE:  pop_copy = !busy_seen;
          O_WAIT:  pop_copy = !end_request && !head_copy[1];
          O_EVENT: pop_copy = !head_copy[1];
          default: pop_copy = 1'b0;
        endcase
      end
    end

    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      always_ff @(posedge clk) begin
        if (push_copy && write_select[e]) begin
          lane_mem[e] <= land_data[64*p +: 64];
        end
      end
    end

    always_comb begin
      lane_head = '0;
      for (int e = 0; e < DEPTH; e++) begin
        if (read_select[e]) begin
          lane_head = lane_head | lane_mem[e];
        end
      end
    end

    always_ff @(posedge clk) begin
      bin_first[p]         <= send_first;
      bin_cols[3*p +: 3]   <= send_cols;
      bin_data[64*p +: 64] <= zero_copy ? '0 : lane_head;
    end
  end

endmodule
