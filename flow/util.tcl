# ============================================================================
# util.tcl
# Loading, checks and checkpoints shared by the stages
# ============================================================================

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

proc read_libraries {} {
  foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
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
  read_sdc_strict $::env(SDC)
}

# ----------------------------------------------------------------------------
# Loading a checkpoint
# ----------------------------------------------------------------------------

proc load_stage {} {
  read_libraries
  read_db $::env(FLOW_IN)
  read_constraints
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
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
    incr count
  }
  return $count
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

  set wns [sta::worst_slack_cmd max]
  set tns [sta::total_negative_slack_cmd max]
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
  puts $report [format "%-24s %d" unconstrained_endpoints $open_ends]
  close $report

  report_checks -path_delay max -group_path_count 5 -fields {fanout} > $out/$stage.paths.rpt
  puts [exec cat $out/$stage.rpt]

  if {$open_ends > 0} {
    fail "$open_ends endpoints are unconstrained, listed in $out/$stage.unconstrained.rpt"
  }
}
