// ============================================================================
// lrp_regs.sv
// Register file, frame copy and status in clk
// ============================================================================

module lrp_regs
  import lrp_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               reg_rst_n,

  // Crossing from the reg_clk domain
  input  logic               req_level,
  input  logic               access_we,
  input  logic [7:0]         access_addr,
  input  logic [31:0]        access_wdata,
  output logic               ack_level,
  output logic [31:0]        access_rdata,

  // Status sources
  input  logic               frame_start,
  input  logic               frame_active,
  input  logic               frame_err_set,
  input  logic               dmi_err_set,

  // Copy taken at frame start
  output logic               cfg_prior_en,
  output logic [TOTAL_W-1:0] cfg_echo_min,
  output logic [TOTAL_W-1:0] cfg_amb_tol,
  output logic [INT_W-1:0]   cfg_peak_min,
  output logic [5:0]         cfg_ks_slope,
  output logic [5:0]         cfg_ks_min,
  output logic [3:0]         cfg_kp_slope
);

  logic               req_sync;
  logic               reg_rst_sync_n;
  logic               port_open;
  logic               take;
  logic               pending;
  logic               hold_we;
  logic [7:0]         hold_addr;
  logic [31:0]        hold_wdata;

  logic               prior_en;
  logic [TOTAL_W-1:0] echo_min;
  logic [TOTAL_W-1:0] amb_tol;
  logic [INT_W-1:0]   peak_min;
  logic [5:0]         ks_slope;
  logic [5:0]         ks_min;
  logic [3:0]         kp_slope;
  logic               frame_err;
  logic               dmi_err;

  logic               write_hit;
  logic [31:0]        read_value;

  // ==========================================================================
  // Handshake, clk side
  // ==========================================================================

  lrp_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_level),
    .q     (req_sync)
  );

  // The reg_rst_n pin, synchronized into clk and registered once more
  lrp_reset_sync u_port_reset (
    .clk       (clk),
    .rst_n_in  (reg_rst_n),
    .rst_n_out (reg_rst_sync_n)
  );

  always_ff @(posedge clk) begin
    port_open <= reg_rst_sync_n;
  end

  // A request is taken only while reg_rst_n's copy is high. The copy falls
  // within four clk cycles of the pin, long before the reg_clk side clears
  // its request level, and rises three cycles after the pin, by when the
  // synchronized level has followed that clear. A request level left from
  // power-up, or from an access that reg_rst_n cut, is never taken.
  assign take = req_sync && port_open && !ack_level && !pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending   <= 1'b0;
      ack_level <= 1'b0;
    end else begin
      pending <= take;
      if (pending) begin
        ack_level <= 1'b1;
      end else if (!req_sync) begin
        ack_level <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      hold_we    <= access_we;
      hold_addr  <= access_addr;
      hold_wdata <= access_wdata;
    end
  end

  assign write_hit = pending && hold_we;

  // ==========================================================================
  // Register file
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prior_en <= 1'b0;
      echo_min <= ECHO_MIN_RESET;
      amb_tol  <= AMB_TOL_RESET;
      peak_min <= PEAK_MIN_RESET;
      ks_slope <= KS_SLOPE_RESET;
      ks_min   <= KS_MIN_RESET;
      kp_slope <= KP_SLOPE_RESET;
    end else if (write_hit) begin
      case (hold_addr)
        REG_CTRL:      prior_en <= hold_wdata[0];
        REG_ECHO_MIN:  echo_min <= hold_wdata[TOTAL_W-1:0];
        REG_AMB_TOL:   amb_tol  <= hold_wdata[TOTAL_W-1:0];
        REG_PEAK_MIN:  peak_min <= hold_wdata[INT_W-1:0];
        REG_RANGE_CFG: begin
          ks_slope <= hold_wdata[5:0];
          ks_min   <= hold_wdata[13:8];
          kp_slope <= hold_wdata[19:16];
        end
        default: ;
      endcase
    end
  end

  // Sticky errors: a new error wins over a clearing write in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_err <= 1'b0;
      dmi_err   <= 1'b0;
    end else begin
      if (frame_err_set) begin
        frame_err <= 1'b1;
      end else if (write_hit && hold_addr == REG_STATUS && hold_wdata[0]) begin
        frame_err <= 1'b0;
      end
      if (dmi_err_set) begin
        dmi_err <= 1'b1;
      end else if (write_hit && hold_addr == REG_STATUS && hold_wdata[1]) begin
        dmi_err <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  always_comb begin
    read_value = '0;
    case (hold_addr)
      REG_ID:        read_value = ID_VALUE;
      REG_CTRL:      read_value[0] = prior_en;
      REG_ECHO_MIN:  read_value[TOTAL_W-1:0] = echo_min;
      REG_AMB_TOL:   read_value[TOTAL_W-1:0] = amb_tol;
      REG_PEAK_MIN:  read_value[INT_W-1:0] = peak_min;
      REG_RANGE_CFG: begin
        read_value[5:0]   = ks_slope;
        read_value[13:8]  = ks_min;
        read_value[19:16] = kp_slope;
      end
      REG_STATUS: begin
        read_value[0] = frame_err;
        read_value[1] = dmi_err;
        read_value[8] = frame_active;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (pending) begin
      access_rdata <= hold_we ? '0 : read_value;
    end
  end

  // ==========================================================================
  // Frame copy
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_prior_en <= 1'b0;
      cfg_echo_min <= ECHO_MIN_RESET;
      cfg_amb_tol  <= AMB_TOL_RESET;
      cfg_peak_min <= PEAK_MIN_RESET;
      cfg_ks_slope <= KS_SLOPE_RESET;
      cfg_ks_min   <= KS_MIN_RESET;
      cfg_kp_slope <= KP_SLOPE_RESET;
    end else if (frame_start) begin
      cfg_prior_en <= prior_en;
      cfg_echo_min <= echo_min;
      cfg_amb_tol  <= amb_tol;
      cfg_peak_min <= peak_min;
      cfg_ks_slope <= ks_slope;
      cfg_ks_min   <= ks_min;
      cfg_kp_slope <= kp_slope;
    end
  end

endmodule
