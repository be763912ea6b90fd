# ============================================================================
# taps.tcl
# Macro keep-outs, end caps and well taps
# ============================================================================

source flow/util.tcl

load_stage

tapcell \
  -distance       $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master  $::env(TAP_CELL) \
  -halo_width_x   $::env(MACRO_HALO_X) \
  -halo_width_y   $::env(MACRO_HALO_Y)

# ----------------------------------------------------------------------------
# Rows without taps
# ----------------------------------------------------------------------------

# Row pieces that the cutter leaves too short for a tap would take cells that
# no tap covers, so each row must hold at least one tap.
set block [ord::get_db_block]
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TAP_CELL)} {
    lassign [$inst getLocation] x y
    dict lappend taps_by_row $y $x
  }
}
set bare 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {!$found} {
    incr bare
    puts "row [$row getName] has no tap"
  }
}
if {$bare > 0} {
  fail "$bare rows have no tap"
}

save_stage
