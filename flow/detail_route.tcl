# ============================================================================
# detail_route.tcl
# Detailed routes, repair on extracted wires, rule check
# ============================================================================

source flow/util.tcl

set ::scan_en_free 1
set ::clock_tree_built 1
load_stage {ss ff}

set out $::env(FLOW_OUT)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_TRUNK_LAYERS)

keep_trunk_access
set route_options [list \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
  -droute_time_limit    $::env(ROUTE_TIME_LIMIT)]
source $::env(TRUNK_ROUTING_HOOK)

detailed_route -output_drc $out/route_drc.rpt {*}$route_options

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

# The repair step is the layout tool's own, so it is kept with the tools
source $::env(ROUTED_REPAIR_HOOK)

# ----------------------------------------------------------------------------
# Rule check
# ----------------------------------------------------------------------------

detailed_route -check_only -output_drc $out/route_check.rpt {*}$route_options
set markers [regexp -all -line {^\s*violation type} [exec cat $out/route_check.rpt]]
set antennas [check_antennas -report_file $out/antenna.rpt]
puts "router markers: $markers, antenna violations: $antennas"

if {[catch {check_placement -verbose} message]} {
  fail "placement is not legal after repair: $message"
}

save_stage -extracted
