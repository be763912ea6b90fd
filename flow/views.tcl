# ============================================================================
# views.tcl
# Hand-off views of one level, one corner or mode a session
# ============================================================================

source flow/util.tcl

set out    $::env(FLOW_OUT)
set design $::env(DESIGN_TOP)
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------------

# The hand-off SDC of a mode at a speed grade (LRP_GRADE) is the mode's file
# as the timer reads it on the routed netlist, in a session of its own so
# that no mode or grade adds to another
if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
  read_libraries ss
  read_db $::env(FLOW_IN)
  read_sdc_strict constraints/${design}_$mode.sdc
  write_sdc -no_timestamp $out/${design}_${mode}_$::env(LRP_GRADE).sdc
  exit
}

# ----------------------------------------------------------------------------
# Timing view of one corner
# ----------------------------------------------------------------------------

# One corner a session, or the fast view would take the slow corner's
# clock-to-output. The constraints leave out the clock port's driver, which
# would otherwise be counted into every arc of the view.
set corner $::env(VIEW_CORNER)
set ::timing_views 1
read_libraries [list $corner]
read_db $::env(FLOW_IN)
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl

# One extraction rule set serves every corner, so the slow corner's session
# writes the one SPEF of the hand-off
if {$corner eq "ss"} {
  read_routed_parasitics $design
} else {
  read_routed_parasitics ${design}_$corner
  file delete $out/${design}_$corner.spef
}
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
report_clock_tree $out/clock_tree_$corner.rpt

if {$corner ne "ss"} {
  exit
}

# ----------------------------------------------------------------------------
# Abstract and netlist
# ----------------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $out/$design.lef
write_verilog -remove_cells $::env(FILL_CELLS) $out/$design.v
