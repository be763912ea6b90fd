# ============================================================================
# detail_place.tcl
# Legal placement of all cells
# ============================================================================

source flow/util.tcl

load_stage

detailed_placement
optimize_mirroring

if {[catch {check_placement -verbose} message]} {
  fail "placement is not legal: $message"
}

save_stage -placed
