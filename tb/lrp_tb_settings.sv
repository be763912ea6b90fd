// ============================================================================
// lrp_tb_settings.sv
// Case bench with register writes between frames
// ============================================================================

module lrp_tb_settings;

  import lrp_pkg::*;

  // ==========================================================================
  // Sizes and limits
  // ==========================================================================

  // Room for a frame of 1,025 columns and a few short frames after it
  localparam int EVENT_DEPTH  = 1 << 21;
  localparam int DMI_DEPTH    = 1 << 15;
  localparam int POINT_DEPTH  = 1 << 16;
  localparam int RECORD_DEPTH = 1 << 15;
  localparam int WRITE_DEPTH  = 256;
  localparam int FRAME_DEPTH  = 256;
  localparam int COUNT_LINES  = 8;

  localparam int QUIET_CYCLES = 600;
  localparam int IDLE_LIMIT   = 60000;
  localparam int ACK_LIMIT    = 400;
  localparam int SETTLE       = 8;
  localparam int PRINT_LIMIT  = 40;

  localparam int EV_BUBBLE_PCT  = 5;
  localparam int DMI_BUBBLE_PCT = 10;
  localparam int PT_STALL_PCT   = 10;
  localparam int DMO_STALL_PCT  = 10;

  localparam int DMA_FRAME_END = 57;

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
  logic                   dmo_tready = 1'b0;
  logic [DMA_W-1:0]       dmo_tdata;
  logic                   dmo_tlast;
  logic                   pt_tvalid;
  logic                   pt_tready  = 1'b0;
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
      $display("FIGURE cycles %0d", cycle);
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ==========================================================================
  // Stall choices
  // ==========================================================================

  int unsigned ev_state;
  int unsigned dmi_state;
  int unsigned pt_state;
  int unsigned dmo_state;

  function automatic bit stall(ref int unsigned state, input int pct);
    state = state * 32'd1664525 + 32'd1013904223;
    return (state >> 16) % 100 < pct;
  endfunction

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [31:0]  counts        [COUNT_LINES];
  logic [259:0] event_beats   [EVENT_DEPTH];
  logic [131:0] dmi_beats     [DMI_DEPTH];
  logic [63:0]  points        [POINT_DEPTH];
  logic [131:0] records       [RECORD_DEPTH];
  logic [39:0]  writes_before [WRITE_DEPTH];
  logic [39:0]  writes_mid    [WRITE_DEPTH];
  logic [55:0]  writes_frames [WRITE_DEPTH];

  // Writes after the first frame, each with the frame it is for
  logic [15:0] later_frame [2 * WRITE_DEPTH];
  logic [39:0] later_write [2 * WRITE_DEPTH];

  // Outputs of frames 0 .. f end before index records_end[f]
  int records_end [FRAME_DEPTH];

  int event_count;
  int dmi_count;
  int point_count;
  int record_count;
  int before_count;
  int later_count;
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
    int mid_count;
    int frames_count;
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
    mid_count       = counts[5];
    status_expected = counts[6][1:0];
    frames_count    = counts[7];

    if (event_count > EVENT_DEPTH || dmi_count > DMI_DEPTH || point_count > POINT_DEPTH ||
        record_count > RECORD_DEPTH || before_count > WRITE_DEPTH || mid_count > WRITE_DEPTH ||
        frames_count > WRITE_DEPTH) begin
      fail($sformatf("counts %0d %0d %0d %0d %0d %0d %0d exceed the bench's arrays", event_count,
                     dmi_count, point_count, record_count, before_count, mid_count, frames_count));
      finish_run();
    end
    if (frames_count > 0 && !readable({folder, "/regs_frames.hex"})) begin
      fail($sformatf("%s/regs_frames.hex cannot be read", folder));
      finish_run();
    end

    if (event_count > 0)  $readmemh({folder, "/events.hex"}, event_beats, 0, event_count - 1);
    if (dmi_count > 0)    $readmemh({folder, "/dmi.hex"}, dmi_beats, 0, dmi_count - 1);
    if (point_count > 0)  $readmemh({folder, "/points.hex"}, points, 0, point_count - 1);
    if (record_count > 0) $readmemh({folder, "/dmo.hex"}, records, 0, record_count - 1);
    if (before_count > 0) $readmemh({folder, "/regs.hex"}, writes_before, 0, before_count - 1);
    if (mid_count > 0)    $readmemh({folder, "/regs_mid.hex"}, writes_mid, 0, mid_count - 1);
    if (frames_count > 0) $readmemh({folder, "/regs_frames.hex"}, writes_frames, 0, frames_count - 1);

    // Mid-frame writes are for frame 1, as in a standard case folder
    later_count = 0;
    for (int index = 0; index < mid_count; index++) begin
      later_frame[later_count] = 16'd1;
      later_write[later_count] = writes_mid[index];
      later_count++;
    end
    for (int index = 0; index < frames_count; index++) begin
      later_frame[later_count] = writes_frames[index][55:40];
      later_write[later_count] = writes_frames[index][39:0];
      if (later_frame[later_count] == 0 ||
          (later_count > 0 && later_frame[later_count] < later_frame[later_count - 1])) begin
        fail($sformatf("regs_frames.hex line %0d: frame %0d out of order", index,
                       later_frame[later_count]));
        finish_run();
      end
      later_count++;
    end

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
    if (frame_count > FRAME_DEPTH || ends != frame_count) begin
      fail($sformatf("%0d frame starts in events.hex and %0d frame ends in dmo.hex",
                     frame_count, ends));
      finish_run();
    end

    $display("[%0t] case %s: %0d frames, %0d event beats, %0d DMA-in beats, %0d points, %0d DMA-out beats, %0d writes before and %0d between frames, STATUS[1:0] %0b",
             $time, case_name, frame_count, event_count, dmi_count, point_count, record_count,
             before_count, later_count, status_expected);
  endtask

  // ==========================================================================
  // Event driver
  // ==========================================================================

  // A frame's first beat waits until the writes for that frame have gone in
  bit traffic     = 1'b0;
  int ev_next     = 0;
  int ev_taken    = 0;
  int sof_offered = 0;
  int sof_taken   = 0;
  int settled     = 0;

  function automatic bit ev_hold();
    if (event_beats[ev_next][257] && sof_offered > settled) return 1'b1;
    return stall(ev_state, EV_BUBBLE_PCT);
  endfunction

  always @(posedge clk) begin
    if (ev_valid && ev_ready) begin
      ev_taken++;
      sof_taken += int'(ev_sof);
    end
    if (!ev_valid || ev_ready) begin
      if (traffic && ev_next < event_count && !ev_hold()) begin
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
  // DMA-in driver and output back-pressure
  // ==========================================================================

  int dmi_next  = 0;
  int dmi_taken = 0;

  always @(posedge clk) begin
    if (dmi_tvalid && dmi_tready) dmi_taken++;
    if (!dmi_tvalid || dmi_tready) begin
      if (traffic && dmi_next < dmi_count && !stall(dmi_state, DMI_BUBBLE_PCT)) begin
        dmi_tvalid <= 1'b1;
        dmi_tdata  <= dmi_beats[dmi_next][127:0];
        dmi_tlast  <= dmi_beats[dmi_next][128];
        dmi_next++;
      end else begin
        dmi_tvalid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    pt_tready  <= !stall(pt_state, PT_STALL_PCT);
    dmo_tready <= !stall(dmo_state, DMO_STALL_PCT);
  end

  // ==========================================================================
  // Output checks
  // ==========================================================================

  bit     checking    = 1'b0;
  bit     out_of_reset = 1'b0;
  int     pt_seen     = 0;
  int     dmo_seen    = 0;
  longint last_output = 0;

  task automatic point_error();
    if (!checking) begin
      fail($sformatf("point 0x%016h while no case runs", pt_tdata));
    end else if (pt_seen >= point_count) begin
      fail($sformatf("point %0d beyond the %0d expected: 0x%016h", pt_seen, point_count,
                     pt_tdata));
    end else begin
      fail($sformatf("point %0d (column %0d row %0d) expected 0x%016h tlast %0d got 0x%016h tlast %0d",
                     pt_seen, pt_seen / ROWS, pt_seen % ROWS, points[pt_seen],
                     (pt_seen % ROWS) == ROWS - 1, pt_tdata, pt_tlast));
    end
  endtask

  task automatic record_error();
    if (!checking) begin
      fail($sformatf("DMA-out beat %032h while no case runs", dmo_tdata));
    end else if (dmo_seen >= record_count) begin
      fail($sformatf("DMA-out beat %0d beyond the %0d expected: %032h", dmo_seen, record_count,
                     dmo_tdata));
    end else begin
      fail($sformatf("DMA-out beat %0d expected %032h tlast %0d got %032h tlast %0d", dmo_seen,
                     records[dmo_seen][127:0], records[dmo_seen][128], dmo_tdata, dmo_tlast));
    end
  endtask

  always @(posedge clk) begin
    if (out_of_reset && pt_tvalid && pt_tready) begin
      last_output = cycle;
      if (!checking || pt_seen >= point_count || pt_tdata !== points[pt_seen] ||
          pt_tlast !== ((pt_seen % ROWS) == ROWS - 1)) begin
        point_error();
      end
      pt_seen++;
    end
    if (out_of_reset && dmo_tvalid && dmo_tready) begin
      last_output = cycle;
      if (!checking || dmo_seen >= record_count || dmo_tdata !== records[dmo_seen][127:0] ||
          dmo_tlast !== records[dmo_seen][128]) begin
        record_error();
      end
      dmo_seen++;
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

  // ==========================================================================
  // Writes between frames
  // ==========================================================================

  // The writes for frame k go in once frame k-1 has started, that is once
  // its first beat is taken and frame k-2 is written out, because a first
  // beat taken while the frame before is still ending only starts its frame
  // after that frame's last output.
  task automatic frame_writes();
    int index;
    index = 0;
    for (int frame = 1; frame < frame_count; frame++) begin
      if (index < later_count && later_frame[index] == 16'(frame)) begin
        while (sof_taken < frame) @(negedge clk);
        if (frame >= 2) begin
          while (pt_seen < 2 * records_end[frame - 2] || dmo_seen < records_end[frame - 2]) begin
            @(negedge clk);
          end
        end
        repeat (SETTLE) @(negedge clk);
        while (index < later_count && later_frame[index] == 16'(frame)) begin
          reg_write(later_write[index]);
          index++;
        end
        $display("[%0t] writes for frame %0d done", $time, frame);
      end
      settled = frame;
    end
    if (index < later_count) begin
      fail($sformatf("writes for frame %0d, and the case has %0d frames", later_frame[index],
                     frame_count));
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic apply_reset();
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    #47.3;
    out_of_reset = 1'b1;
    rst_n = 1'b1;
    #21.9;
    reg_rst_n = 1'b1;
    repeat (20) @(posedge clk);
    @(negedge clk);
  endtask

  // Nothing may stand still for IDLE_LIMIT cycles until every event beat is
  // taken and every output seen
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
        fail($sformatf("nothing moved for %0d cycles: %0d/%0d event beats, %0d/%0d DMA-in beats, %0d/%0d points, %0d/%0d DMA-out beats, writes up to frame %0d",
                       IDLE_LIMIT, ev_taken, event_count, dmi_taken, dmi_count, pt_seen,
                       point_count, dmo_seen, record_count, settled));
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
    $display("[%0t] case %s: %0d points and %0d DMA-out beats checked, STATUS 0x%08h", $time,
             case_name, pt_seen, dmo_seen, status);
  endtask

  initial begin : main
    string cases_dir;
    int    seed;

    cases_dir = "tests/cases";
    seed      = 1;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    ev_state  = 32'h1F12_3BB5 + seed;
    dmi_state = 32'h5A3C_0F71 + seed;
    pt_state  = 32'h7E2D_C4A9 + seed;
    dmo_state = 32'h0B96_E35D + seed;

    $display("lrp_tb_settings: case %s in %s, seed %0d, clk period %0.3f ns", case_name,
             cases_dir, seed, period_ns);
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
    apply_reset();
    for (int index = 0; index < before_count; index++) begin
      reg_write(writes_before[index]);
    end

    @(negedge clk);
    checking    = 1'b1;
    traffic     = 1'b1;
    last_output = cycle;
    fork
      frame_writes();
      wait_outputs();
    join
    end_checks();
    finish_run();
  end

endmodule
