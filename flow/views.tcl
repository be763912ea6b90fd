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

# The opening over the clock pin stays open in the abstract: the layer's
# obstruction is cut into the parts around it
if {[info exists ::env(CLOCK_PIN_OPENING)]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set layer_name [lindex $::env(CLOCK_PIN_OPENING) 1]
  set opening {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer_name && ![$obstruction isExceptPGNetsObstruction]} {
      set opening [lmap value [list [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
        [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]] {expr {double($value) / $dbu}}]
    }
  }
  if {$opening eq {}} {
    fail "no opening on $layer_name over the clock pin"
  }
  lassign $opening ox0 oy0 ox1 oy1
  set channel [open $out/$design.lef]
  set text [read $channel]
  close $channel
  set pattern "(\n\\s*LAYER $layer_name ;\\s*\n)(\\s*)RECT\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s*;"
  set start [string first "\n  OBS" $text]
  if {$start < 0 || ![regexp -indices -start $start $pattern $text all head indent x0 y0 x1 y1]} {
    fail "no $layer_name obstruction in the abstract"
  }
  lassign [lmap range [list $x0 $y0 $x1 $y1] {string range $text {*}$range}] x0 y0 x1 y1
  set indent [string range $text {*}$indent]
  set parts {}
  foreach rect [list [list $x0 $y0 $ox0 $y1] [list $ox1 $y0 $x1 $y1] [list $ox0 $oy1 $ox1 $y1] [list $ox0 $y0 $ox1 $oy0]] {
    lassign $rect rx0 ry0 rx1 ry1
    if {$rx1 > $rx0 && $ry1 > $ry0} {
      lappend parts [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent {*}$rect]
    }
  }
  set text [string replace $text [lindex $all 0] [lindex $all 1] "[string range $text {*}$head][join $parts \n]"]
  set channel [open $out/$design.lef w]
  puts -nonewline $channel $text
  close $channel
  puts [format "abstract: %s open over the clock pin at %.3f to %.3f um" $layer_name $ox0 $ox1]
}
write_verilog -remove_cells $::env(FILL_CELLS) $out/$design.v
