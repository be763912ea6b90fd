# ============================================================================
# macros.tcl
# Macro placement by the level's plan
# ============================================================================

source flow/util.tcl

load_stage

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_left   [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]

set grid_x $::env(MACRO_GRID_X)
set grid_y $::env(MACRO_GRID_Y)

proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Macros of a master, ordered by the first number in their names
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp $::env(MACRO_ROW_REGEXP) $name -> index]} {
      fail "macro $name has no index in its name"
    }
    lappend found [list $index $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

set placed {}
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr count
  }
}
if {$count != $::env(MACRO_COUNT)} {
  fail "found $count macros, expected $::env(MACRO_COUNT)"
}

switch $::env(MACRO_PLAN) {

  columns {
    # Column k holds row 2k south and row 2k+1 north. Each memory sits at the
    # east side of its column, so its channel lies on its west side, next to
    # its pins.
    set macros [macros_of $::env(MACRO_NAMES)]
    set columns [expr {[llength $macros] / 2}]
    set column_pitch [expr {($core_right - $core_left) / $columns}]
    set row 0
    foreach inst $macros {
      lassign [macro_size $inst] width height
      set column [expr {$row / 2}]
      set x [snap [expr {$core_left + ($column + 1) * $column_pitch - $width}] $grid_x]
      if {$row % 2 == 0} {
        set y [expr {$core_bottom + $::env(MACRO_EDGE_MARGIN)}]
      } else {
        set y [expr {$core_top - $::env(MACRO_EDGE_MARGIN) - $height}]
      }
      place_macro -macro_name [$inst getName] -location [list $x [snap $y $grid_y]] \
        -orientation $::env(MACRO_ORIENT)
      lappend placed $inst
      incr row
    }
  }

  top {
    # Partitions in a row above the south strip, west to east
    set x [expr {$core_left + $::env(STRIP_WEST)}]
    set y [snap [expr {$core_bottom + $::env(STRIP_SOUTH)}] $::env(PART_GRID_Y)]
    foreach inst [macros_of $::env(PART_NAME)] {
      lassign [macro_size $inst] width height
      place_macro -macro_name [$inst getName] -location [list [snap $x $grid_x] $y] \
        -orientation $::env(MACRO_ORIENT)
      lappend placed $inst
      set x [expr {$x + $width + $::env(PART_CHANNEL)}]
    }

    # Ring memories along the north edge of the north strip, half on each
    # side of the scorer's gap at the middle, each with its pin channel on
    # its west side. The partitions' north pins feed wide buses along the
    # strip right above them, which keeps the lower part of the strip free.
    set memories [macros_of $::env(RAM_NAME)]
    set half [expr {[llength $memories] / 2}]
    set middle [expr {($core_left + $core_right) / 2}]
    set index 0
    foreach inst $memories {
      lassign [macro_size $inst] width height
      set pitch [expr {$width + $::env(RAM_CHANNEL)}]
      if {$index < $half} {
        set x [expr {$middle - $::env(SCORER_GAP) / 2 - ($half - $index) * $pitch + $::env(RAM_CHANNEL)}]
      } else {
        set x [expr {$middle + $::env(SCORER_GAP) / 2 + ($index - $half) * $pitch + $::env(RAM_CHANNEL)}]
      }
      set y [expr {$core_top - $::env(RAM_TOP_MARGIN) - $height}]
      place_macro -macro_name [$inst getName] -location [list [snap $x $grid_x] [snap $y $grid_y]] \
        -orientation $::env(MACRO_ORIENT)
      lappend placed $inst
      incr index
    }
  }

  default {
    fail "unknown macro plan $::env(MACRO_PLAN)"
  }
}

foreach inst $placed {
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Legality
# ----------------------------------------------------------------------------

if {[llength $placed] != $count} {
  fail "the plan placed [llength $placed] of $count macros"
}

set boxes {}
foreach inst $placed {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] lies outside the core"
  }
  if {[$inst getOrient] ne $::env(MACRO_ORIENT)} {
    fail "macro [$inst getName] has orientation [$inst getOrient]"
  }
  foreach other $boxes {
    if {[$box xMin] < [lindex $other 2] && [lindex $other 0] < [$box xMax] &&
        [$box yMin] < [lindex $other 3] && [lindex $other 1] < [$box yMax]} {
      fail "macro [$inst getName] overlaps another macro"
    }
  }
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

save_stage
