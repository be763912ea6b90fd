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
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

set out $::env(FLOW_OUT)
file delete -force $out/congestion.rpt $out/congestion_incremental.rpt
global_route -congestion_iterations 100 -congestion_report_file $out/congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair on the routes
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 30

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_incremental.rpt

# The router writes a congestion report only where overflow is left, and
# detailed routing is not worth starting then
foreach report [list $out/congestion.rpt $out/congestion_incremental.rpt] {
  if {[file exists $report]} {
    set edges [regexp -all -line {^violation type} [exec cat $report]]
    if {$edges > 0} {
      fail "global routes overflow on $edges gcell edges, listed in $report"
    }
  }
}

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

save_stage -routed
