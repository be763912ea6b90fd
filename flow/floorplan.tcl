# ============================================================================
# floorplan.tcl
# Die, core rows and routing tracks
# ============================================================================

source flow/util.tcl

read_physical
read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $::env(DESIGN_TOP)
read_constraints

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Sizes may be sums of other levels' sizes; they are rounded down to whole
# sites and rows.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set dbu         [[ord::get_db_tech] getDbUnitsPerMicron]
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]
set core_width  [expr {floor([expr $::env(CORE_WIDTH)] / $site_width + 1e-6) * $site_width}]
set core_height [expr {floor([expr $::env(CORE_HEIGHT)] / $row_height + 1e-6) * $row_height}]
set margin      $::env(CORE_MARGIN)

initialize_floorplan \
  -site      $::env(PLACE_SITE) \
  -die_area  [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]

source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock  $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
$block setMinRoutingLayer [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
$block setMaxRoutingLayer [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]

save_stage
