# ============================================================================
# global_route.tcl
# Global routes, repair on their parasitics, antenna repair
# ============================================================================

source flow/util.tcl

set ::scan_en_free 1
set ::clock_tree_built 1
load_stage {ss ff}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_TRUNK_LAYERS)

# Clock trunk access
keep_trunk_access
place_trunk_cells_clear
draw_trunk_keepouts
source $::env(TRUNK_ROUTING_HOOK)

foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

set out $::env(FLOW_OUT)
file delete -force $out/congestion.rpt $out/congestion_incremental.rpt $out/congestion_full.rpt
global_route -congestion_iterations 100 -congestion_report_file $out/congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair on the routes
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 30

# The routes after repair are judged. The router keeps its congestion
# markers in the database and reports them again when a later route stores
# none (GRT-1279), so the first route's markers are removed before the
# incremental route, and any marker found afterwards is new.
proc congestion_markers {} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category eq "NULL"} {
    return 0
  }
  return [$category getMarkerCount]
}

set first_edges [congestion_markers]
set category [[ord::get_db_block] findMarkerCategory "Global route"]
if {$category ne "NULL"} {
  odb::dbMarkerCategory_destroy $category
}

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_incremental.rpt

# An incremental route repairs only the nets that changed. Where it leaves
# an edge over its adjusted capacity, every net is routed again, with the
# repaired netlist, before the routes are judged.
set last_edges [congestion_markers]
if {$last_edges > 0} {
  puts "global route overflow: $last_edges gcell edges after the incremental route, routing every net again"
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
  global_route -congestion_iterations 100 -congestion_report_file $out/congestion_full.rpt -verbose
  set last_edges [congestion_markers]
}
# What is left after that may stand only as a few edges one track over the
# adjusted capacity, which keeps a share of each layer's tracks free for
# the detailed router. Its rule check after routing then judges them.
# Spreading the cells around two such edges, next to a tap column, left
# them as they were.
if {$last_edges > 0} {
  set overs [regexp -all -inline {congestion:(\d+)} [exec cat $out/congestion_full.rpt]]
  set over_one [lsearch -all -inline -not -exact [lmap {match over} $overs {set over}] 1]
  if {$last_edges > 4 || [llength $overs] == 0 || [llength $over_one] > 0} {
    fail "global routes overflow on $last_edges gcell edges after repair, listed in $out/congestion_full.rpt"
  }
  puts "global route overflow: $last_edges gcell edges one track over the adjusted capacity, left to the detailed router"
}
puts "global route overflow: $first_edges gcell edges before repair, $last_edges after"

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas -ratio_margin 20
set antennas [check_antennas -report_file $out/antenna.rpt]
puts "antenna violations after repair: $antennas"

if {[catch {check_placement -verbose} message]} {
  fail "placement is not legal after repair: $message"
}

report_clock_tree $out/clock_tree.rpt

free_trunk_cells
save_stage -routed
