# ============================================================================
# abstract.tcl
# Partition abstract and timing view for the top
# ============================================================================

source flow/util.tcl

# The timing view leaves out the clock port's driver, which would otherwise
# be counted into every arc of the view.
set ::timing_views 1
load_stage

estimate_parasitics -placement

set out $::env(FLOW_OUT)
write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_TOP).lef
write_timing_model -library_name $::env(DESIGN_TOP) $out/$::env(DESIGN_TOP).lib

save_stage -placed
