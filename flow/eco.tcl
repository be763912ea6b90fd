# ============================================================================
# eco.tcl
# Timing ECO on the routed database
# ============================================================================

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

# Worst slack of a scene over its path groups, late or early, in ps, over
# the design or to one pin
proc scene_slack {scene delay args} {
  with_output_to_variable text [list report_checks -path_delay $delay -scenes $scene {*}$args -format slack_only -digits 3]
  set slacks [lmap {line slack} [regexp -all -inline -line {^\S.*?\s(-?[0-9]+\.[0-9]+)\s*$} $text] {set slack}]
  if {[llength $slacks] == 0} {
    fail "no $delay slack at $scene in: $text"
  }
  return [tcl::mathfunc::min {*}$slacks]
}

# Master and place of each cell, and the cells and places on each signal net
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
  }
  return $states
}

proc net_states {cells} {
  set states [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      lappend pins [list $name [[$iterm getMTerm] getName] [dict get $cells $name]]
    }
    dict set states [$net getName] [lsort $pins]
  }
  return $states
}

# ----------------------------------------------------------------------------
# Timing before the ECO
# ----------------------------------------------------------------------------

# Port budgets count from the clock arrivals, so the constraints are read
# again on the extracted wires, as the final stage reads them
read_routed_parasitics eco_before
read_constraints
set setup_before [scene_slack ss max]
set hold_before  [scene_slack ff min]
puts [format "before ECO: setup at SS %.1f ps, hold at FF %.1f ps" $setup_before $hold_before]

set cells_before [cell_states]
set nets_before  [net_states $cells_before]

set margin     [expr {double($::env(ECO_SETUP_MARGIN))}]
set hold_floor [expr {min($hold_before, double($::env(HOLD_MARGIN)))}]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

global_route -start_incremental

# Stronger drivers on slow trunk nets. The tree stage's step for this runs on
# estimated wires and is off at the top, where it moved the event-bus landing
# registers against their port budgets; routed, a leaf buffer's input at the
# end of a long trunk net can then read over the clock transition limit.
# Here each trunk net whose slowest load reads over ECO_CLOCK_SLEW ps at SS
# (0 for none), timed on its extracted wires, gets CLOCK_STRONG_CELL as its
# driver. A swap stands only while hold at FF stays at its floor and setup
# at SS at its margin, or as good as before where that was less.
proc trunk_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set name [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
  }
  return $worst
}

set clock_swaps 0
set clock_goal [expr {double($::env(ECO_CLOCK_SLEW))}]
if {$clock_goal > 0} {
  set strong_cell [[ord::get_db] findMaster $::env(CLOCK_STRONG_CELL)]
  if {$strong_cell eq "NULL"} {
    fail "no cell $::env(CLOCK_STRONG_CELL) in the libraries"
  }
  set setup_floor [expr {min($setup_before, double($::env(ECO_SETUP_MARGIN)))}]
  foreach name [trunk_nets] {
    set net [[ord::get_db_block] findNet $name]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]] ||
        [$driver getMaster] eq $strong_cell || [$driver isDoNotTouch]} {
      continue
    }
    set slew [trunk_load_slew $net]
    if {$slew <= $clock_goal} {
      continue
    }
    set old_master [$driver getMaster]
    $driver swapMaster $strong_cell
    set slew_after [trunk_load_slew $net]
    set hold [scene_slack ff min]
    set setup [scene_slack ss max]
    set kept [expr {$hold >= $hold_floor && $setup >= $setup_floor}]
    puts [format "ECO clock: %s drives %s, slowest load %.1f ps, %s to %s: %.1f ps, hold at FF %.1f ps, setup at SS %.1f ps, %s" \
      [$driver getName] $name $slew [$old_master getName] [$strong_cell getName] $slew_after $hold $setup \
      [expr {$kept ? "kept" : "taken back"}]]
    if {$kept} {
      incr clock_swaps
    } else {
      $driver swapMaster $old_master
    }
  }
}
puts "ECO clock drivers: $clock_swaps swapped on trunk nets over $clock_goal ps"

# Faster cells first, on the paths short of the margin. The repair below
# times a changed net by estimate until it is routed again, and takes its
# steps back where full timing then disagrees, so an edge input behind its
# hold buffers stays short. Such paths get the next faster threshold
# voltage one cell at a time, timed on their extracted wires. A swap
# stands only while hold at FF stays as good as it was, or at its margin.
with_output_to_variable text [list report_checks -path_delay max -scenes ss -slack_max $margin \
  -group_path_count 1000 -endpoint_path_count 1 -format end]
set endpoints [lmap {line pin} [regexp -all -inline -line {^(\S+) \(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+-?[0-9.]+} $text] {set pin}]
set faster {R L L SL}
set swapped 0
foreach endpoint $endpoints {
  with_output_to_variable text [list report_checks -path_delay max -scenes ss -to $endpoint]
  set stages [regexp -all -inline -line {^\s+[0-9.]+\s+[0-9.]+\s+[\^v] (\S+)/\S+ \((\S+_ASAP7_75t_)(R|L)\)$} $text]
  foreach {line name base vt} $stages {
    if {[scene_slack ss max -to $endpoint] >= $margin} {
      break
    }
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
      fail "no cell $name in the database"
    }
    set old_master [$inst getMaster]
    set new_name $base[dict get $faster $vt]
    set new_master [[ord::get_db] findMaster $new_name]
    set barred [expr {[$old_master isSequential] || $new_master eq "NULL" || [$inst isDoNotTouch]}]
    foreach pattern $::env(DONT_USE) {
      if {[string match $pattern $new_name]} {
        set barred 1
      }
    }
    if {$barred} {
      continue
    }
    $inst swapMaster $new_master
    if {[scene_slack ff min] < $hold_floor} {
      $inst swapMaster $old_master
      continue
    }
    incr swapped
  }
}
puts "ECO threshold swaps: $swapped on [llength $endpoints] endpoints short of $margin ps"

# The repair commands and their options are the layout tool's own
source $::env(ECO_REPAIR_HOOK)

# ----------------------------------------------------------------------------
# Legalize new and resized cells
# ----------------------------------------------------------------------------

set cells_repaired [cell_states]
set added 0
set resized 0
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
    continue
  }
  if {[lindex [dict get $cells_before $name] 0] ne [lindex [dict get $cells_repaired $name] 0]} {
    incr resized
    continue
  }
  if {[dict get $cells_before $name] eq [dict get $cells_repaired $name] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set removed 0
foreach name [dict keys $cells_before] {
  if {![dict exists $cells_repaired $name]} {
    incr removed
  }
}
puts "ECO cells: $added added, $resized resized, $removed removed"

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
draw_trunk_keepouts

if {[catch {check_placement -verbose} message]} {
  fail "placement is not legal after the ECO: $message"
}

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------

# Wires of the nets whose pins changed or moved are taken off, so that the
# router lays them anew from the updated guides
set nets_after [net_states [cell_states]]
set rerouted 0
dict for {name pins} $nets_after {
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins} {
    continue
  }
  set wire [[[ord::get_db_block] findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "ECO nets rerouted: $rerouted"

global_route -end_incremental
detailed_route -output_drc $out/route_drc.rpt {*}$route_options

# ----------------------------------------------------------------------------
# Rule check
# ----------------------------------------------------------------------------

detailed_route -check_only -output_drc $out/route_check.rpt {*}$route_options
set markers [regexp -all -line {^\s*violation type} [exec cat $out/route_check.rpt]]
set antennas [check_antennas -report_file $out/antenna.rpt]
puts "router markers: $markers, antenna violations: $antennas"

# ----------------------------------------------------------------------------
# Timing after the ECO
# ----------------------------------------------------------------------------

read_routed_parasitics eco_after
read_constraints
set setup_after [scene_slack ss max]
set hold_after  [scene_slack ff min]

set report [open $out/eco_summary.rpt w]
puts $report [format "%-24s %8s %8s" {} before after]
puts $report [format "%-24s %8.1f %8.1f" setup_ss_worst_slack_ps $setup_before $setup_after]
puts $report [format "%-24s %8.1f %8.1f" hold_ff_worst_slack_ps $hold_before $hold_after]
puts $report [format "%-24s %8d" cells_added $added]
puts $report [format "%-24s %8d" cells_resized $resized]
puts $report [format "%-24s %8d" cells_removed $removed]
puts $report [format "%-24s %8d" nets_rerouted $rerouted]
puts $report [format "%-24s %8d" router_markers $markers]
puts $report [format "%-24s %8d" antenna_violations $antennas]
close $report
puts [exec cat $out/eco_summary.rpt]

if {$markers > 0 || $antennas > 0} {
  fail "$markers router markers and $antennas antenna violations after the ECO"
}
if {$setup_after < 0 || $hold_after < 0} {
  fail "timing still misses after the ECO: setup at SS $setup_after ps, hold at FF $hold_after ps"
}

save_stage
