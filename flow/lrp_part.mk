# ============================================================================
# lrp_part.mk
# Synthesis and layout settings of the partition
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

lrp_part.DESIGN_TOP  := lrp_part
lrp_part.RTL_FILES   ?= rtl/lrp_pkg.sv \
                        $(wildcard $(addprefix rtl/,lrp_part.sv lrp_part_in.sv lrp_row.sv \
                          lrp_nsum.sv lrp_peaks.sv lrp_cand_out.sv lrp_sram_256x64.sv \
                          lrp_clock_gate.sv lrp_sync.sv lrp_reset_sync.sv))
lrp_part.SDC         ?= constraints/lrp_part_func.sdc
lrp_part.BLACKBOXES  :=
lrp_part.MACRO_NAMES := fakeram_256x64
lrp_part.MACRO_LIBS  := $(LIB_DIR)/fakeram_256x64.lib
lrp_part.MACRO_LIBS_TT := $(lrp_part.MACRO_LIBS)
lrp_part.MACRO_LIBS_FF := $(lrp_part.MACRO_LIBS)
lrp_part.MACRO_LEFS  := $(PLATFORM_DIR)/lef/fakeram_256x64.lef

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# 2313 sites by 602 rows: 124.902 x 162.540 um, height 1.30 times the
# width. Sized from the first global placement, 4,936 um2 of cells and taps
# and 5,618 um2 of memories, to 52% of the core.
lrp_part.CORE_WIDTH        := 124.902
lrp_part.CORE_HEIGHT       := 162.540
lrp_part.CORE_MARGIN       := 1.080
lrp_part.MIN_ROUTING_LAYER := M2
lrp_part.MAX_ROUTING_LAYER := M6
lrp_part.MIN_CLOCK_LAYER   := M4

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

lrp_part.MACRO_PLAN        := columns
lrp_part.MACRO_COUNT       := 8
lrp_part.MACRO_ROW_REGEXP  := \[([0-7])\]
lrp_part.MACRO_ORIENT      := R0
lrp_part.MACRO_EDGE_MARGIN := 6.480
lrp_part.MACRO_GRID_X      := 0.054
lrp_part.MACRO_GRID_Y      := 0.048
lrp_part.MACRO_HALO_X      := 1.080
lrp_part.MACRO_HALO_Y      := 1.080
lrp_part.MACRO_CHANNEL_MIN := 11.5

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

lrp_part.PIN_LAYER_H    := M4
lrp_part.PIN_LAYER_V    := M5
lrp_part.PIN_WIDTH      := 0.024
lrp_part.PIN_DEPTH      := 0.192
lrp_part.PIN_TRACK_STEP := 2

# Side, span as shares of the core edge, ports in order. The edge buses on
# the west and east take equal spans and counts, so that each west pin faces
# its east partner at the same height.
lrp_part.PIN_PLAN := \
  {south 0.50 0.50 clk} \
  {south 0.00 1.00 bin_data*} \
  {south 0.02 0.98 {rst_n part_index* bin_valid bin_first bin_cols* scan_en scan_in* scan_out*}} \
  {north 0.02 0.98 {cfg_echo_min* cfg_amb_tol* cfg_peak_min* win_we win_row* win_data* cand_ready cand_valid cand_data*}} \
  {west  0.36 0.50 edge_w_in*} \
  {east  0.36 0.50 edge_e_out*} \
  {west  0.50 0.64 edge_w_out*} \
  {east  0.50 0.64 edge_e_in*}

# ----------------------------------------------------------------------------
# Taps and grid
# ----------------------------------------------------------------------------

lrp_part.TAP_CELL     := TAPCELL_ASAP7_75t_R
lrp_part.TAP_DISTANCE := 25
lrp_part.GRID_SCRIPT  := flow/grid_lrp_part.tcl

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

lrp_part.SCAN_ENABLE     := scan_en
lrp_part.SCAN_IN         := scan_in
lrp_part.SCAN_OUT        := scan_out
lrp_part.SCAN_DOMAINS    := {clk 0 28}
lrp_part.SCAN_MAX_LENGTH := 300
lrp_part.SCAN_BAND       := 2.64
lrp_part.SCAN_BAND_AXIS  := columns
lrp_part.SCAN_NO_END     := *stage1*

# Enable tree from the leaves up to one root: cells, loads and span in um of
# each level, and the levels that repairs leave alone
lrp_part.SCAN_ENABLE_CELLS        := BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R
lrp_part.SCAN_ENABLE_FANOUT       := 16 8 8 0
lrp_part.SCAN_ENABLE_SPAN         := 30 60 160 0
lrp_part.SCAN_ENABLE_FIXED_LEVELS := 2

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

lrp_part.PLACE_DENSITY            := 0.60
lrp_part.PLACE_TIMING_DRIVEN      := 1
lrp_part.PLACE_ROUTABILITY_DRIVEN := 1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree builder gives the partition's 8,100 registers a tree seven to
# eight buffers deep whatever its settings. In the regular flavour that
# was 335 ps from the clock pin (at most 300), in the super-low one 240 ps
# at the tree stage, for some 340 cells of leakage.
lrp_part.SRAM_NAME               := fakeram_256x64
lrp_part.SRAM_CLOCK_PIN          := clk
lrp_part.CLOCK_BUFFERS           := BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
lrp_part.CLOCK_ROOT              := BUFx24_ASAP7_75t_SL
lrp_part.CLOCK_MEMORY_BUFFER     := BUFx12f_ASAP7_75t_SL
lrp_part.CLOCK_MEMORY_GATE       := ICGx4_ASAP7_75t_SL
lrp_part.CLOCK_MEMORY_WINDOW     := 10
lrp_part.CLOCK_MEMORY_PER_PARENT := 1
lrp_part.CLOCK_STRONG_CELL       := BUFx24_ASAP7_75t_SL
lrp_part.CLOCK_STRONG_SLEW       := 45
lrp_part.CLOCK_STACK_REACH       := 3.0
lrp_part.CLOCK_TRUNK_LAYERS      := M5-M6
lrp_part.CLOCK_TRUNK_LAYER_LIST  := M5 M6
lrp_part.CLOCK_PIN_OPENING       := clk M6 0.3 0.4
lrp_part.CLOCK_WIRE_LAYER        := M5
lrp_part.CTS_MAX_SKEW            := 40
lrp_part.CTS_MAX_SLEW            := 55
lrp_part.CTS_CLUSTER_SIZE        := 64
lrp_part.CTS_BUFFER_DISTANCE     := 100

# ----------------------------------------------------------------------------
# Repair and routing
# ----------------------------------------------------------------------------

lrp_part.SETUP_MARGIN      := 10
lrp_part.HOLD_MARGIN       := 15
lrp_part.ROUTE_ADJUSTMENTS := M2 0.45 M3 0.3 M4 0.15 M5 0.15 M6 0.15
lrp_part.ROUTE_TIME_LIMIT  := 3600
lrp_part.EMPTY_CELLS       := fakeram.*

# The ECO aims past zero, since the flow's extraction and sign-off's differ
# by about 2 ps in setup slack
lrp_part.ECO_SETUP_MARGIN  := 5
# The tree stage's stronger drivers already hold the partition's clock
# pins at 49.1 ps at SS (run 034), so the ECO changes no clock driver
lrp_part.ECO_CLOCK_SLEW    := 0

# Clock trunk ECO: a cell whose trunk stack leaves its outline may move by up
# to this many sites, and the wires of other nets within this many microns
# of its input pin, from M3 up to the lowest trunk layer, are routed again
# after the trunk net (two tracks of the lowest trunk layer)
lrp_part.TRUNK_ECO_SHIFT_SITES := 4
lrp_part.TRUNK_ECO_REACH       := 0.1

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

lrp_part.PICTURE_RESOLUTION := 0.10
