# ============================================================================
# trunk_eco.tcl
# Clock trunk pin access: ECO on the routed database
# ============================================================================
#
# The specification's clock-trunk rule (section 1) allows a trunk shape
# below the trunk layers only as pin access, inside the outline of a tree
# cell on its net. A few via stacks onto leaf-buffer inputs leave their
# cell after detailed routing, where the tracks that the stack needs inside
# the outline are taken by other nets: the buffer's own output net on the
# layers below the trunk layers, or a signal net on the lowest trunk layer
# over the input pin. This stage finds every such cell by query, takes up
# the wires that lie over its input pin on those layers, and routes the
# trunk net again first, so that its stack takes the free tracks inside
# the outline and the other nets go round it. Where that does not serve,
# the cell moves by the least number of sites to a place where it does,
# and where no move serves, it is mirrored, which puts its input pin under
# another track, and moved again. Each try is a trial that is taken back, wires and all, unless it leaves
# no stray shape at that cell and no router marker.

source flow/util.tcl

set ::scan_en_free 1
set ::clock_tree_built 1
load_stage {ss ff}

set out $::env(FLOW_OUT)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_TRUNK_LAYERS)

keep_trunk_access
set route_options [list \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
  -droute_time_limit    $::env(ROUTE_TIME_LIMIT)]
source $::env(TRUNK_ROUTING_HOOK)

# Edit sessions and trials are the layout tool's own
source $::env(TRUNK_TRIALS_HOOK)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set floor [trunk_lowest_level]
set site  [[[lindex [$block getRows] 0] getSite] getWidth]

# Setting the sites that a cell may move by, in the order they are tried
set shifts {0}
for {set step 1} {$step <= $::env(TRUNK_ECO_SHIFT_SITES)} {incr step} {
  lappend shifts $step [expr {-$step}]
}

# ----------------------------------------------------------------------------
# Timing before
# ----------------------------------------------------------------------------

proc scene_slack {scene delay} {
  with_output_to_variable text [list report_checks -path_delay $delay -scenes $scene -format slack_only -digits 3]
  set slacks [lmap {line slack} [regexp -all -inline -line {^\S.*?\s(-?[0-9]+\.[0-9]+)\s*$} $text] {set slack}]
  if {[llength $slacks] == 0} {
    fail "no $delay slack at $scene in: $text"
  }
  return [tcl::mathfunc::min {*}$slacks]
}

extract_parasitics -for_timing -ext_model_file $::env(EXTRACTION)
read_constraints
set setup_before [scene_slack ss max]
set hold_before  [scene_slack ff min]

# ----------------------------------------------------------------------------
# Nets over a cell's input pin
# ----------------------------------------------------------------------------

# The box over the input pins of a cell on trunk nets (or, for a root that
# drives a trunk net, over its output pin), the cell's height, widened by
# the reach of a jog on the layer below the trunk layers to the next free
# track of the trunk layer
proc access_box {inst} {
  global dbu
  set trunk [trunk_nets]
  set box [$inst getBBox]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && [lsearch -exact $trunk [$net getName]] >= 0} {
      lappend pins $iterm
    }
  }
  if {[llength $pins] == 0} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [lsearch -exact $trunk [$net getName]] >= 0} {
        lappend pins $iterm
      }
    }
  }
  set x0 [$box xMax]
  set x1 [$box xMin]
  foreach iterm $pins {
    set pin [$iterm getBBox]
    set x0 [expr {min($x0, [$pin xMin])}]
    set x1 [expr {max($x1, [$pin xMax])}]
  }
  set reach [expr {round($::env(TRUNK_ECO_REACH) * $dbu)}]
  return [list [expr {$x0 - $reach}] [$box yMin] [expr {$x1 + $reach}] [$box yMax]]
}

# Signal nets other than trunk nets with a shape from M3 up to the lowest
# trunk layer in a box
proc nets_over {rect} {
  global floor
  lassign $rect x0 y0 x1 y1
  set trunk [trunk_nets]
  set found {}
  set it [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL" || [lsearch -exact $trunk [$net getName]] >= 0} {
      continue
    }
    set bbox [$wire getBBox]
    if {$bbox eq "NULL" || [$bbox xMax] < $x0 || [$bbox xMin] > $x1 || [$bbox yMax] < $y0 || [$bbox yMin] > $y1} {
      continue
    }
    $it begin $wire
    while {[$it next $shape]} {
      foreach item [shape_boxes $shape] {
        lassign $item level sx0 sy0 sx1 sy1
        if {$level < 3 || $level > $floor} {
          continue
        }
        if {$sx0 < $x1 && $sx1 > $x0 && $sy0 < $y1 && $sy1 > $y0} {
          lappend found $net
          break
        }
      }
      if {[lindex $found end] eq $net} {
        break
      }
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Where a cell may move
# ----------------------------------------------------------------------------

# Straps of the grid on M3 up to the lowest trunk layer, widened by 0.1 um
proc strap_zones {} {
  global dbu floor
  set margin [expr {round(0.1 * $dbu)}]
  set zones {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          continue
        }
        set level [[$sbox getTechLayer] getRoutingLevel]
        if {$level < 3 || $level > $floor || min([$sbox getDX], [$sbox getDY]) < $margin} {
          continue
        }
        lappend zones [list [expr {[$sbox xMin] - $margin}] [expr {[$sbox yMin] - $margin}] \
          [expr {[$sbox xMax] + $margin}] [expr {[$sbox yMax] + $margin}]]
      }
    }
  }
  return $zones
}

# A place is free when it lies in a row, clear of the straps, of every other
# cell, and of other cells on trunk nets by two sites
proc place_free {inst x zones tree} {
  global site
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set y [$box yMin]
  set rect [list $x $y [expr {$x + [$box getDX]}] [expr {$y + [$box getDY]}]]
  set in_row 0
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r yMin] == $y && $x >= [$r xMin] && [lindex $rect 2] <= [$r xMax]} {
      set in_row 1
    }
  }
  if {!$in_row || [overlaps_any $rect $zones]} {
    return 0
  }
  lassign $rect x0 y0 x1 y1
  set padded [list [expr {$x0 - 2 * $site}] $y0 [expr {$x1 + 2 * $site}] $y1]
  foreach other [$block getInsts] {
    if {$other eq $inst} {
      continue
    }
    set b [$other getBBox]
    set orect [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    if {[overlaps_any $rect [list $orect]]} {
      return 0
    }
    if {[dict exists $tree $other] && [overlaps_any $padded [list $orect]]} {
      return 0
    }
  }
  return 1
}

# ----------------------------------------------------------------------------
# Trials
# ----------------------------------------------------------------------------

set strays [trunk_strays]
set report [open $out/trunk_access.rpt w]
puts $report "Cells with trunk shapes below the trunk layers outside their outline, before the ECO: [dict size $strays]"
dict for {name shapes} $strays {
  puts $report "  $name: [llength $shapes] shapes on [lsort -unique $shapes]"
}
puts $report ""
puts $report [format "%-28s %6s %6s %6s %8s %10s  %s" cell orient sites nets strays violations result]

set zones [strap_zones]
set tree [dict create]
foreach inst [trunk_cells] {
  dict set tree $inst 1
}

trial_session_open
set mended 0
set moved 0
dict for {name shapes} $strays {
  set inst [$block findInst $name]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set mirrored [dict get {R0 MY MY R0 MX R180 R180 MX} $orient]
  set tries {}
  foreach try_orient [list $orient $mirrored] {
    foreach shift $shifts {
      lappend tries $shift $try_orient
    }
  }

  # A partition stays in place, and only the stray trunk nets at its clock
  # pin are routed again
  set partition [[$inst getMaster] isBlock]
  if {$partition} {
    set tries [list 0 $orient]
  }
  set kept 0
  foreach {shift try_orient} $tries {
    set x [expr {[lindex $location 0] + $shift * $site}]
    if {$shift != 0 && ![place_free $inst $x $zones $tree]} {
      continue
    }
    trial_begin
    if {$try_orient ne $orient} {
      $inst setOrient $try_orient
      $inst setLocation $x [lindex $location 1]
    } elseif {$shift != 0} {
      $inst setLocation $x [lindex $location 1]
    }
    # The trunk nets and the cell's own nets go, and every net over the pin
    set nets {}
    if {$partition} {
      foreach net_name [lsort -unique $shapes] {
        lappend nets [$block findNet $net_name]
      }
    } else {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          lappend nets $net
        }
      }
      set nets [lsort -unique [concat $nets [nets_over [access_box $inst]]]]
    }
    foreach net $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    set violations [trial_route $route_options]
    set left [llength [dict get [trunk_strays $inst] $name]]
    set taken [expr {$left == 0 && $violations == 0}]
    puts $report [format "%-28s %6s %6d %6d %8d %10d  %s" $name $try_orient $shift [llength $nets] $left $violations \
      [expr {$taken ? "kept" : "taken back"}]]
    flush $report
    if {$taken} {
      trial_end 1
      incr mended
      if {$shift != 0 || $try_orient ne $orient} {
        incr moved
      }
      set kept 1
      break
    }
    trial_end 0
  }
  if {!$kept} {
    puts $report "  $name: no try left it clean"
  }
}
global_route -end_incremental

# ----------------------------------------------------------------------------
# Rule check and timing after
# ----------------------------------------------------------------------------

detailed_route -check_only -output_drc $out/route_check.rpt {*}$route_options
set markers [regexp -all -line {^\s*violation type} [exec cat $out/route_check.rpt]]
set antennas [check_antennas -report_file $out/antenna.rpt]
set faults [wiring_faults]

extract_parasitics -for_timing -ext_model_file $::env(EXTRACTION)
read_constraints
set setup_after [scene_slack ss max]
set hold_after  [scene_slack ff min]
set left [dict size [trunk_strays]]

puts $report ""
puts $report [format "%-26s %8s %8s" {} before after]
puts $report [format "%-26s %8.1f %8.1f" setup_ss_worst_slack_ps $setup_before $setup_after]
puts $report [format "%-26s %8.1f %8.1f" hold_ff_worst_slack_ps $hold_before $hold_after]
puts $report [format "%-26s %8d %8d" cells_with_stray_shapes [dict size $strays] $left]
puts $report [format "%-26s %8d" cells_mended $mended]
puts $report [format "%-26s %8d" cells_moved $moved]
puts $report [format "%-26s %8d" router_markers $markers]
puts $report [format "%-26s %8d" antenna_violations $antennas]
puts $report [format "%-26s %8d" wiring_faults $faults]
close $report
puts [exec cat $out/trunk_access.rpt]

if {[catch {check_placement -verbose} message]} {
  fail "placement is not legal after the trunk ECO: $message"
}
if {$markers > 0 || $antennas > 0 || $faults > 0} {
  fail "$markers router markers, $antennas antenna violations and $faults wiring faults after the trunk ECO"
}
if {$setup_after < 0 || $hold_after < 0} {
  fail "timing misses after the trunk ECO: setup at SS $setup_after ps, hold at FF $hold_after ps"
}

save_stage
