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

save_stage
