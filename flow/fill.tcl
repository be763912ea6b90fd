# ============================================================================
# fill.tcl
# Filler and decap cells in every free site
# ============================================================================

source flow/util.tcl

set ::clock_tree_built 1
load_stage {ss ff}

filler_placement $::env(FILL_CELLS)
global_connect

if {[catch {check_placement -verbose} message]} {
  fail "placement is not legal after fill: $message"
}

save_stage
