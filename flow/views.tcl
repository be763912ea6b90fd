# ============================================================================
# views.tcl
# Partition abstract and timing view of one corner
# ============================================================================

source flow/util.tcl

# One corner a session, or the fast view would take the slow corner's
# clock-to-output. The constraints leave out the clock port's driver, which
# would otherwise be counted into every arc of the view.
set corner $::env(VIEW_CORNER)
set ::timing_views 1
set ::clock_tree_built 1
read_libraries [list $corner]
read_db $::env(FLOW_IN)
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl

extract_parasitics -for_timing -ext_model_file $::env(EXTRACTION)

set out    $::env(FLOW_OUT)
set design $::env(DESIGN_TOP)
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  write_verilog -remove_cells $::env(FILL_CELLS) $out/$design.v
}

report_clock_tree $out/clock_tree_$corner.rpt
