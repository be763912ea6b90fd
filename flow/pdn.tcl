# ============================================================================
# pdn.tcl
# Power grid of the level and its connection checks
# ============================================================================

source flow/util.tcl

load_stage

source $::env(GRID_SCRIPT)

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$mterm getSigType]} {
      incr loose
      puts "supply pin [$inst getName]/[$mterm getName] is not on its supply net"
    }
  }
}
if {$loose > 0} {
  fail "$loose supply pins are not connected"
}

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "grid of $net: $message"
  }
}

# ----------------------------------------------------------------------------
# Clock ports on the trunk layers
# ----------------------------------------------------------------------------

# A clock port is a root of its tree, so its pin moves onto the lowest trunk
# layer that runs across its edge (CLOCK_PIN_LAYERS), at the track nearest
# to its place that stays 0.3 um clear of that layer's straps for 20 um into
# the die. The partition's clock pin already lies on its trunk layer.
set tech [ord::get_db_tech]
set dbu  [$block getDbUnitsPerMicron]
set die  [$block getDieArea]
set clear [expr {round(0.3 * $dbu)}]
set reach [expr {round(20.0 * $dbu)}]
set clock_pins [expr {[info exists ::env(CLOCK_PIN_LAYERS)] ? $::env(CLOCK_PIN_LAYERS) : {}}]
foreach {port layer_name} $clock_pins {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    fail "clock pin: no port $port"
  }
  set layer [$tech findLayer $layer_name]
  set box [$bterm getBBox]
  set upright [expr {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]}]
  set grid [$block findTrackGrid $layer]
  if {$upright} {
    set tracks [$grid getGridX]
    set aim [expr {([$box xMin] + [$box xMax]) / 2}]
    set south [expr {[$box yMin] == [$die yMin]}]
  } else {
    set tracks [$grid getGridY]
    set aim [expr {([$box yMin] + [$box yMax]) / 2}]
    set west [expr {[$box xMin] == [$die xMin]}]
  }

  # Straps of the layer near the edge
  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [$sbox getTechLayer] ne $layer} {
          continue
        }
        if {$upright} {
          set near [expr {$south ? [$sbox yMin] < [$die yMin] + $reach : [$sbox yMax] > [$die yMax] - $reach}]
          set span [list [$sbox xMin] [$sbox xMax]]
        } else {
          set near [expr {$west ? [$sbox xMin] < [$die xMin] + $reach : [$sbox xMax] > [$die xMax] - $reach}]
          set span [list [$sbox yMin] [$sbox yMax]]
        }
        if {$near} {
          lappend straps $span
        }
      }
    }
  }

  set best {}
  foreach track $tracks {
    set free 1
    foreach span $straps {
      if {$track > [lindex $span 0] - $clear && $track < [lindex $span 1] + $clear} {
        set free 0
        break
      }
    }
    if {$free && ($best eq {} || abs($track - $aim) < abs($best - $aim))} {
      set best $track
    }
  }
  if {$best eq {}} {
    fail "clock pin: no free $layer_name track for $port"
  }
  set width [$layer getWidth]
  set depth [expr {round($::env(PIN_DEPTH) * $dbu)}]
  if {$upright} {
    set size [list [expr {double($width) / $dbu}] [expr {double($depth) / $dbu}]]
    set y [expr {$south ? [$die yMin] + $depth / 2 : [$die yMax] - $depth / 2}]
    set location [list [expr {double($best) / $dbu}] [expr {double($y) / $dbu}]]
  } else {
    set size [list [expr {double($depth) / $dbu}] [expr {double($width) / $dbu}]]
    set x [expr {$west ? [$die xMin] + $depth / 2 : [$die xMax] - $depth / 2}]
    set location [list [expr {double($x) / $dbu}] [expr {double($best) / $dbu}]]
  }
  place_pin -pin_name $port -layer $layer_name -pin_size $size -location $location
  puts [format "clock pin %s on %s at %.3f um along its edge" $port $layer_name [expr {double($best) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Opening over the partition's clock pin
# ----------------------------------------------------------------------------

# The top's trunk layers start one layer above the partition's clock pin.
# The layer above the pin is kept free of the partition's wires over the
# pin (CLOCK_PIN_OPENING: port, layer, half width and depth in um), and the
# abstract leaves it open there, so that the top's via onto the pin stands
# inside the partition's outline.
if {[info exists ::env(CLOCK_PIN_OPENING)]} {
  lassign $::env(CLOCK_PIN_OPENING) port layer_name half_width depth
  set pin [[$block findBTerm $port] getBBox]
  set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set half_width [expr {round($half_width * $dbu)}]
  set depth [expr {round($depth * $dbu)}]
  if {[$pin yMin] != [$die yMin]} {
    fail "clock pin opening: $port is not on the south edge"
  }
  odb::dbObstruction_create $block [$tech findLayer $layer_name] \
    [expr {$centre - $half_width}] [$die yMin] [expr {$centre + $half_width}] [expr {[$die yMin] + $depth}]
  puts [format "clock pin opening on %s over %s, %.3f um wide" $layer_name $port [expr {2.0 * $half_width / $dbu}]]
}

save_stage
