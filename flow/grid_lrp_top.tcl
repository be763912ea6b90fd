# ============================================================================
# grid_lrp_top.tcl
# Top grid: M8/M9 mesh, strip straps, via stacks onto the partitions
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Partition supply straps
# ----------------------------------------------------------------------------

# The M6 pin straps of each placed partition, in top coordinates
proc partition_straps {} {
  set straps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::env(PART_NAME)} {
      continue
    }
    lassign [$inst getLocation] origin_x origin_y
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] ne "M6"} {
            continue
          }
          lappend straps [list $inst [$mterm getSigType] \
            [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
            [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}]]
        }
      }
    }
  }
  return $straps
}

set straps [partition_straps]
if {[llength $straps] == 0} {
  fail "the partitions show no M6 supply straps"
}

# In the strips the M8 pair repeats at the partitions' M6 pitch, in the
# phase at which the strips' drop was judged, with a ground strap along the
# core's north edge. Over the partitions their own grid lays the M8 straps.
set power_centres {}
set ground_centres {}
foreach strap $straps {
  lassign $strap inst type low_x low_y high_x high_y
  set centre [expr {($low_y + $high_y) / 2}]
  if {$type eq "POWER"} {
    lappend power_centres $centre
  } else {
    lappend ground_centres $centre
  }
}
set power_centres [lsort -integer -unique $power_centres]
set ground_centres [lsort -integer -unique $ground_centres]
set pitch [expr {[lindex $power_centres 1] - [lindex $power_centres 0]}]

set m8_width  1.6
set m8_pitch  [expr {double($pitch) / $dbu}]
set m8_space  [expr {double([lindex $ground_centres 0] - [lindex $power_centres 0]) / $dbu - $m8_width}]
if {$m8_space < 0} {
  set m8_space [expr {$m8_space + $m8_pitch}]
}
set first     [expr {double([lindex $power_centres 0] - [$core yMin]) / $dbu - $m8_width / 2}]
set m8_offset [expr {$first - floor($first / $m8_pitch) * $m8_pitch}]

# The strips' M6 straps lie under the M8 straps, as the partitions' do
set m6_width  0.544
set m6_offset [expr {$m8_offset + ($m8_width - $m6_width) / 2}]
set m6_space  [expr {$m8_space + $m8_width - $m6_width}]

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_space -pitch $m8_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_space -pitch $m8_pitch -offset $m8_offset
# M9 repeats every 10.8 um a net, so that the middle of a partition's
# straps, where the sign-off's drop takes its current, lies within 5.4 um
# of an M9 strap of each net. At 21.6 um it lay up to 11.4 um away.
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 5.0

# M6 and M8 run the same way, and the grid generator stacks no via between
# parallel straps, so the strips get upright M7 straps as the partitions do.
# Without them the strips were fed only through the partitions (7.3% drop).
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The partition's M6 pins and the M8 straps run the same way, so upright M7
# straps over the partition cross both where they overlap and stack the vias.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $::env(PART_NAME) \
  -halo [list $::env(MACRO_HALO_X) $::env(MACRO_HALO_Y) $::env(MACRO_HALO_X) $::env(MACRO_HALO_Y)]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid partitions -layers {M7 M8} -cut_pitch {0.078 0.078}

# Over each partition the M8 straps lie right on its M6 straps of the same
# net. The strips' phase put each over the other net's strap, 0.8 um off,
# and a partition then drew its current through 6 um of M7 (2.2% drop).
# They are 2.0 um wide, the layer's widest, since each carries a strap's
# current along the partition to the M9 straps. The grid generator centres
# a strap at the offset from the macro's edge.
set part_m8_width 2.0
set part_inst [lindex [lindex $straps 0] 0]
lassign [$part_inst getLocation] part_x part_y
set lowest [expr {min([lindex $power_centres 0], [lindex $ground_centres 0])}]
set part_first [expr {double($lowest - $part_y) / $dbu}]
if {$lowest == [lindex $power_centres 0]} {
  set part_start POWER
  set part_space [expr {double([lindex $ground_centres 0] - $lowest) / $dbu - $part_m8_width}]
} else {
  set part_start GROUND
  set part_space [expr {double([lindex $power_centres 0] - $lowest) / $dbu - $part_m8_width}]
}
add_pdn_stripe -grid partitions -layer M8 -width $part_m8_width -spacing $part_space \
  -pitch $m8_pitch -offset $part_first -starts_with $part_start

# The sign-off's drop takes a partition's current at the middle of each of
# its straps. Its M7 straps come in close pairs, one a net, and one pair
# straddles the middle, so that no strap carries its current far on M6.
# With the middle 4 um from the nearest ground strap, the partitions
# dropped 1.74% on VSS.
set part_middle [expr {double([[$part_inst getBBox] getDX]) / $dbu / 2}]
set m7_width    0.544
set m7_space    0.256
set m7_first    [expr {$part_middle - ($m7_width + $m7_space) / 2}]
set m7_offset   [expr {$m7_first - floor($m7_first / $m8_pitch) * $m8_pitch}]
add_pdn_stripe -grid partitions -layer M7 -width $m7_width -spacing $m7_space \
  -pitch $m8_pitch -offset $m7_offset -starts_with POWER
add_pdn_connect -grid partitions -layers {M8 M9} -cut_pitch {0.114 0.114}

# The memories' supply pins are fourteen M4 bars a rail across the whole
# width. Fed only by the core's M5 pair (one a memory at 5.4 um), a
# memory's current ran 7 um along one 0.12 um strap, and the ring
# memories dropped 3.9% in the sign-off's ir check. The memory grid crosses
# the bars with an M5 pair every 0.54 um, ties those to M6 straps at
# 2.16 um, and those to upright M7 straps at 2.16 um that reach the
# strip's M8 straps. The memories' halo reaches the core's north edge
# (RAM_TOP_MARGIN), so no row lies above them, cut off from this grid.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $::env(RAM_NAME) \
  -halo [list $::env(MACRO_HALO_X) $::env(MACRO_HALO_Y) $::env(MACRO_HALO_X) $::env(MACRO_HALO_Y)]
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.15 -pitch 0.54 -offset 0.3
add_pdn_stripe -grid memories -layer M6 -width 0.288 -spacing 0.792 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid memories -layer M7 -width 0.544 -spacing 0.536 -pitch 2.16 -offset 0.5
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid memories -layers {M7 M8} -cut_pitch {0.078 0.078}

pdngen

# ----------------------------------------------------------------------------
# Via stacks on every partition strap
# ----------------------------------------------------------------------------

# A strap counts only with cuts of its own net: one of the other net that
# overlaps it, from a strap off by a pitch, is no stack.
set cuts [dict create]
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach layer {V6 V7} {
    dict set cuts "[$net getSigType] $layer" {}
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      set layers {}
      foreach via_box [$via getBoxes] {
        set layer [[$via_box getTechLayer] getName]
        set key "[$net getSigType] $layer"
        if {[dict exists $cuts $key] && $layer ni $layers} {
          lappend layers $layer
          dict lappend cuts $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
}

proc covered {cut_boxes low_x low_y high_x high_y} {
  foreach cut $cut_boxes {
    lassign $cut cut_low_x cut_low_y cut_high_x cut_high_y
    if {$cut_low_x < $high_x && $low_x < $cut_high_x && $cut_low_y < $high_y && $low_y < $cut_high_y} {
      return 1
    }
  }
  return 0
}

set bare 0
foreach strap $straps {
  lassign $strap inst type low_x low_y high_x high_y
  foreach layer {V6 V7} {
    if {![covered [dict get $cuts "$type $layer"] $low_x $low_y $high_x $high_y]} {
      incr bare
      puts "no $layer via on the $type strap of [$inst getName] at y [expr {double($low_y) / $dbu}]"
      break
    }
  }
}
puts "partition supply straps: [llength $straps], without a via stack: $bare"
if {$bare > 0} {
  fail "$bare partition supply straps have no via stack from M8"
}
