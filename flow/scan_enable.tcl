# ============================================================================
# scan_enable.tcl
# Buffer tree of the scan enable, clustered by location
# ============================================================================

source flow/util.tcl

set ::scan_en_free 1
load_stage

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set port  [$block findBTerm $::env(SCAN_ENABLE)]
set net   [$port getNet]

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

# Splits {item x y} entries into groups of at most size items and at most
# span across (in database units, 0 for any) by halving each group across
# its longer side. A top's strips lie far apart, and the span keeps a group
# to one of them.
proc cluster_by_location {entries size span} {
  set count [llength $entries]
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count <= $size && ($span == 0 || max($width, $height) <= $span) || $count == 1} {
    return [list $entries]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $entries]
  set groups [expr {max(2, int(ceil(double($count) / $size)))}]
  set split  [expr {int(round(double($count) * ($groups / 2) / $groups))}]
  return [concat [cluster_by_location [lrange $sorted 0 [expr {$split - 1}]] $size $span] \
                 [cluster_by_location [lrange $sorted $split end] $size $span]]
}

# The load nearest to the mean place of a group. A driver put there stands
# among the loads, never on a macro between them.
proc cluster_centre {cluster} {
  set sum_x 0
  set sum_y 0
  foreach entry $cluster {
    lassign $entry item x y
    incr sum_x $x
    incr sum_y $y
  }
  set mean_x [expr {$sum_x / [llength $cluster]}]
  set mean_y [expr {$sum_y / [llength $cluster]}]
  set best {}
  foreach entry $cluster {
    lassign $entry item x y
    set distance [expr {abs($x - $mean_x) + abs($y - $mean_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $x $y]
    }
  }
  return [lrange $best 1 2]
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# The enable's loads: scan pins of the flops, test enables of the clock
# gates and, at the top, the partitions' own enable pins
set sinks {}
foreach iterm [$net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  lappend sinks [list $iterm $x $y]
}
puts "scan enable sinks: [llength $sinks]"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# Leaves first, then each level of drivers clustered in turn, up to one
# root. Every driver stands amid its loads, the root too, so that only the
# port's wire and the few nets of the upper levels are long.
set level_cells  $::env(SCAN_ENABLE_CELLS)
set level_fanout $::env(SCAN_ENABLE_FANOUT)
set level_span   $::env(SCAN_ENABLE_SPAN)
set core   [$block getCoreArea]
set level  0
set buffers 0
set loads $sinks
while {[llength $loads] > 1 && $level < [llength $level_cells]} {
  set master [[ord::get_db] findMaster [lindex $level_cells $level]]
  set fanout [lindex $level_fanout $level]
  set span [expr {round([lindex $level_span $level] * $dbu)}]
  if {$level == [llength $level_cells] - 1} {
    set clusters [list $loads]
  } else {
    set clusters [cluster_by_location $loads $fanout $span]
  }
  set drivers {}
  set index 0
  foreach cluster $clusters {
    set name "scan_enable_l${level}_$index"
    set inst [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "${name}_net"]
    foreach entry $cluster {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $output
    }
    lassign [cluster_centre $cluster] x y
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $output
      } elseif {[$iterm isInputSignal]} {
        $iterm connect $net
        lappend drivers [list $iterm $x $y]
      }
    }
    incr index
    incr buffers
  }
  puts [format "level %d: %d x %s, up to %d loads each" $level [llength $clusters] [$master getName] \
    [tcl::mathfunc::max {*}[lmap cluster $clusters {llength $cluster}]]]
  set loads $drivers
  incr level
}

# Repairs would rebuild the wide lower levels as chains, so they are kept
# off them. The few long nets of the upper levels stay open to repair,
# which puts repeaters on them.
foreach inst [$block getInsts] {
  if {[regexp {^scan_enable_l([0-9]+)_} [$inst getName] -> level] &&
      $level < $::env(SCAN_ENABLE_FIXED_LEVELS)} {
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
  }
}

estimate_parasitics -placement
report_scan_enable_tree $::env(FLOW_OUT)/scan_enable.rpt

save_stage -placed
