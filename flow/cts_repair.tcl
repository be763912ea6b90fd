# ============================================================================
# cts_repair.tcl
# Setup repair at SS and hold repair at FF behind the tree
# ============================================================================

source flow/util.tcl

set ::scan_en_free 1
set ::clock_tree_built 1
load_stage {ss ff}

set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# The memories' inputs ask about 50 ps of hold at every corner, which the
# margin does not cover; their Liberty checks do.
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 30

detailed_placement
if {[catch {check_placement -verbose} message]} {
  fail "placement is not legal after repair: $message"
}

report_clock_tree $::env(FLOW_OUT)/clock_tree.rpt

save_stage -placed
