// ============================================================================
// lrp_tb_period.sv
// Event periods and outputs with no stalls
// ============================================================================

module lrp_tb_period;

  import lrp_pkg::*;

  // ==========================================================================
  // Sizes and limits
  // ==========================================================================

  localparam int EVENT_GOAL   = 1844;

  localparam int EVENT_DEPTH  = 1 << 16;
  localparam int DMI_DEPTH    = 1 << 10;
  localparam int POINT_DEPTH  = 1 << 11;
  localparam int RECORD_DEPTH = 1 << 10;
  localparam int WRITE_DEPTH  = 16;
  localparam int FRAME_DEPTH  = 8;
  localparam int COLUMN_DEPTH = 64;
  localparam int COUNT_LINES  = 7;

  localparam int QUIET_CYCLES = 600;
  localparam int IDLE_LIMIT   = 20000;
  localparam int ACK_LIMIT    = 400;
  localparam int PRINT_LIMIT  = 40;

  localparam int DMA_FRAME_END = 57;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  localparam real PERIOD_1062_NS = 0.941;
  localparam real HIGH_1062_NS   = 0.470;
  localparam real PERIOD_1125_NS = 0.888;
  localparam real HIGH_1125_NS   = 0.444;

  logic clk       = 1'b0;
  logic reg_clk   = 1'b0;
  logic rst_n     = 1'b0;
  logic reg_rst_n = 1'b0;

  real period_ns = PERIOD_1062_NS;

  function automatic bit near(input real value, input real target);
    return value > target - 0.0005 && value < target + 0.0005;
  endfunction

  // Half periods are constants, as a delay read from a variable slows the
  // simulator down a great deal
  initial begin : core_clock
    real requested;
    requested = PERIOD_1062_NS;
    void'($value$plusargs("period_ns=%f", requested));
    if (near(requested, PERIOD_1125_NS)) begin
      forever begin
        #(PERIOD_1125_NS - HIGH_1125_NS) clk = 1'b1;
        #(HIGH_1125_NS) clk = 1'b0;
      end
    end else begin
      forever begin
        #(PERIOD_1062_NS - HIGH_1062_NS) clk = 1'b1;
        #(HIGH_1062_NS) clk = 1'b0;
      end
    end
  end

  // Offset so that no reg_clk edge meets a clk edge
  initial begin : register_clock
    #2.3;
    forever begin
      reg_clk = 1'b1;
      #5.0;
      reg_clk = 1'b0;
      #5.0;
    end
  end

  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // ==========================================================================
  // Block under test and port assertions
  // ==========================================================================

  logic                   ev_valid   = 1'b0;
  logic                   ev_ready;
  logic [255:0]           ev_data    = '0;
  logic                   ev_last    = 1'b0;
  logic                   ev_sof     = 1'b0;
  logic                   ev_eof     = 1'b0;
  logic                   dmi_tvalid = 1'b0;
  logic                   dmi_tready;
  logic [DMA_W-1:0]       dmi_tdata  = '0;
  logic                   dmi_tlast  = 1'b0;
  logic                   dmo_tvalid;
  logic                   dmo_tready = 1'b1;
  logic [DMA_W-1:0]       dmo_tdata;
  logic                   dmo_tlast;
  logic                   pt_tvalid;
  logic                   pt_tready  = 1'b1;
  logic [POINT_W-1:0]     pt_tdata;
  logic                   pt_tlast;
  logic                   reg_req    = 1'b0;
  logic                   reg_ack;
  logic                   reg_we     = 1'b0;
  logic [7:0]             reg_addr   = '0;
  logic [31:0]            reg_wdata  = '0;
  logic [31:0]            reg_rdata;
  logic                   scan_en    = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in    = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  int protocol_failures;

  lrp_top dut (.*);

  lrp_tb_protocol protocol (.*, .failures(protocol_failures));

  // ==========================================================================
  // Errors and verdict
  // ==========================================================================

  string case_name = "";
  int    errors    = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= PRINT_LIMIT) begin
      $display("[%0t] MISMATCH case %s: %s", $time, case_name, message);
      $error("%s", message);
    end
  endtask

  task automatic finish_run();
    errors += protocol_failures;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [31:0]  counts        [COUNT_LINES];
  logic [259:0] event_beats   [EVENT_DEPTH];
  logic [131:0] dmi_beats     [DMI_DEPTH];
  logic [63:0]  points        [POINT_DEPTH];
  logic [131:0] records       [RECORD_DEPTH];
  logic [39:0]  writes_before [WRITE_DEPTH];

  // Outputs of frames 0 .. f end before record index records_end[f]
  int records_end [FRAME_DEPTH];

  int event_count;
  int dmi_count;
  int point_count;
  int record_count;
  int before_count;
  int frame_count;
  logic [1:0] status_expected;

  function automatic bit readable(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string folder);
    int ends;

    foreach (counts[index]) counts[index] = '0;
    if (!readable({folder, "/counts.hex"})) begin
      fail($sformatf("%s/counts.hex cannot be read", folder));
      finish_run();
    end
    $readmemh({folder, "/counts.hex"}, counts);
    event_count     = counts[0];
    dmi_count       = counts[1];
    point_count     = counts[2];
    record_count    = counts[3];
    before_count    = counts[4];
    status_expected = counts[6][1:0];

    if (event_count == 0 || event_count > EVENT_DEPTH || dmi_count > DMI_DEPTH ||
        point_count > POINT_DEPTH || record_count > RECORD_DEPTH ||
        before_count > WRITE_DEPTH || counts[5] != 0) begin
      fail($sformatf("counts %0d %0d %0d %0d %0d %0d do not fit this bench", event_count,
                     dmi_count, point_count, record_count, before_count, counts[5]));
      finish_run();
    end

    $readmemh({folder, "/events.hex"}, event_beats, 0, event_count - 1);
    if (dmi_count > 0)    $readmemh({folder, "/dmi.hex"}, dmi_beats, 0, dmi_count - 1);
    if (point_count > 0)  $readmemh({folder, "/points.hex"}, points, 0, point_count - 1);
    if (record_count > 0) $readmemh({folder, "/dmo.hex"}, records, 0, record_count - 1);
    if (before_count > 0) $readmemh({folder, "/regs.hex"}, writes_before, 0, before_count - 1);

    frame_count = 0;
    for (int index = 0; index < event_count; index++) begin
      frame_count += int'(event_beats[index][257]);
    end

    ends = 0;
    for (int index = 0; index < record_count; index++) begin
      if (records[index][DMA_FRAME_END] && records[index][128] && ends < FRAME_DEPTH) begin
        records_end[ends] = index + 1;
        ends++;
      end
    end
    if (frame_count == 0 || frame_count > FRAME_DEPTH || ends != frame_count) begin
      fail($sformatf("%0d frame starts in events.hex and %0d frame ends in dmo.hex",
                     frame_count, ends));
      finish_run();
    end

    $display("[%0t] case %s: %0d frames, %0d event beats, %0d DMA-in beats, %0d points, %0d DMA-out beats",
             $time, case_name, frame_count, event_count, dmi_count, point_count, record_count);
  endtask

  // ==========================================================================
  // Drivers: no bubbles, records offered at once, outputs never stalled
  // ==========================================================================

  bit traffic  = 1'b0;
  int ev_next  = 0;
  int ev_taken = 0;
  int dmi_next  = 0;
  int dmi_taken = 0;

  always @(posedge clk) begin
    if (!ev_valid || ev_ready) begin
      if (traffic && ev_next < event_count) begin
        ev_valid <= 1'b1;
        {ev_eof, ev_sof, ev_last} <= event_beats[ev_next][258:256];
        ev_data <= event_beats[ev_next][255:0];
        ev_next++;
      end else begin
        ev_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (dmi_tvalid && dmi_tready) dmi_taken++;
    if (!dmi_tvalid || dmi_tready) begin
      if (traffic && dmi_next < dmi_count) begin
        dmi_tvalid <= 1'b1;
        dmi_tdata  <= dmi_beats[dmi_next][127:0];
        dmi_tlast  <= dmi_beats[dmi_next][128];
        dmi_next++;
      end else begin
        dmi_tvalid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Event timing
  // ==========================================================================

  // Cycle of each event's first beat taken, and of each frame's last beat
  longint first_taken [FRAME_DEPTH][COLUMN_DEPTH];
  int     columns     [FRAME_DEPTH];
  longint frame_last  [FRAME_DEPTH];
  longint frame_out   [FRAME_DEPTH];
  int     frame_now   = -1;
  bit     next_first  = 1'b1;

  always @(posedge clk) begin
    if (ev_valid && ev_ready) begin
      ev_taken++;
      if (next_first) begin
        if (ev_sof && frame_now + 1 < FRAME_DEPTH) begin
          frame_now++;
          columns[frame_now] = 0;
        end
        if (frame_now >= 0 && columns[frame_now] < COLUMN_DEPTH) begin
          first_taken[frame_now][columns[frame_now]] = cycle;
          columns[frame_now]++;
        end
      end
      if (ev_last && ev_eof && frame_now >= 0) begin
        frame_last[frame_now] = cycle;
      end
      next_first = ev_last;
    end
  end

  // ==========================================================================
  // Output checks
  // ==========================================================================

  bit     checking    = 1'b0;
  int     pt_seen     = 0;
  int     dmo_seen    = 0;
  int     frame_done  = 0;
  longint last_output = 0;

  always @(posedge clk) begin
    if (rst_n && pt_tvalid && pt_tready) begin
      last_output = cycle;
      if (!checking || pt_seen >= point_count) begin
        fail($sformatf("point %0d beyond the %0d expected: 0x%016h", pt_seen, point_count,
                       pt_tdata));
      end else if (pt_tdata !== points[pt_seen] || pt_tlast !== ((pt_seen % ROWS) == ROWS - 1)) begin
        fail($sformatf("point %0d (column %0d row %0d) expected 0x%016h got 0x%016h tlast %0d",
                       pt_seen, pt_seen / ROWS, pt_seen % ROWS, points[pt_seen], pt_tdata,
                       pt_tlast));
      end
      pt_seen++;
    end
    if (rst_n && dmo_tvalid && dmo_tready) begin
      last_output = cycle;
      if (!checking || dmo_seen >= record_count) begin
        fail($sformatf("DMA-out beat %0d beyond the %0d expected: %032h", dmo_seen,
                       record_count, dmo_tdata));
      end else if (dmo_tdata !== records[dmo_seen][127:0] || dmo_tlast !== records[dmo_seen][128]) begin
        fail($sformatf("DMA-out beat %0d expected %032h tlast %0d got %032h tlast %0d", dmo_seen,
                       records[dmo_seen][127:0], records[dmo_seen][128], dmo_tdata, dmo_tlast));
      end
      dmo_seen++;
    end

    // A frame is written out with its last point and its last record
    if (frame_done < frame_count && pt_seen >= 2 * records_end[frame_done] &&
        dmo_seen >= records_end[frame_done]) begin
      frame_out[frame_done] = last_output;
      frame_done++;
    end
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  task automatic reg_access(input bit write, input logic [7:0] address,
                            input logic [31:0] data, output logic [31:0] read_data);
    int waited;
    @(posedge reg_clk);
    reg_we    <= write;
    reg_addr  <= address;
    reg_wdata <= write ? data : 32'h0;
    @(posedge reg_clk);
    reg_req <= 1'b1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited > ACK_LIMIT) begin
        fail($sformatf("no reg_ack for register 0x%02h", address));
        finish_run();
      end
    end while (reg_ack !== 1'b1);
    read_data = reg_rdata;
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited > ACK_LIMIT) begin
        fail($sformatf("reg_ack for register 0x%02h stays high", address));
        finish_run();
      end
    end while (reg_ack !== 1'b0);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic apply_reset();
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    #47.3;
    rst_n = 1'b1;
    #21.9;
    reg_rst_n = 1'b1;
    repeat (20) @(posedge clk);
    @(negedge clk);
  endtask

  task automatic wait_outputs();
    longint moved;
    int     events_then;
    int     dmi_then;
    moved       = cycle;
    events_then = ev_taken;
    dmi_then    = dmi_taken;
    while (ev_taken < event_count || pt_seen < point_count || dmo_seen < record_count) begin
      @(negedge clk);
      if (ev_taken != events_then || dmi_taken != dmi_then || last_output > moved) begin
        moved       = cycle;
        events_then = ev_taken;
        dmi_then    = dmi_taken;
      end
      if (cycle - moved > IDLE_LIMIT) begin
        fail($sformatf("nothing moved for %0d cycles: %0d/%0d event beats, %0d/%0d DMA-in beats, %0d/%0d points, %0d/%0d DMA-out beats",
                       IDLE_LIMIT, ev_taken, event_count, dmi_taken, dmi_count, pt_seen,
                       point_count, dmo_seen, record_count));
        finish_run();
      end
    end
  endtask

  task automatic end_checks();
    logic [31:0] status;
    repeat (QUIET_CYCLES) @(negedge clk);
    if (pt_seen != point_count || dmo_seen != record_count) begin
      fail($sformatf("%0d points and %0d DMA-out beats at the end, %0d and %0d expected", pt_seen,
                     dmo_seen, point_count, record_count));
    end
    if (dmi_taken != dmi_count) begin
      fail($sformatf("%0d of %0d DMA-in beats taken", dmi_taken, dmi_count));
    end
    reg_access(1'b0, REG_STATUS, 32'h0, status);
    if (status[1:0] !== status_expected || status[8] !== 1'b0) begin
      fail($sformatf("STATUS 0x%08h, expected FRAME_ERR %0d DMI_ERR %0d FRAME_ACTIVE 0", status,
                     status_expected[0], status_expected[1]));
    end
    checking = 1'b0;
    traffic  = 1'b0;
  endtask

  // Each event's period runs from its first beat taken to the next event's.
  // The frame's last event has no next event on the bus, so its beats are
  // timed instead, and the frame-end pass runs from its last beat to the
  // frame's last output.
  task automatic period_checks();
    longint periods [COLUMN_DEPTH];
    longint longest;
    longint steady_low;
    longint steady_high;
    int     last;
    string  line;

    for (int frame = 0; frame < frame_count; frame++) begin
      last = columns[frame] - 1;
      if (last < 0 || frame >= frame_done) begin
        fail($sformatf("frame %0d was not completed", frame));
        continue;
      end
      for (int column = 0; column < last; column++) begin
        periods[column] = first_taken[frame][column + 1] - first_taken[frame][column];
      end
      periods[last] = frame_last[frame] - first_taken[frame][last] + 1;

      longest     = 0;
      steady_low  = 0;
      steady_high = 0;
      for (int column = 0; column <= last; column++) begin
        if (periods[column] > longest) longest = periods[column];
        if (column >= 4 && column < last) begin
          if (steady_low == 0 || periods[column] < steady_low) steady_low = periods[column];
          if (periods[column] > steady_high) steady_high = periods[column];
        end
        if (periods[column] > EVENT_GOAL) begin
          fail($sformatf("frame %0d event %0d takes %0d cycles, goal at most %0d", frame, column,
                         periods[column], EVENT_GOAL));
        end
      end

      line = "";
      for (int column = 0; column <= last && column < 4; column++) begin
        line = {line, $sformatf(" %0d", periods[column])};
      end
      $display("PERIOD frame %0d columns %0d events 0-3%s steady %0d to %0d last event %0d longest %0d",
               frame, columns[frame], line, steady_low, steady_high, periods[last], longest);
      $display("PERIOD frame %0d pass %0d cycles from the last beat, %0d from the last event's first beat",
               frame, frame_out[frame] - frame_last[frame],
               frame_out[frame] - first_taken[frame][last]);
    end
  endtask

  initial begin : main
    string cases_dir;

    cases_dir = "";
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("case=%s", case_name));

    $display("lrp_tb_period: case %s in %s, CANDIDATES %0d, clk period %0.3f ns", case_name,
             cases_dir, CANDIDATES, period_ns);
    if (!near(period_ns, PERIOD_1062_NS) && !near(period_ns, PERIOD_1125_NS)) begin
      fail($sformatf("+period_ns=%0.4f is neither %0.3f nor %0.3f ns", period_ns,
                     PERIOD_1062_NS, PERIOD_1125_NS));
      finish_run();
    end
    if (case_name == "" || cases_dir == "") begin
      fail("no +cases=FOLDER and +case=NAME given");
      finish_run();
    end

    load_case({cases_dir, "/", case_name});
    apply_reset();
    for (int index = 0; index < before_count; index++) begin
      logic [31:0] read_data;
      reg_access(1'b1, writes_before[index][39:32], writes_before[index][31:0], read_data);
    end

    @(negedge clk);
    checking    = 1'b1;
    traffic     = 1'b1;
    last_output = cycle;
    wait_outputs();
    end_checks();
    period_checks();
    $display("[%0t] case %s: %0d points and %0d DMA-out beats checked", $time, case_name,
             pt_seen, dmo_seen);
    finish_run();
  end

endmodule
