# ============================================================================
# cts.tcl
# Clock tree with its trunk on the upper layers
# ============================================================================

source flow/util.tcl

set ::scan_en_free 1
load_stage {ss ff}

# The platform's clock wire value is far above that of the trunk layers
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Memories off the tree
# ----------------------------------------------------------------------------

# The tree builder would put the memories on a tree of their own, clocked
# well before the registers. Their clock pins leave the clock net here and
# join the nearest leaf of the register tree once it is built. A memory
# whose clock comes through its own clock gate leaves with the gate: the
# gate's clock pin is taken off the net, and the gate later stands where the
# memory's leaf buffer would, beside the memory's clock pin.
set block [ord::get_db_block]
set memory_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_NAME)} {
    continue
  }
  set iterm [$inst findITerm $::env(SRAM_CLOCK_PIN)]
  set gate NULL
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set gate [$driver getInst]
    }
  }
  if {$gate eq "NULL"} {
    lappend memory_pins [list $iterm [[$iterm getNet] getName] NULL]
    $iterm disconnect
  } else {
    set gate_clock [$gate findITerm CLK]
    lappend memory_pins [list $iterm [[$gate_clock getNet] getName] $gate]
    $gate_clock disconnect
  }
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_TRUNK_LAYERS)

clock_tree_synthesis \
  -buf_list                 $::env(CLOCK_BUFFERS) \
  -root_buf                 $::env(CLOCK_ROOT) \
  -max_skew                 $::env(CTS_MAX_SKEW) \
  -max_slew                 $::env(CTS_MAX_SLEW) \
  -sink_clustering_size     $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
  -apply_ndr                root_only

# ----------------------------------------------------------------------------
# Memories onto the register tree
# ----------------------------------------------------------------------------

# A leaf net drives register clock pins
proc leaf_nets {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential] &&
          ![[[$iterm getInst] getMaster] isBlock]} {
        lappend leaves $net
        break
      }
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The net above the tree's buffers: the clock port's net or a clock gate's
proc tree_root {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] && ![string match INV* [[$inst getMaster] getName]]} {
      return [$net getName]
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
        break
      }
    }
  }
}

set leaves [leaf_nets]
if {[llength $leaves] == 0} {
  fail "the tree has no leaf nets"
}

# Arrival of each leaf at one of its registers
estimate_parasitics -placement
set scene [[lindex [sta::scenes] 0] name]
set leaf_arrivals {}
foreach net $leaves {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set arrival [clock_pin_arrival [get_pins $pin] $scene]
      if {$arrival ne ""} {
        dict set leaf_arrivals $net $arrival
      }
      break
    }
  }
}

# The median arrival of the leaves under each root net. Leaves behind the
# clock gates come a gate's delay later than those of the free tree, so the
# mean of all leaves can fall between the two groups with no leaf near it.
set root_arrivals [dict create]
dict for {net arrival} $leaf_arrivals {
  dict lappend root_arrivals [tree_root $net] $arrival
}
proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# The input net of a leaf buffer
proc leaf_parent {net} {
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return ""
  }
  foreach input [[$driver getInst] getITerms] {
    if {[$input isInputSignal]} {
      return [$input getNet]
    }
  }
  return ""
}

# The memory joins the nearest leaf of its own clock whose registers lie
# within CLOCK_MEMORY_WINDOW of that clock's median, so that it is clocked
# with the registers of its own branch. A parent net takes at most
# CLOCK_MEMORY_PER_PARENT memory branches (0 for no bound): four gates and
# their wires on one third-level net of the partition left 58 ps of clock
# transition at SS against 60 ps.
set per_parent $::env(CLOCK_MEMORY_PER_PARENT)
set parent_memories [dict create]
set memory_index 0
foreach entry $memory_pins {
  lassign $entry iterm old_net gate
  lassign [$iterm getAvgXY] found x y
  if {![dict exists $root_arrivals $old_net]} {
    fail "no leaf under $old_net for [[$iterm getInst] getName]"
  }
  set mean_arrival [median [dict get $root_arrivals $old_net]]
  set best ""
  set best_distance 0
  foreach net $leaves {
    if {[tree_root $net] ne $old_net || ![dict exists $leaf_arrivals $net]} {
      continue
    }
    if {abs([dict get $leaf_arrivals $net] - $mean_arrival) > $::env(CLOCK_MEMORY_WINDOW)} {
      continue
    }
    set driver [net_driver $net]
    set parent [leaf_parent $net]
    if {$driver eq "NULL" || $parent eq ""} {
      continue
    }
    if {$per_parent > 0 && [dict exists $parent_memories [$parent getName]] &&
        [dict get $parent_memories [$parent getName]] >= $per_parent} {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    fail "no leaf of $old_net within the window and the parent bound for [[$iterm getInst] getName]"
  }

  # A memory's clock pin weighs as much as a leaf's registers, so it gets a
  # leaf buffer of its own beside the chosen leaf's, on the same parent net
  set leaf_buffer [[net_driver $best] getInst]
  set parent [leaf_parent $best]
  dict incr parent_memories [$parent getName]

  # The memory's clock pin is driven by a leaf buffer of its own beside the
  # pin, as strong as the memory's pin load needs for the clock transition
  # limit. A memory with its own clock gate has the gate ahead of that
  # buffer: the gate alone, sized as a leaf buffer, left 77 ps (20-80%) at
  # the top's memory pins and 103 ps (10-90%) at its output, at SS.
  set unit [$block getDbUnitsPerMicron]
  set name "clkbuf_memory_[incr memory_index]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_MEMORY_BUFFER)] $name]
  set memory_net [odb::dbNet_create $block "${name}_net"]
  $memory_net setSigType CLOCK
  $buffer setLocation [expr {$x - 2 * $unit}] $y
  $buffer setPlacementStatus PLACED
  if {$gate ne "NULL"} {
    set gate_net [$iterm getNet]
    $gate swapMaster [[ord::get_db] findMaster $::env(CLOCK_MEMORY_GATE)]
    $gate setLocation [expr {$x - 4 * $unit - [[$gate getMaster] getWidth]}] $y
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] connect $parent
    $gate_net setSigType CLOCK
    $iterm disconnect
    set source $gate_net
    set through "through its gate [$gate getName] and $name"
  } else {
    set source $parent
    set through "by $name"
  }
  foreach buffer_pin [$buffer getITerms] {
    if {[$buffer_pin isInputSignal]} {
      $buffer_pin connect $source
    } elseif {[$buffer_pin isOutputSignal]} {
      $buffer_pin connect $memory_net
    }
  }
  $iterm connect $memory_net
  puts [format "%s clocked %s from %s, beside %s (%.1f ps, median %.1f ps), %.1f um away" \
    [[$iterm getInst] getName] $through [$parent getName] [$leaf_buffer getName] \
    [dict get $leaf_arrivals $best] $mean_arrival [expr {double($best_distance) / $unit}]]
}

# ----------------------------------------------------------------------------
# Stronger drivers on slow clock nets
# ----------------------------------------------------------------------------

# The builder's slew goal holds at its own estimate only. Routed, a memory
# gate at the end of a long parent net read 52 ps in the partition, and a
# trunk buffer's input 57 ps at the top, against 60 ps. A clock net above
# the leaves whose slowest load reads over CLOCK_STRONG_SLEW (0 for none)
# gets CLOCK_STRONG_CELL as its driver. Leaf nets keep their buffers: on
# them a stronger driver moved the registers of the edge rows against the
# port budgets, and cost the partition 4 ps of setup and 3 ps of hold. A
# stronger buffer loads the net above it more, so the search repeats until
# no net changes.
proc clock_net_slew {net} {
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

set strong_cell [[ord::get_db] findMaster $::env(CLOCK_STRONG_CELL)]
set leaf_names {}
foreach net [leaf_nets] {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend leaf_names [$net getName]
      break
    }
  }
}
for {set pass 1} {$::env(CLOCK_STRONG_SLEW) > 0 && $pass <= 4} {incr pass} {
  estimate_parasitics -placement
  set changed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getName] in $leaf_names} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] ||
        [[$driver getInst] getMaster] eq $strong_cell} {
      continue
    }
    set slew [clock_net_slew $net]
    if {$slew > $::env(CLOCK_STRONG_SLEW)} {
      puts [format "pass %d: %s drives %s at %.1f ps, %s to %s" $pass [[$driver getInst] getName] \
        [$net getName] $slew [[[$driver getInst] getMaster] getName] $::env(CLOCK_STRONG_CELL)]
      [$driver getInst] swapMaster $strong_cell
      incr changed
    }
  }
  if {!$changed} {
    break
  }
}

# ----------------------------------------------------------------------------
# Clock cells beside the grid's via stacks
# ----------------------------------------------------------------------------

# A row that ends beside a memory runs up to 5.2 um past its last M2 to M5
# via stack, and a clock cell there draws its current along the M1 and M2
# rails alone: a write gate's root at such a row end read the partition's
# worst drop (5.6 mV, 0.80% at 888 ps). Every cell that drives a clock net
# and lies farther than CLOCK_STACK_REACH um (0 for no bound) from the
# nearest stack foot on either rail of its row moves onto that stack.
proc stack_feet {} {
  set feet [dict create]
  foreach name {VDD VSS} {
    set net [[ord::get_db_block] findNet $name]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {[[$via getBottomLayer] getName] eq "M2"} {
          dict lappend feet [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      }
    }
  }
  return $feet
}

proc nearest_foot {feet y x} {
  set best ""
  set tolerance [expr {[[ord::get_db_block] getDbUnitsPerMicron] / 20}]
  dict for {rail_y xs} $feet {
    if {abs($rail_y - $y) > $tolerance} {
      continue
    }
    foreach foot_x $xs {
      if {$best eq "" || abs($foot_x - $x) < abs($best - $x)} {
        set best $foot_x
      }
    }
  }
  return $best
}

set reach [expr {round($::env(CLOCK_STACK_REACH) * [$block getDbUnitsPerMicron])}]
if {$reach > 0} {
  set feet [stack_feet]
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set target ""
    foreach rail_y [list [$box yMin] [$box yMax]] {
      set foot [nearest_foot $feet $rail_y $x]
      if {$foot ne "" && abs($foot - $x) > $reach && ($target eq "" || abs($foot - $x) > abs($target - $x))} {
        set target $foot
      }
    }
    if {$target ne ""} {
      puts [format "%s moved %.2f um onto the stack at x %.2f um" [$inst getName] \
        [expr {double($target - $x) / [$block getDbUnitsPerMicron]}] [expr {double($target) / [$block getDbUnitsPerMicron]}]]
      $inst setLocation [expr {[$box xMin] + $target - $x}] [$box yMin]
      incr moved
    }
  }
  puts "clock cells moved onto a via stack: $moved"
}

detailed_placement
if {[catch {check_placement -verbose} message]} {
  fail "placement is not legal after the tree: $message"
}

# Port budgets follow the built tree from here on
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

report_cts -out_file $::env(FLOW_OUT)/cts.rpt
report_clock_tree $::env(FLOW_OUT)/clock_tree.rpt

save_stage -placed
