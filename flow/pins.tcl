# ============================================================================
# pins.tcl
# Port placement by side, span and order
# ============================================================================

source flow/util.tcl

load_stage

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Ports by name
# ----------------------------------------------------------------------------

proc port_key {name} {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    return [list $base $bit]
  }
  return [list $name 0]
}

set ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  lappend ports [$bterm getName]
}

# ----------------------------------------------------------------------------
# Tracks of each side
# ----------------------------------------------------------------------------

set blocked [dict create]
set side_layer [dict create \
  south $::env(PIN_LAYER_V) north $::env(PIN_LAYER_V) \
  west  $::env(PIN_LAYER_H) east  $::env(PIN_LAYER_H)]

foreach side {south north west east} {
  set layer [$tech findLayer [dict get $side_layer $side]]
  set grid  [$block findTrackGrid $layer]
  if {$side in {south north}} {
    set all [$grid getGridX]
    set low [$core xMin]
    set high [$core xMax]
  } else {
    set all [$grid getGridY]
    set low [$core yMin]
    set high [$core yMax]
  }
  set inside {}
  foreach track $all {
    if {$track >= $low && $track <= $high} {
      lappend inside $track
    }
  }
  dict set tracks $side $inside
}

# A pin takes the free track nearest to its aim, keeping PIN_TRACK_STEP
# tracks between pins on the same side.
proc take_track {side aim} {
  global tracks blocked
  set list  [dict get $tracks $side]
  set last  [expr {[llength $list] - 1}]
  set first [lindex $list 0]
  set pitch [expr {double([lindex $list 1] - $first)}]
  set step  $::env(PIN_TRACK_STEP)
  set near  [expr {max(0, min($last, round(($aim - $first) / $pitch)))}]
  for {set offset 0} {$offset <= $last} {incr offset} {
    foreach index [list [expr {$near - $offset}] [expr {$near + $offset}]] {
      if {$index < 0 || $index > $last || [dict exists $blocked $side,$index]} {
        continue
      }
      for {set near_index [expr {$index - $step + 1}]} {$near_index < $index + $step} {incr near_index} {
        dict set blocked $side,$near_index 1
      }
      return [lindex $list $index]
    }
  }
  fail "no free track left on the $side side"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set depth  $::env(PIN_DEPTH)
set placed {}

foreach entry $::env(PIN_PLAN) {
  lassign $entry side start end patterns
  set group {}
  foreach pattern $patterns {
    # A pattern NAME[LOW:HIGH] takes that range of a bus
    set range {}
    if {[regexp {^(.*)\[(\d+):(\d+)\]$} $pattern -> base low high]} {
      set range [list $base $low $high]
    }
    set matched {}
    foreach port $ports {
      if {$port in $placed || $port in $group} {
        continue
      }
      if {$range eq ""} {
        set hit [string match $pattern $port]
      } else {
        lassign [port_key $port] port_base bit
        set hit [expr {$port_base eq [lindex $range 0] && $bit >= [lindex $range 1] && $bit <= [lindex $range 2]}]
      }
      if {$hit} {
        lappend matched $port
      }
    }
    set matched [lsort -command {apply {{a b} {
      lassign [port_key $a] base_a bit_a
      lassign [port_key $b] base_b bit_b
      if {$base_a ne $base_b} {
        return [string compare $base_a $base_b]
      }
      return [expr {$bit_a - $bit_b}]
    }}} $matched]
    if {[llength $matched] == 0} {
      fail "pin plan: $pattern matches no port"
    }
    lappend group {*}$matched
  }

  # A span may name an instance: the pins then face that instance
  if {[string is double $start]} {
    set edge $core
  } else {
    set facing [$block findInst $start]
    if {$facing eq "NULL"} {
      fail "pin plan: no instance $start"
    }
    set edge [$facing getBBox]
    set start 0.0
    set end 1.0
  }
  if {$side in {south north}} {
    set low [$edge xMin]
    set span [$edge dx]
  } else {
    set low [$edge yMin]
    set span [$edge dy]
  }
  set count [llength $group]
  set index 0
  foreach port $group {
    if {$count == 1} {
      set fraction [expr {($start + $end) / 2.0}]
    } else {
      set fraction [expr {$start + ($end - $start) * ($index + 0.5) / $count}]
    }
    set track [take_track $side [expr {$low + $fraction * $span}]]
    set position [expr {double($track) / $dbu}]
    set layer [dict get $side_layer $side]
    switch $side {
      south {
        place_pin -pin_name $port -layer $layer -pin_size [list $::env(PIN_WIDTH) $depth] \
          -location [list $position [expr {[$die yMin] / double($dbu) + $depth / 2.0}]]
      }
      north {
        place_pin -pin_name $port -layer $layer -pin_size [list $::env(PIN_WIDTH) $depth] \
          -location [list $position [expr {[$die yMax] / double($dbu) - $depth / 2.0}]]
      }
      west {
        place_pin -pin_name $port -layer $layer -pin_size [list $depth $::env(PIN_WIDTH)] \
          -location [list [expr {[$die xMin] / double($dbu) + $depth / 2.0}] $position]
      }
      east {
        place_pin -pin_name $port -layer $layer -pin_size [list $depth $::env(PIN_WIDTH)] \
          -location [list [expr {[$die xMax] / double($dbu) - $depth / 2.0}] $position]
      }
    }
    lappend placed $port
    incr index
  }
}

# ----------------------------------------------------------------------------
# Every port placed
# ----------------------------------------------------------------------------

set missing {}
foreach port $ports {
  if {$port ni $placed} {
    lappend missing $port
  }
}
if {[llength $missing] > 0} {
  fail "ports without a place in the pin plan: [lrange $missing 0 9]"
}

save_stage
