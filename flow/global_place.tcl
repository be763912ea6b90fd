# ============================================================================
# global_place.tcl
# First global placement, with ports and macros fixed
# ============================================================================

source flow/util.tcl

load_stage

set options [list -skip_io -density $::env(PLACE_DENSITY)]
if {$::env(PLACE_TIMING_DRIVEN)} {
  lappend options -timing_driven
}
if {$::env(PLACE_ROUTABILITY_DRIVEN)} {
  lappend options -routability_driven
}
global_placement {*}$options

save_stage -placed -open_scan_inputs
