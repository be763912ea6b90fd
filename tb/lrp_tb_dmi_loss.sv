// ============================================================================
// lrp_tb_dmi_loss.sv
// DMA-in host bench: lost beats and withdrawal in reset
// ============================================================================

module lrp_tb_dmi_loss;

  import lrp_pkg::*;

  // ==========================================================================
  // Sizes and limits
  // ==========================================================================

  localparam int EVENT_DEPTH  = 1 << 16;
  localparam int POINT_DEPTH  = 1 << 12;
  localparam int RECORD_DEPTH = 1 << 11;
  localparam int WRITE_DEPTH  = 16;
  localparam int FRAME_DEPTH  = 8;
  localparam int COUNT_LINES  = 7;
  localparam int HOST_LINES   = 6;

  // A column read gives up after READ_WAIT cycles with dmi_tvalid low. A
  // run in which nothing moves for IDLE_LIMIT cycles is hung.
  localparam int READ_WAIT    = 65536;
  localparam int IDLE_LIMIT   = 200000;
  localparam int QUIET_CYCLES = 600;
  localparam int ACK_LIMIT    = 400;
  localparam int PRINT_LIMIT  = 20;

  localparam int DMA_FRAME_END = 57;
  localparam int DMA_TAG_LSB   = 58;

  // Withdrawal in reset: beat offsets after the first event beat, and
  // cycles for which the beat is shown before rst_n falls
  localparam int OFFSETS      = 48;
  localparam int SHOWN_MAX    = 3;
  localparam int RESET_CYCLES = 8;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Half periods are constants, one loop a speed grade, because a delay
  // read from a variable slows the simulator down a great deal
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
  // Errors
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
  logic [31:0]  host          [HOST_LINES];
  logic [259:0] event_beats   [EVENT_DEPTH];
  logic [63:0]  points        [POINT_DEPTH];
  logic [131:0] records       [RECORD_DEPTH];
  logic [39:0]  writes_before [WRITE_DEPTH];
  logic [39:0]  writes_mid    [WRITE_DEPTH];

  int event_count;
  int point_count;
  int record_count;
  int before_count;
  int mid_count;
  int frame_count;

  // Host behaviour and expected STATUS
  int         lost_beats;
  bit         early_host;
  int         gap_cycles;
  logic [1:0] status_frame_one;
  logic [1:0] status_later;
  bit         timeout_expected;

  // Outputs of frames 0 .. f end before index records_end[f]
  int records_end [FRAME_DEPTH];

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
    foreach (host[index]) host[index] = '0;
    if (!readable({folder, "/counts.hex"}) || !readable({folder, "/host.hex"})) begin
      fail($sformatf("%s/counts.hex or host.hex cannot be read", folder));
      finish_run();
    end
    $readmemh({folder, "/counts.hex"}, counts);
    $readmemh({folder, "/host.hex"}, host);
    event_count  = counts[0];
    point_count  = counts[2];
    record_count = counts[3];
    before_count = counts[4];
    mid_count    = counts[5];

    lost_beats       = host[0];
    early_host       = host[1][0];
    gap_cycles       = host[2];
    status_frame_one = host[3][1:0];
    status_later     = host[4][1:0];
    timeout_expected = host[5][0];

    if (event_count > EVENT_DEPTH || point_count > POINT_DEPTH || record_count > RECORD_DEPTH ||
        before_count > WRITE_DEPTH || mid_count > WRITE_DEPTH) begin
      fail($sformatf("counts %0d %0d %0d %0d %0d exceed the bench's arrays", event_count,
                     point_count, record_count, before_count, mid_count));
      finish_run();
    end

    if (event_count > 0)  $readmemh({folder, "/events.hex"}, event_beats, 0, event_count - 1);
    if (point_count > 0)  $readmemh({folder, "/points.hex"}, points, 0, point_count - 1);
    if (record_count > 0) $readmemh({folder, "/dmo.hex"}, records, 0, record_count - 1);
    if (before_count > 0) $readmemh({folder, "/regs.hex"}, writes_before, 0, before_count - 1);
    if (mid_count > 0)    $readmemh({folder, "/regs_mid.hex"}, writes_mid, 0, mid_count - 1);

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
    if (frame_count < 3 || frame_count > FRAME_DEPTH || ends != frame_count) begin
      fail($sformatf("%0d frame starts in events.hex and %0d frame ends in dmo.hex, 3 to %0d needed",
                     frame_count, ends, FRAME_DEPTH));
      finish_run();
    end

    $display("[%0t] case %s: %0d frames, %0d points, %0d DMA-out beats, %0s host, %0d beats lost, gap %0d",
             $time, case_name, frame_count, point_count, record_count,
             early_host ? "early" : "storing", lost_beats, gap_cycles);
  endtask

  // ==========================================================================
  // Event driver
  // ==========================================================================

  // A frame's first beat waits until the bench releases that frame
  bit traffic         = 1'b0;
  int frames_released = 0;
  int ev_next         = 0;
  int ev_taken        = 0;
  int sof_offered     = 0;

  // Longest wait from a DMA-in transfer to an event beat taken after it,
  // without a DMA-in transfer between, and longest wait between DMA-in
  // transfers
  bit     hosting        = 1'b0;
  int     dmi_taken      = 0;
  longint last_dmi_cycle = 0;
  longint dmi_silence    = 0;
  longint dmi_interval   = 0;

  always @(posedge clk) begin
    if (ev_valid && ev_ready) begin
      ev_taken++;
      if (hosting && dmi_taken > 0 && cycle - last_dmi_cycle > dmi_silence) begin
        dmi_silence = cycle - last_dmi_cycle;
      end
    end
    if (!ev_valid || ev_ready) begin
      if (traffic && ev_next < event_count
          && !(event_beats[ev_next][257] && sof_offered >= frames_released)) begin
        ev_valid <= 1'b1;
        {ev_eof, ev_sof, ev_last} <= event_beats[ev_next][258:256];
        ev_data <= event_beats[ev_next][255:0];
        sof_offered += int'(event_beats[ev_next][257]);
        ev_next++;
      end else begin
        ev_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Host: stores the next records and offers them on DMA-in
  // ==========================================================================

  // A storing host offers a frame's records once the frame's last beat is
  // written, and an early host offers each beat as soon as it is written.
  // Frame 0's last lost_beats beats never reach DMA-in.
  logic [128:0] written [RECORD_DEPTH];
  logic [128:0] queue   [RECORD_DEPTH];

  int written_count = 0;
  int stored_from   = 0;
  int queue_count   = 0;
  int queue_next    = 0;
  int gap_left      = 0;

  function automatic bit lost(input int index);
    return index < records_end[0] && index >= records_end[0] - lost_beats;
  endfunction

  task automatic enqueue(input int index);
    if (!lost(index)) begin
      queue[queue_count] = written[index];
      queue_count++;
    end
  endtask

  always @(posedge clk) begin
    if (hosting && dmo_tvalid && dmo_tready && written_count < RECORD_DEPTH) begin
      written[written_count] = {dmo_tlast, dmo_tdata};
      if (early_host) begin
        enqueue(written_count);
      end else if (dmo_tlast && dmo_tdata[DMA_FRAME_END]) begin
        for (int index = stored_from; index <= written_count; index++) begin
          enqueue(index);
        end
        stored_from = written_count + 1;
      end
      written_count++;
    end
  end

  // The gap runs before frame 0's last beat that is sent, counted in cycles
  // with dmi_tvalid low from the transfer of the beat before it
  always @(posedge clk) begin
    if (dmi_tvalid && dmi_tready) begin
      if (hosting && dmi_taken > 0 && cycle - last_dmi_cycle > dmi_interval) begin
        dmi_interval = cycle - last_dmi_cycle;
      end
      dmi_taken++;
      last_dmi_cycle = cycle;
    end
    if (hosting && (!dmi_tvalid || dmi_tready)) begin
      if (queue_next < queue_count
          && !(queue_next == records_end[0] - lost_beats - 1 && gap_left > 0)) begin
        dmi_tvalid <= 1'b1;
        dmi_tdata  <= queue[queue_next][127:0];
        dmi_tlast  <= queue[queue_next][128];
        queue_next++;
      end else begin
        dmi_tvalid <= 1'b0;
        if (queue_next < queue_count && gap_left > 0) gap_left--;
      end
    end
  end

  // ==========================================================================
  // Output checks
  // ==========================================================================

  bit     checking     = 1'b0;
  int     pt_seen      = 0;
  int     dmo_seen     = 0;
  longint last_output  = 0;

  always @(posedge clk) begin
    if (checking && pt_tvalid && pt_tready) begin
      last_output = cycle;
      if (pt_seen >= point_count) begin
        fail($sformatf("point %0d beyond the %0d expected: 0x%016h", pt_seen, point_count,
                       pt_tdata));
      end else if (pt_tdata !== points[pt_seen] || pt_tlast !== ((pt_seen % ROWS) == ROWS - 1)) begin
        fail($sformatf("point %0d (column %0d row %0d of the case) expected 0x%016h tlast %0d got 0x%016h tlast %0d",
                       pt_seen, pt_seen / ROWS, pt_seen % ROWS, points[pt_seen],
                       (pt_seen % ROWS) == ROWS - 1, pt_tdata, pt_tlast));
      end
      pt_seen++;
    end
    if (checking && dmo_tvalid && dmo_tready) begin
      last_output = cycle;
      if (dmo_seen >= record_count) begin
        fail($sformatf("DMA-out beat %0d beyond the %0d expected: %032h", dmo_seen, record_count,
                       dmo_tdata));
      end else if (dmo_tdata !== records[dmo_seen][127:0] || dmo_tlast !== records[dmo_seen][128]) begin
        fail($sformatf("DMA-out beat %0d expected %032h tlast %0d got %032h tlast %0d", dmo_seen,
                       records[dmo_seen][127:0], records[dmo_seen][128], dmo_tdata, dmo_tlast));
      end
      dmo_seen++;
    end
  end

  // ==========================================================================
  // Progress and the longest stall
  // ==========================================================================

  longint moved         = 0;
  longint longest_stall = 0;
  int     events_then   = 0;
  int     dmi_then      = 0;

  task automatic note_progress();
    if (ev_taken != events_then || dmi_taken != dmi_then || last_output > moved) begin
      if (cycle - moved > longest_stall) longest_stall = cycle - moved;
      moved       = cycle;
      events_then = ev_taken;
      dmi_then    = dmi_taken;
    end
  endtask

  // Waits for the outputs of frames 0 .. frame, and fails if nothing moves
  // for IDLE_LIMIT cycles on the way
  task automatic wait_frame_out(input int frame);
    while (pt_seen < 2 * records_end[frame] || dmo_seen < records_end[frame]) begin
      @(negedge clk);
      note_progress();
      if (cycle - moved > IDLE_LIMIT) begin
        fail($sformatf("nothing moved for %0d cycles waiting for frame %0d: %0d/%0d event beats, %0d DMA-in beats taken of %0d offered, %0d/%0d points, %0d/%0d DMA-out beats",
                       IDLE_LIMIT, frame, ev_taken, event_count, dmi_taken, queue_count,
                       pt_seen, point_count, dmo_seen, record_count));
        finish_run();
      end
    end
  endtask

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
        fail($sformatf("no reg_ack for register 0x%02h after %0d reg_clk cycles", address,
                       ACK_LIMIT));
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
        fail($sformatf("reg_ack for register 0x%02h stays high after reg_req fell", address));
        finish_run();
      end
    end while (reg_ack !== 1'b0);
  endtask

  task automatic reg_write(input logic [39:0] line);
    logic [31:0] read_data;
    reg_access(1'b1, line[39:32], line[31:0], read_data);
    if (read_data !== 32'h0) begin
      fail($sformatf("write to 0x%02h returned reg_rdata 0x%08h", line[39:32], read_data));
    end
  endtask

  task automatic expect_status(input logic [1:0] expected, input string when);
    logic [31:0] status;
    reg_access(1'b0, REG_STATUS, 32'h0, status);
    if (status[1:0] !== expected || status[8] !== 1'b0) begin
      fail($sformatf("STATUS 0x%08h %s, expected FRAME_ERR %0d DMI_ERR %0d FRAME_ACTIVE 0", status,
                     when, expected[0], expected[1]));
    end
    $display("[%0t] case %s: STATUS 0x%08h %s", $time, case_name, status, when);
  endtask

  // ==========================================================================
  // Loss test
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

  // Frame 0 with PRIOR_EN low, PRIOR_EN written once it is out, frame 1
  // reading what the host offers, then STATUS read and cleared before the
  // later frames run
  task automatic run_case();
    written_count   = 0;
    stored_from     = 0;
    queue_count     = 0;
    queue_next      = 0;
    dmi_taken       = 0;
    gap_left        = gap_cycles;
    ev_next         = 0;
    ev_taken        = 0;
    sof_offered     = 0;
    pt_seen         = 0;
    dmo_seen        = 0;
    frames_released = 1;
    for (int index = 0; index < before_count; index++) begin
      reg_write(writes_before[index]);
    end

    @(negedge clk);
    moved         = cycle;
    longest_stall = 0;
    dmi_silence   = 0;
    dmi_interval  = 0;
    events_then   = 0;
    dmi_then      = 0;
    last_output   = cycle;
    checking      = 1'b1;
    hosting       = 1'b1;
    traffic       = 1'b1;

    wait_frame_out(0);
    for (int index = 0; index < mid_count; index++) begin
      reg_write(writes_mid[index]);
    end
    frames_released = 2;

    wait_frame_out(1);
    expect_status(status_frame_one, "after frame 1");
    reg_write({REG_STATUS, 32'h0000_0003});
    frames_released = frame_count;

    wait_frame_out(frame_count - 1);
    repeat (QUIET_CYCLES) @(negedge clk);
    if (pt_seen != point_count || dmo_seen != record_count || ev_taken != event_count) begin
      fail($sformatf("%0d/%0d event beats, %0d/%0d points and %0d/%0d DMA-out beats at the end",
                     ev_taken, event_count, pt_seen, point_count, dmo_seen, record_count));
    end
    expect_status(status_later, "at the end, cleared after frame 1");

    // A read that waits for a lost beat gives up after READ_WAIT cycles, not
    // sooner, and the frame's events wait for it. A gap one cycle shorter
    // is waited through with no error, as the outputs and STATUS show.
    $display("[%0t] case %s: %0d DMA-in beats taken, longest stall %0d cycles, longest wait from a DMA-in beat to an event beat %0d cycles and to the next DMA-in beat %0d cycles",
             $time, case_name, dmi_taken, longest_stall, dmi_silence, dmi_interval);
    if (timeout_expected && dmi_silence < READ_WAIT) begin
      fail($sformatf("events went on %0d cycles after the last DMA-in beat, before the read's wait of %0d had passed",
                     dmi_silence, READ_WAIT));
    end
    if (gap_cycles > 0 && dmi_interval <= gap_cycles) begin
      fail($sformatf("the longest wait between DMA-in beats is %0d cycles, so the host's gap of %0d was not reached",
                     dmi_interval, gap_cycles));
    end

    checking = 1'b0;
    hosting  = 1'b0;
    traffic  = 1'b0;
  endtask

  // ==========================================================================
  // Withdrawal test
  // ==========================================================================

  // A beat of the frame's tag is shown for 1 to SHOWN_MAX cycles, from
  // 0 to OFFSETS-1 cycles after frame 0's first event beat is taken. rst_n
  // falls in the last of them, and at the next clk edge, or with rst_n,
  // every source withdraws and every sink drops its ready. Cycles with
  // dmi_tready high and dmi_tvalid low are counted, in reset and outside
  // it, to show that each case was reached.
  //
  // These drives come a little after the clk edge, as a source's clock to
  // output delay does, so that no edge samples them while they change.
  localparam real DRIVE_NS = 0.1;

  int unheld_in_reset = 0;
  int unheld_live     = 0;

  always @(posedge clk) begin
    if (dmi_tready === 1'b1 && dmi_tvalid === 1'b0) begin
      if (rst_n) begin
        unheld_live++;
      end else begin
        unheld_in_reset++;
      end
    end
  end

  // Column 0, frame-start flag, tag 3: the first beat that frame 0 reads
  task automatic offer_first_beat();
    logic [DMA_W-1:0] beat;
    beat = '0;
    beat[DMA_SOF]          = 1'b1;
    beat[DMA_TAG_LSB +: 2] = 2'd3;
    dmi_tdata  = beat;
    dmi_tlast  = 1'b0;
    dmi_tvalid = 1'b1;
  endtask

  task automatic start_frame_zero();
    apply_reset();
    reg_write({REG_CTRL, 32'h0000_0001});
    ev_next         = 0;
    ev_taken        = 0;
    sof_offered     = 0;
    frames_released = 1;
    @(negedge clk);
    traffic = 1'b1;
    while (ev_taken == 0) @(negedge clk);
  endtask

  task automatic withdraw_once(input int offset, input int shown, input bit with_pin);
    start_frame_zero();
    repeat (offset) @(posedge clk);
    #(DRIVE_NS);
    offer_first_beat();
    repeat (shown - 1) @(posedge clk);

    @(negedge clk);
    rst_n = 1'b0;
    if (!with_pin) begin
      @(posedge clk);
      #(DRIVE_NS);
    end
    traffic    = 1'b0;
    ev_valid   = 1'b0;
    dmi_tvalid = 1'b0;
    pt_tready  = 1'b0;
    dmo_tready = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #(DRIVE_NS);
    pt_tready  = 1'b1;
    dmo_tready = 1'b1;
  endtask

  // A beat withdrawn outside reset, which a source must never do
  task automatic withdraw_live();
    start_frame_zero();
    repeat (OFFSETS) @(posedge clk);
    #(DRIVE_NS);
    offer_first_beat();
    @(posedge clk);
    #(DRIVE_NS);
    dmi_tvalid = 1'b0;
    repeat (QUIET_CYCLES) @(posedge clk);
    traffic = 1'b0;
    $display("[%0t] beat withdrawn outside reset", $time);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : main
    string cases_dir;
    string test;

    cases_dir = "build/dmi_loss/cases";
    test      = "loss";
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("test=%s", test));

    $display("lrp_tb_dmi_loss: test %s, case %s in %s, clk period %0.3f ns", test, case_name,
             cases_dir, period_ns);
    if (!near(period_ns, PERIOD_1062_NS) && !near(period_ns, PERIOD_1125_NS)) begin
      fail($sformatf("+period_ns=%0.4f is neither %0.3f nor %0.3f ns", period_ns,
                     PERIOD_1062_NS, PERIOD_1125_NS));
      finish_run();
    end
    if (case_name == "") begin
      fail("no +case=NAME given");
      finish_run();
    end
    load_case({cases_dir, "/", case_name});

    case (test)
      "loss": begin
        apply_reset();
        run_case();
      end

      // Every withdrawal, then the case from a fresh reset, which must
      // come out right
      "withdraw": begin
        for (int offset = 0; offset < OFFSETS; offset++) begin
          for (int shown = 1; shown <= SHOWN_MAX; shown++) begin
            withdraw_once(offset, shown, 1'b0);
            withdraw_once(offset, shown, 1'b1);
          end
        end
        $display("[%0t] %0d withdrawals, %0d beats taken before them, %0d cycles with dmi_tready high and dmi_tvalid low in reset",
                 $time, 2 * OFFSETS * SHOWN_MAX, dmi_taken, unheld_in_reset);
        if (unheld_in_reset == 0) begin
          fail("no withdrawal left dmi_tready high without dmi_tvalid, so the case was not reached");
        end
        apply_reset();
        run_case();
      end

      "withdraw_live": begin
        withdraw_live();
        if (unheld_live == 0) begin
          fail("dmi_tready never rose for the withdrawn beat, so the case was not reached");
        end
      end

      default: begin
        fail($sformatf("unknown +test=%s", test));
      end
    endcase
    finish_run();
  end

endmodule
