# ============================================================================
# util.tcl
# Loading, checks and checkpoints shared by the stages
# ============================================================================

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# One corner, SS, unless the stage names more. With several, each corner
# is a scene of its own mode, and read_constraints reads the SDC into each
# mode: the timer keeps derates per mode, so a fast scene in the slow
# corner's mode would be timed with the slow corner's derates.
proc read_libraries {{corners ss}} {
  if {$corners eq "ss"} {
    foreach lib [corner_libs ss] {
      read_liberty $lib
    }
    return
  }
  foreach corner $corners {
    foreach lib [corner_libs $corner] {
      read_liberty $lib
    }
  }
  set ::flow_corners $corners
}

proc corner_libs {corner} {
  switch $corner {
    ss      { return [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] }
    tt      { return [concat $::env(TYPICAL_LIBS) $::env(MACRO_LIBS_TT)] }
    ff      { return [concat $::env(FAST_LIBS) $::env(MACRO_LIBS_FF)] }
    default { fail "unknown corner $corner" }
  }
}

proc read_physical {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}

# ----------------------------------------------------------------------------
# Strict constraints
# ----------------------------------------------------------------------------

# A query in the SDC that matches nothing is only a warning to the timer.
# The queries are wrapped while the file is read so that such a line stops
# the stage, unless the line itself asks for -quiet.
proc read_sdc_strict {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename $query strict_inner_$query
    proc $query {args} [format {
      set found [strict_inner_%1$s {*}$args]
      if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
        error "FLOW: %1$s $args matches nothing"
      }
      return $found
    } $query]
  }
  set failed [catch {read_sdc $file} message]
  foreach query $queries {
    rename $query {}
    rename strict_inner_$query $query
  }
  if {$failed} {
    puts "FLOW-ERROR: constraints $file: $message"
    exit 1
  }
}

# Functional mode, scan shift held off. Timing repair, a later stage, sets
# scan_en_free to see the shift paths as well.
proc read_constraints {} {
  if {![info exists ::flow_corners]} {
    read_sdc_strict $::env(SDC)
    return
  }
  foreach corner $::flow_corners {
    set_mode $corner
    if {$corner ni [lmap scene [sta::scenes] {$scene name}]} {
      define_scene $corner -mode $corner -liberty [corner_libs $corner]
    }
    set ::timing_role [dict get {ss slow tt typical ff fast} $corner]
    read_sdc_strict $::env(SDC)
  }
  unset ::timing_role
}

# ----------------------------------------------------------------------------
# Loading a checkpoint
# ----------------------------------------------------------------------------

proc load_stage {{corners ss}} {
  read_libraries $corners
  read_db $::env(FLOW_IN)
  read_constraints
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_dont_use $::env(DONT_USE)
}

# ----------------------------------------------------------------------------
# Routed parasitics
# ----------------------------------------------------------------------------

# Routed timing reads the open extractor's SPEF, with the kit's via
# resistances, as sign-off does. The layout tool's own extraction gave the
# top's clock nets 2 to 10% less capacitance, and its hold at FF read 9.9 ps
# where sign-off read 5.8 ps.
proc read_routed_parasitics {name} {
  set out $::env(FLOW_OUT)
  write_def $out/$name.def
  if {[catch {exec env EXTRACT_DEF=$out/$name.def EXTRACT_SPEF=$out/$name.spef \
                $::env(OPENROAD) -threads $::env(THREADS) -no_init -no_splash -exit \
                flow/extract.tcl > $out/$name.extract.log 2>@1} message]} {
    fail "extraction of $name: $message, see $out/$name.extract.log"
  }
  file delete $out/$name.def
  read_spef $out/$name.spef
}

proc fail {message} {
  puts "FLOW-ERROR: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Timing summary
# ----------------------------------------------------------------------------

# Scan inputs stay open from the swap until the chains are stitched, and
# only there may they be left out of the count.
proc check_constrained {file skip_scan_inputs} {
  check_setup -verbose -unconstrained_endpoints > $file
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set count 0
  foreach line $lines {
    if {![regexp {^\s+(\S+)$} $line -> pin]} {
      continue
    }
    if {$skip_scan_inputs && [string match */SI $pin]} {
      continue
    }
    if {[unloaded_input $pin]} {
      continue
    }
    incr count
  }
  return $count
}

# An input port that the design leaves unread has no path to constrain
proc unloaded_input {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
    return 0
  }
  set net [$bterm getNet]
  return [expr {$net eq "NULL" || [llength [$net getITerms]] == 0}]
}

# ----------------------------------------------------------------------------
# Checkpoint and report
# ----------------------------------------------------------------------------

proc save_stage {args} {
  set out   $::env(FLOW_OUT)
  set stage $::env(FLOW_STAGE)
  set block [ord::get_db_block]

  write_db  $out/$stage.odb
  write_def $out/$stage.def
  write_verilog $out/$stage.v

  if {[lsearch $args -placed] >= 0} {
    estimate_parasitics -placement
  }

  set cells 0
  set flops 0
  set std_area 0.0
  set macro_area 0.0
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match DECAP* [$master getName]]} {
      continue
    } else {
      set std_area [expr {$std_area + $area}]
    }
    incr cells
    if {[$master isSequential]} {
      incr flops
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set util [expr {100.0 * ($std_area + $macro_area) / $core_area}]

  if {[lsearch $args -routed] >= 0} {
    estimate_parasitics -global_routing
  }
  if {[lsearch $args -extracted] >= 0} {
    extract_parasitics -for_timing -ext_model_file $::env(EXTRACTION)
  }
  set wns [sta::worst_slack_cmd max]
  set tns [sta::total_negative_slack_cmd max]
  set hold_wns [sta::worst_slack_cmd min]
  set hold_tns [sta::total_negative_slack_cmd min]
  set open_ends [check_constrained $out/$stage.unconstrained.rpt [expr {[lsearch $args -open_scan_inputs] >= 0}]]

  set report [open $out/$stage.rpt w]
  puts $report [format "%-24s %s" stage $stage]
  puts $report [format "%-24s %d" cells $cells]
  puts $report [format "%-24s %d" sequential $flops]
  puts $report [format "%-24s %.1f" std_cell_area_um2 $std_area]
  puts $report [format "%-24s %.1f" macro_area_um2 $macro_area]
  puts $report [format "%-24s %.1f" core_area_um2 $core_area]
  puts $report [format "%-24s %.2f" utilization_pct $util]
  puts $report [format "%-24s %.1f" setup_wns_ps [expr {min($wns, 0.0) * 1e12}]]
  puts $report [format "%-24s %.1f" setup_worst_slack_ps [expr {$wns * 1e12}]]
  puts $report [format "%-24s %.1f" setup_tns_ps [expr {$tns * 1e12}]]
  puts $report [format "%-24s %.1f" hold_worst_slack_ps [expr {$hold_wns * 1e12}]]
  puts $report [format "%-24s %.1f" hold_tns_ps [expr {$hold_tns * 1e12}]]
  puts $report [format "%-24s %s" corners [lmap scene [sta::scenes] {$scene name}]]
  puts $report [format "%-24s %d" unconstrained_endpoints $open_ends]
  close $report

  report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout slew cap} \
    > $out/$stage.paths.rpt
  report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {fanout slew} \
    > $out/$stage.hold_paths.rpt
  puts [exec cat $out/$stage.rpt]

  if {$open_ends > 0} {
    fail "$open_ends endpoints are unconstrained, listed in $out/$stage.unconstrained.rpt"
  }
}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# Buffers and levels between the scan enable port and the scan flops, and
# the worst transition at their SE pins
proc report_scan_enable_tree {file} {
  set block [ord::get_db_block]
  set port  [$block findBTerm $::env(SCAN_ENABLE)]
  set nets  [list [$port getNet]]
  set buffers 0
  set levels 0
  set sinks {}
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
          lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
          continue
        }
        if {[string match *BUF* [[$inst getMaster] getName]] || [string match *INV* [[$inst getMaster] getName]]} {
          incr buffers
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    set nets $next
    if {[llength $next] > 0} {
      incr levels
    }
  }
  set worst 0.0
  foreach pin $sinks {
    set slew [get_property [get_pins $pin] slew_max]
    set worst [expr {max($worst, $slew)}]
  }
  set channel [open $file w]
  puts $channel [format "%-24s %d" scan_enable_sinks [llength $sinks]]
  puts $channel [format "%-24s %d" scan_enable_buffers $buffers]
  puts $channel [format "%-24s %d" scan_enable_levels $levels]
  puts $channel [format "%-24s %.1f" scan_enable_worst_slew $worst]
  close $channel
  puts [exec cat $file]
}

# ----------------------------------------------------------------------------
# Clock tree figures
# ----------------------------------------------------------------------------

# Insertion and skew at the register clock pins of each clock and corner,
# the memories' clock pins and the partitions' clock pins beside them
proc report_clock_tree {file} {
  set channel [open $file w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach scene [sta::scenes] {
      set scene_name [$scene name]
      set registers {}
      set macros {}
      set pins [all_registers -clock $clock -clock_pins]
      if {[info exists ::env(SRAM_NAME)]} {
        set memory_cells [get_cells -quiet -hierarchical -filter "ref_name == $::env(SRAM_NAME)"]
        if {[llength $memory_cells]} {
          set pins [concat $pins [get_pins -of_objects $memory_cells -filter "name == $::env(SRAM_CLOCK_PIN)"]]
        }
      }
      foreach pin [lsort -unique $pins] {
        set arrival [clock_pin_arrival $pin $scene_name]
        if {$arrival eq ""} {
          continue
        }
        if {[get_property [$pin instance] is_macro]} {
          lappend macros [list [get_full_name $pin] $arrival]
        } else {
          lappend registers $arrival
        }
      }
      if {[llength $registers] == 0} {
        continue
      }
      set low  [tcl::mathfunc::min {*}$registers]
      set high [tcl::mathfunc::max {*}$registers]
      set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
      puts $channel [format "%-8s %-8s registers %6d  insertion min %6.1f mean %6.1f max %6.1f  skew %6.1f ps" \
        $name $scene_name [llength $registers] $low $mean $high [expr {$high - $low}]]
      foreach macro $macros {
        puts $channel [format "%-8s %-8s   %-48s %6.1f ps" $name $scene_name {*}$macro]
      }
    }
  }
  close $channel
  puts [exec cat $file]
}

# Latency of a clock pin's rising edge in ps, midway between early and late
proc clock_pin_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  if {[regexp {\(clk[^)]*\^\)\s+r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  if {[regexp {\^\)\s+r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

# ----------------------------------------------------------------------------
# Clock trunk nets
# ----------------------------------------------------------------------------

# A trunk net is a clock net above the leaf buffers: among its loads is a
# tree buffer, a partition's clock pin, or a clock gate whose output is a
# trunk net. A net into registers or memories alone is a leaf net.
proc trunk_nets {} {
  set ::trunk_found [dict create]
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [trunk_net $net]} {
      lappend names [$net getName]
    }
  }
  return $names
}

proc trunk_net {net} {
  set name [$net getName]
  if {[dict exists $::trunk_found $name]} {
    return [dict get $::trunk_found $name]
  }
  dict set ::trunk_found $name 0
  set partition [expr {[info exists ::env(PART_NAME)] ? $::env(PART_NAME) : {}}]
  set trunk 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master] || $master eq $partition} {
      set trunk 1
    } elseif {[string match ICG* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [trunk_net [$output getNet]]} {
          set trunk 1
        }
      }
    }
    if {$trunk} {
      break
    }
  }
  dict set ::trunk_found $name $trunk
  return $trunk
}

# Cells on trunk nets get two free sites on each side, in every stage that
# places cells from the routes on
proc keep_trunk_access {} {
  set names {}
  foreach inst [trunk_cells] {
    lappend names [$inst getName]
  }
  set_placement_padding -instances [get_cells $names] -left 2 -right 2
  puts "trunk cells padded: [llength $names]"
}

# Routing level of the lowest trunk layer
proc trunk_lowest_level {} {
  return [string range [lindex [split $::env(CLOCK_TRUNK_LAYERS) -] 0] 1 end]
}

# The boxes of one wire shape as {level x0 y0 x1 y1}: a metal's routing
# level, or a cut's lower metal level plus one half
proc shape_boxes {shape} {
  if {![$shape isVia]} {
    set layer [$shape getTechLayer]
    return [list [list [$layer getRoutingLevel] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
  }
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  set extent [$via getBBox]
  set dx [expr {[$shape xMin] - [$extent xMin]}]
  set dy [expr {[$shape yMin] - [$extent yMin]}]
  set boxes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] eq "CUT"} {
      set level [expr {[[$layer getLowerLayer] getRoutingLevel] + 0.5}]
    } else {
      set level [$layer getRoutingLevel]
    }
    lappend boxes [list $level [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
      [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
  }
  return $boxes
}

# Trunk shapes below the trunk layers outside the outline of every cell on
# their net, as a dict of the nearest such cell to the nets of its shapes,
# one entry a shape; with a cell, on its nets only
proc trunk_strays {{only {}}} {
  set block [ord::get_db_block]
  set floor [trunk_lowest_level]
  set strays [dict create]
  if {$only ne {}} {
    dict set strays [$only getName] {}
  }
  set it [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach name [trunk_nets] {
    set net [$block findNet $name]
    if {$only ne {} && [lsearch -exact [lmap iterm [$only getITerms] {$iterm getNet}] $net] < 0} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set outlines {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend outlines [list [[$iterm getInst] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    $it begin $wire
    while {[$it next $shape]} {
      foreach item [shape_boxes $shape] {
        lassign $item level x0 y0 x1 y1
        if {$level >= $floor} {
          continue
        }
        set nearest {}
        set distance {}
        foreach outline $outlines {
          lassign $outline cell cx0 cy0 cx1 cy1
          set off [expr {max($cx0 - $x0, 0) + max($x1 - $cx1, 0) + max($cy0 - $y0, 0) + max($y1 - $cy1, 0)}]
          if {$distance eq {} || $off < $distance} {
            set distance $off
            set nearest $cell
          }
        }
        if {$distance > 0} {
          dict lappend strays $nearest $name
        }
      }
    }
  }
  return $strays
}

# Cells with a pin on a trunk net. Partitions are left out: they stay where
# the floorplan put them, and their clock pin is reached inside their outline.
proc trunk_cells {} {
  set block [ord::get_db_block]
  set cells [dict create]
  foreach name [trunk_nets] {
    foreach iterm [[$block findNet $name] getITerms] {
      if {![[[$iterm getInst] getMaster] isBlock]} {
        dict set cells [$iterm getInst] 1
      }
    }
  }
  return [dict keys $cells]
}

# Around each cell on a trunk net no via of M2 to the lowest trunk layer
# may stand, and no metal from 30 nm off the cell, up to 81 nm out (the
# padding less one site). The via stacks onto the cell's pins and the pads
# that the via rules need then stay inside its outline. Above and below the
# cell only the vias are kept out, since metal there would block the rows
# around it. Power and ground nets are not kept out.
proc draw_trunk_keepouts {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  foreach obstruction [$block getObstructions] {
    if {[$obstruction isExceptPGNetsObstruction]} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  set dbu [$tech getDbUnitsPerMicron]
  set out [expr {round(0.081 * $dbu)}]
  set gap [expr {round(0.030 * $dbu)}]
  set reach [expr {round(0.011 * $dbu)}]
  set top [string range [lindex [split $::env(CLOCK_TRUNK_LAYERS) -] 0] 1 end]
  set count 0
  foreach inst [trunk_cells] {
    set box [$inst getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y0 [$box yMin]
    set y1 [$box yMax]
    set boxes [dict create]
    for {set level 2} {$level < $top} {incr level} {
      dict lappend boxes V$level \
        [list [expr {$x0 - $out}] $y0 [expr {$x0 + $reach}] $y1] \
        [list [expr {$x1 - $reach}] $y0 [expr {$x1 + $out}] $y1] \
        [list [expr {$x0 - $out}] [expr {$y1 - $reach}] [expr {$x1 + $out}] [expr {$y1 + $out}]] \
        [list [expr {$x0 - $out}] [expr {$y0 - $out}] [expr {$x1 + $out}] [expr {$y0 + $reach}]]
      dict lappend boxes M$level \
        [list [expr {$x0 - $out}] $y0 [expr {$x0 - $gap}] $y1] \
        [list [expr {$x1 + $gap}] $y0 [expr {$x1 + $out}] $y1]
    }
    dict for {layer rects} $boxes {
      foreach rect $rects {
        set obstruction [odb::dbObstruction_create $block [$tech findLayer $layer] {*}$rect]
        $obstruction setExceptPGNetsObstruction
        incr count
      }
    }
  }
  puts "trunk access keep-outs: $count"
}

# Power straps on M3 up to the lowest trunk layer leave no track for the
# via onto a pin below them. Cells on trunk nets that come within 0.1 um of
# such a strap, or of another such cell in its row or the rows next to it,
# move to the nearest place clear of both and of fixed cells, in their row
# or the rows around it, and the rest is legalized around them. They stay
# locked, so that the repairs' legalizing does not move them back under a
# strap, and the stage frees them before it is saved.
proc place_trunk_cells_clear {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set lowest [string range [lindex [split $::env(CLOCK_TRUNK_LAYERS) -] 0] 1 end]
  set margin [expr {round(0.1 * $dbu)}]

  # Straps
  set zones {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          continue
        }
        set level [[$sbox getTechLayer] getRoutingLevel]
        if {$level < 3 || $level > $lowest || min([$sbox getDX], [$sbox getDY]) < $margin} {
          continue
        }
        lappend zones [list [expr {[$sbox xMin] - $margin}] [expr {[$sbox yMin] - $margin}] \
          [expr {[$sbox xMax] + $margin}] [expr {[$sbox yMax] + $margin}]]
      }
    }
  }

  # Fixed cells by row, taps among them
  set fixed [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict lappend fixed [$box yMin] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # Row segments by their lower edge
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set height [[[lindex [$block getRows] 0] getSite] getHeight]

  set taken {}
  set moved 0
  foreach inst [trunk_cells] {
    set box [$inst getBBox]
    set width [$box getDX]
    set x [$box xMin]
    set y [$box yMin]
    set best {}
    for {set step 0} {$step <= 200 && $best eq {}} {incr step} {
      foreach dy {0 1 -1 2 -2 3 -3} {
        set row_y [expr {$y + $dy * $height}]
        if {![dict exists $rows $row_y]} {
          continue
        }
        foreach dx [list $step [expr {-$step}]] {
          set left [expr {$x + $dx * $site}]
          set orient {}
          foreach segment [dict get $rows $row_y] {
            lassign $segment row_x0 row_x1 row_orient
            if {$left >= $row_x0 && $left + $width <= $row_x1} {
              set orient $row_orient
            }
          }
          set rect [list [expr {$left - 2 * $site}] $row_y [expr {$left + $width + 2 * $site}] [expr {$row_y + $height}]]
          set row_fixed [expr {[dict exists $fixed $row_y] ? [dict get $fixed $row_y] : {}}]
          if {$orient eq {} || [overlaps_any $rect $zones] || [overlaps_any $rect $taken] ||
              [overlaps_any $rect $row_fixed]} {
            continue
          }
          set best [list $left $row_y $orient]
          break
        }
        if {$best ne {}} {
          break
        }
      }
    }
    if {$best eq {}} {
      puts "trunk cell [$inst getName] finds no place clear of the straps"
      continue
    }
    lassign $best left row_y orient
    if {$left != $x || $row_y != $y} {
      $inst setOrient $orient
      $inst setLocation $left $row_y
      incr moved
    }
    lappend taken [list [expr {$left - 2 * $site}] [expr {$row_y - $height}] [expr {$left + $width + 2 * $site}] [expr {$row_y + 2 * $height}]]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  puts "trunk cells moved clear of the straps: $moved"
}

proc free_trunk_cells {} {
  foreach inst [trunk_cells] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

proc overlaps_any {rect boxes} {
  lassign $rect x0 y0 x1 y1
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 1
    }
  }
  return 0
}
