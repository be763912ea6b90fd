# ============================================================================
# final.tcl
# Extracted timing, clock layers and the final DEF and netlist
# ============================================================================

source flow/util.tcl

set ::clock_tree_built 1
load_stage {ss ff}

set out $::env(FLOW_OUT)
read_routed_parasitics final_timing
read_constraints

# ----------------------------------------------------------------------------
# Clock trunk layers
# ----------------------------------------------------------------------------

# Wire of each trunk net by layer, read from the written DEF
proc trunk_layers {def file} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set wanted [dict create]
  foreach name [trunk_nets] {
    dict set wanted $name 1
  }
  set channel [open $def]
  set text [read $channel]
  close $channel
  set nets_text [string range $text [string first "\nNETS " $text] end]

  set report [open $file w]
  set stray 0
  set stray_length 0
  set longest 0
  set trunks 0
  foreach statement [split $nets_text ";"] {
    if {![regexp {^\s*-\s+(\S+)} $statement -> name]} {
      continue
    }
    set name [string map {\\ ""} $name]
    if {![dict exists $wanted $name]} {
      continue
    }
    set lengths [dict create]
    set layer ""
    set last {}
    set tokens [regexp -all -inline {\S+} [string map {( " ( " ) " ) "} $statement]]
    set index 0
    while {$index < [llength $tokens]} {
      set token [lindex $tokens $index]
      if {$token in {ROUTED NEW FIXED COVER}} {
        set layer [lindex $tokens [incr index]]
        set last {}
      } elseif {$token eq "("} {
        set x [lindex $tokens [incr index]]
        set y [lindex $tokens [incr index]]
        if {![string is integer $x] && $x ne "*" || ![string is integer $y] && $y ne "*"} {
          continue
        }
        if {[llength $last] == 2} {
          if {$x eq "*"} { set x [lindex $last 0] }
          if {$y eq "*"} { set y [lindex $last 1] }
          dict incr lengths $layer [expr {abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
        }
        set last [list $x $y]
      } elseif {$token eq "RECT"} {
        set last {}
      }
      incr index
    }
    set parts {}
    set off 0
    dict for {layer length} $lengths {
      if {$length == 0} {
        continue
      }
      lappend parts [format "%s %.2f um" $layer [expr {double($length) / $dbu}]]
      if {$layer ni $::env(CLOCK_TRUNK_LAYER_LIST)} {
        incr off $length
      }
    }
    incr trunks
    if {$off > 0} {
      incr stray
      incr stray_length $off
      set longest [expr {max($longest, $off)}]
    }
    puts $report [format "%-40s %s" $name [join $parts ", "]]
  }
  puts $report [format "trunk nets %d, with wire off %s %d, %.2f um in all, at most %.2f um on one net" \
    $trunks $::env(CLOCK_TRUNK_LAYER_LIST) $stray [expr {double($stray_length) / $dbu}] [expr {double($longest) / $dbu}]]
  close $report
  return $stray
}

report_clock_tree $out/clock_tree.rpt

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_verilog -remove_cells $::env(FILL_CELLS) $out/netlist.v
save_stage

set stray [trunk_layers $out/final.def $out/trunk_layers.rpt]
puts [exec tail -1 $out/trunk_layers.rpt]
