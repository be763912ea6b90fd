# ============================================================================
# check_floorplan.tcl
# Placed design and settings against the floorplan targets
# ============================================================================

source flow/util.tcl

set level $::env(FLOW_LEVEL)
set failures {}

proc miss {message} {
  global failures
  lappend failures $message
  puts "FLOORPLAN-MISS: $message"
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set targets [dict create \
  lrp_part {utilization 52 tolerance 1 aspect 1.30 top_layer M6 supply_layer M6 chain 300} \
  lrp_top  {utilization {} tolerance 1 aspect {} top_layer M7 supply_layer M9 chain 300 channel 12}]
set target [dict get $targets $level]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_physical
read_libraries
read_def $::env(CHECK_DEF)
read_constraints

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
set aspect [expr {double([$core dy]) / [$core dx]}]
puts [format "core %.2f x %.2f um, aspect %.3f, utilization %.2f%%" \
  [um [$core dx]] [um [$core dy]] $aspect $utilization]

set goal [dict get $target utilization]
if {$goal ne "" && abs($utilization - $goal) > [dict get $target tolerance]} {
  miss [format "utilization %.2f%% is not within %d +- %d points" \
    $utilization $goal [dict get $target tolerance]]
}
set goal [dict get $target aspect]
if {$goal ne "" && abs($aspect - $goal) > 0.01} {
  miss [format "core aspect %.3f is not %.2f" $aspect $goal]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set halo_x [expr {round($::env(MACRO_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_HALO_Y) * $dbu)}]

foreach inst $macros {
  set name [$inst getName]
  if {[$inst getOrient] ne $::env(MACRO_ORIENT)} {
    miss "macro $name is [$inst getOrient], not $::env(MACRO_ORIENT)"
  }
  set box [$inst getBBox]
  set low_x [expr {[$box xMin] - $halo_x}]
  set low_y [expr {[$box yMin] - $halo_y}]
  set high_x [expr {[$box xMax] + $halo_x}]
  set high_y [expr {[$box yMax] + $halo_y}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $high_x && $low_x < [$row_box xMax] &&
        [$row_box yMin] < $high_y && $low_y < [$row_box yMax]} {
      miss "row [$row getName] lies inside the keep-out of macro $name"
      break
    }
  }
}

# Partition columns: row 2k south and 2k+1 north in column k, west to east,
# each with its channel on the west side
if {$level eq "lrp_part"} {
  set by_row [dict create]
  foreach inst $macros {
    if {[regexp $::env(MACRO_ROW_REGEXP) [string map {\\ ""} [$inst getName]] -> row]} {
      dict set by_row $row $inst
    } else {
      miss "macro [$inst getName] has no row in its name"
    }
  }
  set west [$core xMin]
  for {set column 0} {$column < [dict size $by_row] / 2} {incr column} {
    set south [dict get $by_row [expr {2 * $column}]]
    set north [dict get $by_row [expr {2 * $column + 1}]]
    set south_box [$south getBBox]
    set north_box [$north getBBox]
    if {[$south_box yMax] > [$north_box yMin] || [$south_box xMin] != [$north_box xMin]} {
      miss "column $column: row [expr {2 * $column}] is not right under row [expr {2 * $column + 1}]"
    }
    set channel [um [expr {[$south_box xMin] - $west}]]
    if {$channel < $::env(MACRO_CHANNEL_MIN)} {
      miss [format "column %d: channel of %.2f um is under %.2f um" $column $channel $::env(MACRO_CHANNEL_MIN)]
    }
    set west [$south_box xMax]
  }
}

# Top: partitions in a row, west to east, on one height, with channels of at
# most the target between them
if {$level eq "lrp_top"} {
  set parts {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $::env(PART_NAME)} {
      regexp {(\d+)} [$inst getName] -> index
      lappend parts [list $index $inst]
    }
  }
  set parts [lsort -integer -index 0 $parts]
  if {[llength $parts] != 4} {
    miss "found [llength $parts] partitions, not 4"
  }
  set previous {}
  foreach entry $parts {
    set box [[lindex $entry 1] getBBox]
    if {$previous ne ""} {
      set channel [um [expr {[$box xMin] - [$previous xMax]}]]
      if {$channel < 0 || $channel > [dict get $target channel]} {
        miss [format "channel of %.2f um west of partition %d" $channel [lindex $entry 0]]
      }
      if {[$box yMin] != [$previous yMin]} {
        miss "partition [lindex $entry 0] is not level with its west neighbour"
      }
    }
    set previous $box
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc side_of {box} {
  set die [[ord::get_db_block] getDieArea]
  set distances [list \
    south [expr {[$box yMin] - [$die yMin]}] \
    north [expr {[$die yMax] - [$box yMax]}] \
    west  [expr {[$box xMin] - [$die xMin]}] \
    east  [expr {[$die xMax] - [$box xMax]}]]
  set best {}
  set nearest 1e30
  foreach {side distance} $distances {
    if {$distance < $nearest} {
      set best $side
      set nearest $distance
    }
  }
  return $best
}

set top_level [[$tech findLayer [dict get $target top_layer]] getRoutingLevel]
set supply_level [[$tech findLayer [dict get $target supply_layer]] getRoutingLevel]

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer_level [[$box getTechLayer] getRoutingLevel]
      if {$supply && $layer_level > $supply_level} {
        miss "supply pin $name is on [[$box getTechLayer] getName], above [dict get $target supply_layer]"
      }
      if {!$supply && $layer_level > $top_level} {
        miss "pin $name is on [[$box getTechLayer] getName], above [dict get $target top_layer]"
      }
    }
  }
  if {$supply} {
    continue
  }
  set wanted {}
  foreach entry $::env(PIN_PLAN) {
    foreach pattern [lindex $entry 3] {
      if {$wanted ne ""} {
        break
      }
      if {[regexp {^(.*)\[(\d+):(\d+)\]$} $pattern -> base low high]} {
        if {[regexp {^(.*)\[(\d+)\]$} $name -> port_base bit] &&
            $port_base eq $base && $bit >= $low && $bit <= $high} {
          set wanted [lindex $entry 0]
        }
      } elseif {[string match $pattern $name]} {
        set wanted [lindex $entry 0]
      }
    }
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    miss "port $name has no pin"
    continue
  }
  set actual [side_of [lindex [[lindex $pins 0] getBoxes] 0]]
  if {$wanted eq ""} {
    miss "port $name has no side in the pin plan"
  } elseif {$actual ne $wanted} {
    miss "port $name is on the $actual side, not $wanted"
  }
}

if {$::env(MAX_ROUTING_LAYER) ne [dict get $target top_layer]} {
  miss "routing layers end at $::env(MAX_ROUTING_LAYER), not [dict get $target top_layer]"
}
if {$::env(MIN_ROUTING_LAYER) ni {M1 M2}} {
  miss "routing layers start at $::env(MIN_ROUTING_LAYER)"
}
foreach wire_net [$block getNets] {
  if {![$wire_net isSpecial]} {
    continue
  }
  foreach swire [$wire_net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $supply_level} {
        miss "supply net [$wire_net getName] has wires on [$layer getName]"
        break
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set clock_of [dict create]
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -cells] {
    dict set clock_of [[sta::sta_to_db_inst $cell] getName] [get_name $clock]
  }
}

# The level's own chains, by the scan input that starts each; inputs that
# feed a partition belong to the partition's check
set chains 0
foreach domain $::env(SCAN_DOMAINS) {
  lassign $domain domain_clock first count
  for {set index $first} {$index < $first + $count} {incr index} {
    set bterm [$block findBTerm "$::env(SCAN_IN)\[$index\]"]
    if {$bterm eq "NULL"} {
      miss "no scan input $index"
      continue
    }
    set net [$bterm getNet]
    set length 0
    set clocks {}
    set last {}
    set ended 0
    while {$net ne "NULL" && !$ended && $length <= 100000} {
      foreach out [$net getBTerms] {
        if {[$out getName] eq "$::env(SCAN_OUT)\[$index\]"} {
          set ended 1
        }
      }
      set next "NULL"
      if {!$ended} {
        foreach iterm [$net getITerms] {
          if {[[$iterm getMTerm] getName] eq "SI"} {
            set inst [$iterm getInst]
            set last [$inst getName]
            incr length
            if {[dict exists $clock_of $last]} {
              set clock [dict get $clock_of $last]
              if {$clock ni $clocks} {
                lappend clocks $clock
              }
            }
            set next [[$inst findITerm QN] getNet]
            break
          }
        }
      }
      set net $next
    }
    incr chains
    if {!$ended} {
      miss "chain $index does not reach scan output $index"
    }
    if {$length > [dict get $target chain]} {
      miss "chain $index holds $length flops, over [dict get $target chain]"
    }
    if {$clocks ne [list $domain_clock]} {
      miss "chain $index runs on the clocks {$clocks}, not $domain_clock alone"
    }
    if {[string match $::env(SCAN_NO_END) $last]} {
      miss "chain $index ends on the synchronizer stage $last"
    }
  }
}
puts "scan chains traced: $chains"

if {$::env(SCAN_MAX_LENGTH) > [dict get $target chain]} {
  miss "the scan setting allows chains of $::env(SCAN_MAX_LENGTH) flops"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $failures] > 0} {
  puts "FLOORPLAN-FAIL: $level, [llength $failures] misses"
  exit 1
}
puts "FLOORPLAN-PASS: $level"
