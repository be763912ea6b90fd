// ============================================================================
// lrp_tb_reset_order.sv
// Register port across power-up and reset orders
// ============================================================================

module lrp_tb_reset_order;

  import lrp_pkg::*;

  // ==========================================================================
  // Sizes and limits
  // ==========================================================================

  localparam int    REGISTERS      = 7;
  localparam int    ACK_LIMIT      = 400;
  localparam int    FRAME_COLUMNS  = 3;
  localparam int    IDLE_LIMIT     = 20000;
  localparam int    QUIET_CYCLES   = 600;
  localparam int    PRINT_LIMIT    = 40;
  localparam real   RUN_LIMIT_NS   = 2.0e6;

  // Idle pins at power-up and of a requester cut by its reset
  localparam logic [7:0]  POWER_UP_ADDR  = 8'h10;
  localparam logic [31:0] POWER_UP_WDATA = 32'h0000_07FF;
  localparam logic [7:0]  CUT_ADDR       = 8'h0C;
  localparam logic [31:0] CUT_WDATA      = 32'h0000_ABCD;

  // Reset values of the register table
  localparam logic [7:0]  ADDRESSES    [REGISTERS] = '{8'h00, 8'h04, 8'h08, 8'h0C, 8'h10, 8'h14, 8'h18};
  localparam logic [31:0] RESET_VALUES [REGISTERS] = '{32'h4C52_5031, 32'h0000_0000, 32'h0000_0100,
                                                       32'h0000_2000, 32'h0000_0010, 32'h0002_0203,
                                                       32'h0000_0000};
  localparam string       NAMES        [REGISTERS] = '{"ID", "CTRL", "ECHO_MIN", "AMB_TOL", "PEAK_MIN",
                                                       "RANGE_CFG", "STATUS"};

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic clk       = 1'b0;
  logic reg_clk   = 1'b0;
  logic rst_n     = 1'b0;
  logic reg_rst_n = 1'b0;

  // Constant half periods, one loop for each speed grade
  localparam real PERIOD_1062_NS = 0.941;
  localparam real HIGH_1062_NS   = 0.470;
  localparam real PERIOD_1125_NS = 0.888;
  localparam real HIGH_1125_NS   = 0.444;

  real period_ns = PERIOD_1062_NS;

  function automatic bit near(input real value, input real grade);
    return value >= grade - 0.0005 && value <= grade + 0.0005;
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

  initial begin : register_clock
    #3.7;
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

  lrp_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .ev_valid   (ev_valid),
    .ev_ready   (ev_ready),
    .ev_data    (ev_data),
    .ev_last    (ev_last),
    .ev_sof     (ev_sof),
    .ev_eof     (ev_eof),
    .dmi_tvalid (dmi_tvalid),
    .dmi_tready (dmi_tready),
    .dmi_tdata  (dmi_tdata),
    .dmi_tlast  (dmi_tlast),
    .dmo_tvalid (dmo_tvalid),
    .dmo_tready (dmo_tready),
    .dmo_tdata  (dmo_tdata),
    .dmo_tlast  (dmo_tlast),
    .pt_tvalid  (pt_tvalid),
    .pt_tready  (pt_tready),
    .pt_tdata   (pt_tdata),
    .pt_tlast   (pt_tlast),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int protocol_failures;

  lrp_tb_protocol protocol (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .ev_ready   (ev_ready),
    .dmi_tready (dmi_tready),
    .dmo_tvalid (dmo_tvalid),
    .dmo_tready (dmo_tready),
    .dmo_tdata  (dmo_tdata),
    .dmo_tlast  (dmo_tlast),
    .pt_tvalid  (pt_tvalid),
    .pt_tready  (pt_tready),
    .pt_tdata   (pt_tdata),
    .pt_tlast   (pt_tlast),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .failures   (protocol_failures)
  );

  // ==========================================================================
  // Verdict
  // ==========================================================================

  int    errors  = 0;
  int    printed = 0;
  int    checked = 0;
  string test_name = "all";

  task automatic fail(input string message);
    errors++;
    if (printed < PRINT_LIMIT) begin
      printed++;
      $display("[%0t] MISMATCH %s", $time, message);
    end
  endtask

  task automatic finish_run();
    errors += protocol_failures;
    $display("%0d register sets checked, %0d errors", checked, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin : watchdog
    #(RUN_LIMIT_NS);
    fail($sformatf("watchdog, test %s still running after %0.0f ns", test_name, RUN_LIMIT_NS));
    finish_run();
  end

  // ==========================================================================
  // Power-up state
  // ==========================================================================

  // A two-state simulator starts every flop at 0, which is a reset that has
  // already acted. The power-up runs need the reg_clk side as it may come
  // up instead: its reset flops not yet cleared and its request flop set,
  // or all of them unknown in a four-state run (+start=unknown).
  logic start_value = 1'b1;

  task automatic deposit_power_up();
    dut.u_reg_reset.stage1 = start_value;
    dut.u_reg_reset.stage2 = start_value;
    dut.reg_side_rst_n     = start_value;
    dut.u_reg_if.req_level = start_value;
  endtask

  // ==========================================================================
  // Register port
  // ==========================================================================

  // reg_ack must stay low while nobody requests
  bit idle_watch = 1'b0;

  always @(posedge reg_clk) begin
    if (idle_watch && reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack %b with no request since the resets", reg_ack));
    end
  end

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    read_data = 'x;

    @(negedge reg_clk);
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    @(negedge reg_clk);
    reg_req = 1'b1;

    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_LIMIT);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("access to 0x%02h has no reg_ack after %0d reg_clk cycles", address, waited));
      reg_req = 1'b0;
      return;
    end
    read_data = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;

    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < ACK_LIMIT);
    if (reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack stays high after the access to 0x%02h", address));
    end
  endtask

  task automatic expect_register(input int index, input string label);
    logic [31:0] value;
    reg_access(1'b0, ADDRESSES[index], 32'h0, value);
    if (value !== RESET_VALUES[index]) begin
      fail($sformatf("%s: %s (0x%02h) reads 0x%08h, reset value 0x%08h", label, NAMES[index],
                     ADDRESSES[index], value, RESET_VALUES[index]));
      reg_access(1'b1, ADDRESSES[index], RESET_VALUES[index], value);
    end
  endtask

  task automatic expect_reset_values(input string label);
    for (int index = 0; index < REGISTERS; index++) begin
      expect_register(index, label);
    end
    checked++;
  endtask

  // ==========================================================================
  // Power-up with both resets low
  // ==========================================================================

  task automatic power_up(input int rst_cycles, input int reg_cycles, input real phase_ns);
    string label;
    label = $sformatf("power-up, rst_n after %0d clk and reg_rst_n after %0d reg_clk cycles, phase %0.1f ns",
                      rst_cycles, reg_cycles, phase_ns);

    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    reg_req   = 1'b0;
    reg_we    = 1'b1;
    reg_addr  = POWER_UP_ADDR;
    reg_wdata = POWER_UP_WDATA;
    repeat (6) @(posedge reg_clk);

    #(phase_ns);
    deposit_power_up();
    fork
      begin
        repeat (rst_cycles) @(posedge clk);
        #0.29;
        rst_n = 1'b1;
      end
      begin
        repeat (reg_cycles) @(posedge reg_clk);
        #2.3;
        reg_rst_n = 1'b1;
      end
    join

    idle_watch = 1'b1;
    repeat (8) @(posedge reg_clk);
    idle_watch = 1'b0;
    expect_reset_values(label);
  endtask

  task automatic run_power_up();
    real phases [2] = '{1.1, 6.2};
    foreach (phases[index]) begin
      for (int rst_cycles = 5; rst_cycles <= 10; rst_cycles++) begin
        for (int reg_cycles = 5; reg_cycles <= 8; reg_cycles++) begin
          power_up(rst_cycles, reg_cycles, phases[index]);
        end
      end
    end
  endtask

  // ==========================================================================
  // Both resets cut a read that rst_n held off
  // ==========================================================================

  task automatic reset_both();
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    repeat (8) @(posedge reg_clk);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    repeat (8) @(posedge reg_clk);
  endtask

  task automatic access_cut(input real lead_ns);
    string label;
    label = $sformatf("rst_n for 120 clk cycles, reg_rst_n falling %0.1f ns before rst_n rises", lead_ns);

    @(negedge clk);
    rst_n = 1'b0;
    fork
      begin
        #(120 * period_ns);
        rst_n = 1'b1;
      end
      begin
        repeat (2) @(negedge reg_clk);
        reg_we    = 1'b0;
        reg_addr  = ADDRESSES[0];
        reg_wdata = 32'h0;
        @(negedge reg_clk);
        reg_req = 1'b1;
      end
      begin
        #(120 * period_ns - lead_ns);
        reg_rst_n = 1'b0;
        reg_req   = 1'b0;
        reg_we    = 1'b1;
        reg_addr  = CUT_ADDR;
        reg_wdata = CUT_WDATA;
        repeat (6) @(posedge reg_clk);
        #1.9;
        reg_rst_n = 1'b1;
      end
    join

    idle_watch = 1'b1;
    repeat (8) @(posedge reg_clk);
    idle_watch = 1'b0;
    expect_reset_values(label);
  endtask

  task automatic run_access_cut();
    reset_both();
    for (real lead_ns = 12.0; lead_ns <= 22.01; lead_ns += 0.5) begin
      access_cut(lead_ns);
    end
  endtask

  // ==========================================================================
  // reg_rst_n alone cuts a read at every point of the handshake
  // ==========================================================================

  // The requester is reset with its domain and leaves a write on its pins
  task automatic reg_cut(input real delay_ns);
    string label;
    label = $sformatf("reg_rst_n %0.1f ns after reg_req rose", delay_ns);

    @(negedge reg_clk);
    reg_we    = 1'b0;
    reg_addr  = ADDRESSES[0];
    reg_wdata = 32'h0;
    @(negedge reg_clk);
    reg_req = 1'b1;

    #(delay_ns);
    reg_rst_n = 1'b0;
    reg_req   = 1'b0;
    reg_we    = 1'b1;
    reg_addr  = CUT_ADDR;
    reg_wdata = CUT_WDATA;
    repeat (6) @(posedge reg_clk);
    #1.9;
    reg_rst_n = 1'b1;

    idle_watch = 1'b1;
    repeat (8) @(posedge reg_clk);
    idle_watch = 1'b0;
    expect_register(3, label);
  endtask

  task automatic run_reg_cut();
    reset_both();
    // Fine steps across the edges that take reg_req and raise the level
    for (real delay_ns = 0.25; delay_ns < 25.0; delay_ns += 0.25) begin
      reg_cut(delay_ns);
    end
    for (real delay_ns = 25.0; delay_ns <= 150.0; delay_ns += 2.5) begin
      reg_cut(delay_ns);
    end
    expect_reset_values("after the reg_rst_n cuts");
  endtask

  // ==========================================================================
  // Plain frame after rst_n is released ahead of reg_rst_n
  // ==========================================================================

  bit check_on = 1'b0;
  int ev_total = 0;
  int ev_sent  = 0;
  int pt_seen  = 0;
  int dmo_seen = 0;

  always @(posedge clk) begin
    if (ev_valid && ev_ready === 1'b1) begin
      ev_sent = ev_sent + 1;
    end
    if (ev_sent < ev_total) begin
      ev_valid <= 1'b1;
      ev_sof   <= ev_sent == 0;
      ev_eof   <= ev_sent == ev_total - 1;
      ev_last  <= ev_sent % EVENT_BEATS == EVENT_BEATS - 1;
    end else begin
      ev_valid <= 1'b0;
    end
  end

  // No pixel has a candidate, so each point and record carries only its
  // place, the flags and frame 0's tag
  function automatic logic [POINT_W-1:0] blank_point(input int index);
    logic [POINT_W-1:0] point;
    point = '0;
    point[PT_COL_LSB +: COL_W] = COL_W'(index / ROWS);
    point[PT_ROW_LSB +: 5]     = 5'(index % ROWS);
    return point;
  endfunction

  function automatic logic [DMA_W-1:0] blank_record_beat(input int index);
    logic [DMA_W-1:0] beat;
    int               column;
    column = index / DMA_BEATS;
    beat   = '0;
    beat[DMA_COL_LSB +: COL_W] = COL_W'(column);
    beat[DMA_SOF]              = column == 0;
    beat[57]                   = column == FRAME_COLUMNS - 1;
    return beat;
  endfunction

  always @(posedge clk) begin
    if (check_on && pt_tvalid === 1'b1 && pt_tready) begin
      if (pt_seen >= FRAME_COLUMNS * ROWS) begin
        fail($sformatf("point %0d beyond the frame: 0x%016h", pt_seen, pt_tdata));
      end else if (pt_tdata !== blank_point(pt_seen) || pt_tlast !== (pt_seen % ROWS == ROWS - 1)) begin
        fail($sformatf("point %0d: 0x%016h tlast %b, expected 0x%016h", pt_seen, pt_tdata, pt_tlast,
                       blank_point(pt_seen)));
      end
      pt_seen++;
    end
    if (check_on && dmo_tvalid === 1'b1 && dmo_tready) begin
      if (dmo_seen >= FRAME_COLUMNS * DMA_BEATS) begin
        fail($sformatf("DMA-out beat %0d beyond the frame: %032h", dmo_seen, dmo_tdata));
      end else if (dmo_tdata !== blank_record_beat(dmo_seen)
                   || dmo_tlast !== (dmo_seen % DMA_BEATS == DMA_BEATS - 1)) begin
        fail($sformatf("DMA-out beat %0d: %032h tlast %b, expected %032h", dmo_seen, dmo_tdata,
                       dmo_tlast, blank_record_beat(dmo_seen)));
      end
      dmo_seen++;
    end
  end

  task automatic run_plain_frame();
    longint      last_progress;
    int          last_count;
    logic [31:0] status;

    // From time 0: rst_n ends long before the reg_clk side has seen
    // reg_rst_n. The requester idles on a write of CTRL, and its data
    // flops have no reset, so the write data is unknown.
    reg_we    = 1'b1;
    reg_addr  = ADDRESSES[1];
    reg_wdata = 'x;
    deposit_power_up();
    fork
      begin
        repeat (6) @(posedge clk);
        #0.29;
        rst_n = 1'b1;
      end
      begin
        repeat (6) @(posedge reg_clk);
        #2.3;
        reg_rst_n = 1'b1;
      end
    join
    repeat (20) @(posedge clk);

    check_on = 1'b1;
    ev_total = FRAME_COLUMNS * EVENT_BEATS;
    last_progress = cycle;
    last_count    = 0;
    while (pt_seen < FRAME_COLUMNS * ROWS || dmo_seen < FRAME_COLUMNS * DMA_BEATS) begin
      @(negedge clk);
      if (ev_sent + pt_seen + dmo_seen != last_count) begin
        last_count    = ev_sent + pt_seen + dmo_seen;
        last_progress = cycle;
      end
      if (cycle - last_progress > IDLE_LIMIT) begin
        fail($sformatf("plain frame: nothing moved for %0d cycles: %0d/%0d event beats, %0d points, %0d DMA-out beats",
                       IDLE_LIMIT, ev_sent, ev_total, pt_seen, dmo_seen));
        break;
      end
    end
    repeat (QUIET_CYCLES) @(negedge clk);
    check_on = 1'b0;

    reg_access(1'b0, ADDRESSES[6], 32'h0, status);
    if (status !== 32'h0) begin
      fail($sformatf("plain frame: STATUS 0x%08h after the frame, expected 0", status));
    end
    $display("[%0t] plain frame: %0d event beats, %0d points, %0d DMA-out beats", $time, ev_sent,
             pt_seen, dmo_seen);
    expect_reset_values("after the plain frame");
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  initial begin : main
    string start;
    start = "one";
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("start=%s", start));
    if (start == "unknown") begin
      start_value = 1'bx;
    end
    $display("lrp_tb_reset_order: test %s, power-up start %s, clk period %0.3f ns", test_name, start,
             period_ns);

    if (!near(period_ns, PERIOD_1062_NS) && !near(period_ns, PERIOD_1125_NS)) begin
      fail($sformatf("+period_ns=%0.4f is not a grade's clk period", period_ns));
      finish_run();
    end

    case (test_name)
      "power_up":    run_power_up();
      "access_cut":  run_access_cut();
      "reg_cut":     run_reg_cut();
      "plain_frame": run_plain_frame();
      "all": begin
        run_plain_frame();
        run_power_up();
        run_access_cut();
        run_reg_cut();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    finish_run();
  end

endmodule
