# ============================================================================
# trunk_routing.tcl
# Layer range and routing order of the clock trunk nets
# ============================================================================

# The layout tool's own net routing rules: each trunk net keeps to the trunk
# layers away from its pins, and the detailed router lays the trunk nets
# first, so that the via stacks onto the tree cells' pins find room
set trunk [trunk_nets]
set_net_routing -layers $::env(CLOCK_TRUNK_LAYERS) $trunk
if {[info exists route_options]} {
  lappend route_options -first_nets $trunk
}
puts "trunk nets: [llength $trunk]"
