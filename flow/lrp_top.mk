# ============================================================================
# lrp_top.mk
# Synthesis and layout settings of the top level
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

lrp_top.DESIGN_TOP  := lrp_top
lrp_top.RTL_FILES   ?= rtl/lrp_pkg.sv \
                       $(wildcard $(addprefix rtl/,lrp_top.sv lrp_ev_land.sv lrp_gate.sv lrp_dmi.sv \
                         lrp_predict.sv lrp_collect.sv lrp_score.sv lrp_emit.sv lrp_regs.sv \
                         lrp_reg_if.sv lrp_part.sv lrp_sram_32x46.sv lrp_clock_gate.sv lrp_sync.sv \
                         lrp_reset_sync.sv))
lrp_top.SDC         ?= constraints/lrp_top_func.sdc
lrp_top.BLACKBOXES  := lrp_part
lrp_top.PART_NAME   := lrp_part
lrp_top.RAM_NAME    := fakeram_32x46
lrp_top.MACRO_NAMES := fakeram_32x46 lrp_part
lrp_top.MACRO_LIBS  := $(LIB_DIR)/fakeram_32x46.lib $(PART_VIEWS)/lrp_part_ss.lib
lrp_top.MACRO_LIBS_TT := $(LIB_DIR)/fakeram_32x46.lib $(PART_VIEWS)/lrp_part_tt.lib
lrp_top.MACRO_LIBS_FF := $(LIB_DIR)/fakeram_32x46.lib $(PART_VIEWS)/lrp_part_ff.lib
lrp_top.MACRO_LEFS  := $(PLATFORM_DIR)/lef/fakeram_32x46.lef $(PART_VIEWS)/lrp_part.lef
lrp_top.MACRO_GDS   := $(BUILD)/lrp_part/final/final.gds
lrp_top.VIEWS       := $(PART_VIEWS)/lrp_part.lef $(PART_VIEWS)/lrp_part_ss.lib \
                       $(PART_VIEWS)/lrp_part_tt.lib $(PART_VIEWS)/lrp_part_ff.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Event-bus landing flops in the south strip, the register block in the west
# strip, ring memories and scorer in the north strip, and channels between
# the partitions. Strip sizes are whole rows and sites.
lrp_top.STRIP_SOUTH  := 8.10
# The north strip carries the partitions' north buses along to the middle.
# At the planned 75 rows its routes overflowed by some 5,000 tracks, and
# 105 rows leave them room.
lrp_top.STRIP_NORTH  := 28.35
lrp_top.STRIP_WEST   := 16.20
lrp_top.STRIP_EAST   := 2.16
lrp_top.PART_CHANNEL := 11.88
lrp_top.PART_WIDTH   := ($(lrp_part.CORE_WIDTH) + 2 * $(lrp_part.CORE_MARGIN))
lrp_top.PART_HEIGHT  := ($(lrp_part.CORE_HEIGHT) + 2 * $(lrp_part.CORE_MARGIN))
lrp_top.CORE_WIDTH   := $(lrp_top.STRIP_WEST) + 4 * $(lrp_top.PART_WIDTH) + 3 * $(lrp_top.PART_CHANNEL) + $(lrp_top.STRIP_EAST)
lrp_top.CORE_HEIGHT  := $(lrp_top.STRIP_SOUTH) + $(lrp_top.PART_HEIGHT) + $(lrp_top.STRIP_NORTH)
lrp_top.CORE_MARGIN  := 1.080
lrp_top.MIN_ROUTING_LAYER := M2
lrp_top.MAX_ROUTING_LAYER := M7
lrp_top.MIN_CLOCK_LAYER   := M4

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

lrp_top.MACRO_PLAN       := top
lrp_top.MACRO_COUNT      := 12
lrp_top.MACRO_ROW_REGEXP := ([0-9]+)
lrp_top.MACRO_ORIENT     := R0
lrp_top.MACRO_GRID_X     := 0.054
lrp_top.MACRO_GRID_Y     := 0.048
lrp_top.PART_GRID_Y      := 0.54
lrp_top.MACRO_HALO_X     := 1.080
lrp_top.MACRO_HALO_Y     := 1.080
lrp_top.RAM_CHANNEL      := 6.00
lrp_top.RAM_TOP_MARGIN   := 1.08
lrp_top.SCORER_GAP       := 24.00

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

lrp_top.PIN_LAYER_H    := M4
lrp_top.PIN_LAYER_V    := M5
lrp_top.PIN_WIDTH      := 0.024
lrp_top.PIN_DEPTH      := 0.192
lrp_top.PIN_TRACK_STEP := 2

# Clock ports on the trunk layers that cross their edges
lrp_top.CLOCK_PIN_LAYERS := clk M7 reg_clk M6

# Each partition's event lanes and scan ports lie right under it
lrp_top.PIN_PLAN := \
  {south 0.50 0.50 clk} \
  {south u_part0 - {ev_data[0:63] scan_in[0:27] scan_out[0:27]}} \
  {south u_part1 - {ev_data[64:127] scan_in[28:55] scan_out[28:55]}} \
  {south u_part2 - {ev_data[128:191] scan_in[56:83] scan_out[56:83]}} \
  {south u_part3 - {ev_data[192:255] scan_in[84:111] scan_out[84:111]}} \
  {south 0.44 0.56 {ev_valid ev_ready ev_last ev_sof ev_eof scan_en}} \
  {north 0.25 0.75 {dmi_* dmo_* pt_*}} \
  {west  0.20 0.80 {reg_* rst_n}} \
  {east  0.30 0.70 {scan_in[112:136] scan_out[112:136]}}

# ----------------------------------------------------------------------------
# Taps and grid
# ----------------------------------------------------------------------------

lrp_top.TAP_CELL     := TAPCELL_ASAP7_75t_R
lrp_top.TAP_DISTANCE := 25
lrp_top.GRID_SCRIPT  := flow/grid_lrp_top.tcl

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

lrp_top.SCAN_ENABLE     := scan_en
lrp_top.SCAN_IN         := scan_in
lrp_top.SCAN_OUT        := scan_out
lrp_top.SCAN_DOMAINS    := {clk 112 24} {reg_clk 136 1}
lrp_top.SCAN_MAX_LENGTH := 300
lrp_top.SCAN_BAND       := 4.86
lrp_top.SCAN_BAND_AXIS  := rows
lrp_top.SCAN_NO_END     := *stage1*

# Enable tree from the leaves up to one root: cells, loads and span in um of
# each level, and the levels that repairs leave alone
lrp_top.SCAN_ENABLE_CELLS        := BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R
lrp_top.SCAN_ENABLE_FANOUT       := 16 8 8 0
lrp_top.SCAN_ENABLE_SPAN         := 30 60 160 0
lrp_top.SCAN_ENABLE_FIXED_LEVELS := 2

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The scorer and the landing flops spread out over the strips' free room,
# which takes the last overflow out of the middle channel's mouth
lrp_top.PLACE_DENSITY            := 0.45
lrp_top.PLACE_TIMING_DRIVEN      := 1
lrp_top.PLACE_ROUTABILITY_DRIVEN := 0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

lrp_top.SRAM_NAME               := fakeram_32x46
lrp_top.SRAM_CLOCK_PIN          := clk
lrp_top.CLOCK_MEMORY_BUFFER     := BUFx12f_ASAP7_75t_R
lrp_top.CLOCK_MEMORY_GATE       := ICGx4_ASAP7_75t_R
lrp_top.CLOCK_MEMORY_WINDOW     := 10
lrp_top.CLOCK_MEMORY_PER_PARENT := 0
# Stronger drivers above the leaves moved the event-bus landing registers
# against their port budgets: hold at FF fell to +0.9 ps with six drivers
# changed and to +0.6 ps with two, against +6.9 ps with none, and setup at
# SS bars more hold buffers there
lrp_top.CLOCK_STRONG_CELL       := BUFx24_ASAP7_75t_R
lrp_top.CLOCK_STRONG_SLEW       := 0
lrp_top.CLOCK_STACK_REACH       := 0
lrp_top.CLOCK_TRUNK_LAYERS      := M6-M7
lrp_top.CLOCK_TRUNK_LAYER_LIST  := M6 M7
lrp_top.CLOCK_WIRE_LAYER        := M6
# At 80 ps the builder left the partitions' pins 55 ps apart once the
# partition's own tree got faster, and skew across the levels reached
# 103 ps in flat timing. At 40 ps they lie within 10 ps at the tree stage.
lrp_top.CTS_MAX_SKEW            := 40
lrp_top.CTS_MAX_SLEW            := 50
lrp_top.CTS_CLUSTER_SIZE        := 32
lrp_top.CTS_BUFFER_DISTANCE     := 100

# ----------------------------------------------------------------------------
# Repair and routing
# ----------------------------------------------------------------------------

lrp_top.SETUP_MARGIN      := 10
lrp_top.HOLD_MARGIN       := 10
# Lighter on M2, M4 and M6 than in the partition, for the horizontal buses
# at the mouth of the middle channel. With 0.35 and then 0.3 on M2 and 0.1
# on M6, one or two edges there stayed a track or two over after repair,
# with free tracks under them, while the top uses 7.4% of its tracks.
lrp_top.ROUTE_ADJUSTMENTS := M2 0.2 M3 0.3 M4 0.1 M5 0.15 M6 0.05 M7 0.15
lrp_top.ROUTE_TIME_LIMIT  := 3600
lrp_top.EMPTY_CELLS       := fakeram.*

# The ECO aims past zero, since the flow's timing and sign-off's differ. At
# 888 ps the top's ECO reached 5.0 ps where sign-off read 1.8 ps, on the
# event-bus landing registers.
lrp_top.ECO_SETUP_MARGIN  := 10
# Routed, the tree above the leaves left a leaf buffer's input at 60.8 ps
# at SS (run 034's own clock check, limit 60 ps) behind a BUFx16f 87 um
# away on the M6/M7 trunk. The ECO gives such a net's driver the strong
# cell from this many ps, which leaves room for the check's flat session.
lrp_top.ECO_CLOCK_SLEW    := 56

# Clock trunk ECO: a cell whose trunk stack leaves its outline may move by up
# to this many sites, and the wires of other nets within this many microns
# of its input pin, from M3 up to the lowest trunk layer, are routed again
# after the trunk net (two tracks of the lowest trunk layer)
lrp_top.TRUNK_ECO_SHIFT_SITES := 4
lrp_top.TRUNK_ECO_REACH       := 0.1

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

lrp_top.PICTURE_RESOLUTION := 0.20
