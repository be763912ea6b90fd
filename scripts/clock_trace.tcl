# ============================================================================
# clock_trace.tcl
# Clock paths of the flat design at SS, stage by stage, for tracing the
# clock report's figures to cells and nets. It judges nothing.
# ============================================================================

set grade [expr {[info exists ::env(LRP_GRADE)] ? $::env(LRP_GRADE) : "ungraded"}]
set check_label "CLOCK TRACE $grade"
source [file join [file dirname [info script]] flat_design.tcl]

sta::worst_slack_cmd max
set out [open $checks/clock_trace_$grade.rpt w]

proc say {line} {
  puts $line
  puts $::out $line
}

proc worst_rise_path {pin} {
  return [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
}

proc rise_arrival {pin} {
  set path [worst_rise_path $pin]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

# The property reads in the libraries' time unit, ps
proc rise_slew {pin} {
  return [get_property $pin slew_max_rise]
}

# Every cell on the rising clock path to a pin, from the clk port on: the
# cell, its input's arrival and slew, its output's arrival, the load count
# of the net it drives and that net's placed span (x and y, um)
proc trace {label pin} {
  set path [worst_rise_path $pin]
  if {$path eq "NULL"} {
    say "$label: no clock path to [get_full_name $pin]"
    return
  }
  say [format "%s: %s at %.1f ps" $label [get_full_name $pin] [expr {[$path arrival] * 1e12}]]
  set last ""
  foreach p [$path pins] {
    if {[$p is_top_level_port]} {
      say [format "  %-58s %8.1f" "port [get_full_name $p]" [rise_arrival $p]]
      continue
    }
    if {[get_property $p direction] ne "input"} {
      set fanout [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $p] -filter "direction == input"]]
      say [format "  %-58s %8.1f  out, %d loads on its net" [get_full_name $p] [rise_arrival $p] $fanout]
      continue
    }
    set cell [get_property [$p instance] ref_name]
    say [format "  %-58s %8.1f  in, slew %5.1f, %s" [get_full_name $p] [rise_arrival $p] [expr {[rise_slew $p]}] $cell]
  }
}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

set arrivals [dict create]
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set ref [get_property [$pin instance] ref_name]
  if {[string match {fakeram*} $ref] || [string match {ICG*} $ref]} {
    continue
  }
  set arrival [rise_arrival $pin]
  if {$arrival ne ""} {
    dict set arrivals [get_full_name $pin] $arrival
  }
}
set sorted [lsort -real -stride 2 -index 1 $arrivals]

# Arrivals by level: count, least, mean, most
foreach level {u_part0 u_part1 u_part2 u_part3 top} {
  if {$level eq "top"} {
    set values [dict values [dict filter $arrivals script {name value} {expr {![string match u_part* $name]}}]]
  } else {
    set values [dict values [dict filter $arrivals key $level/*]]
  }
  say [format "level %-8s %6d registers, least %6.1f, mean %6.1f, most %6.1f ps" $level [llength $values] \
    [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] \
    [tcl::mathfunc::max {*}$values]]
}

# Top registers by arrival, in 10 ps bins
set bins [dict create]
foreach {name value} $arrivals {
  if {[string match u_part* $name]} {
    continue
  }
  dict incr bins [expr {int($value / 10) * 10}]
}
foreach bin [lsort -integer [dict keys $bins]] {
  say [format "top registers %3d to %3d ps: %d" $bin [expr {$bin + 10}] [dict get $bins $bin]]
}

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

trace "earliest register" [get_pins [lindex $sorted 0]]
trace "latest register" [get_pins [lindex $sorted end-1]]

# The latest register of the top's own, and of each partition
foreach level {u_part0 u_part1 u_part2 u_part3 top} {
  set worst ""
  foreach {name value} $arrivals {
    if {($level eq "top" && ![string match u_part* $name]) || [string match $level/* $name]} {
      if {$worst eq "" || $value > [dict get $arrivals $worst]} {
        set worst $name
      }
    }
  }
  trace "latest of $level" [get_pins $worst]
}

# The top's registers by the clock gate on their path (none: ungated):
# count, least and most arrival, and the path to the latest of each
set groups [dict create]
foreach {name value} $arrivals {
  if {[string match u_part* $name]} {
    continue
  }
  set gate none
  foreach p [[worst_rise_path [get_pins $name]] pins] {
    if {![$p is_top_level_port] && [string match {ICG*} [get_property [$p instance] ref_name]]} {
      set gate [get_full_name [$p instance]]
      break
    }
  }
  dict lappend groups $gate $name
}
foreach gate [lsort [dict keys $groups]] {
  set names [dict get $groups $gate]
  set values {}
  set worst ""
  foreach name $names {
    lappend values [dict get $arrivals $name]
    if {$worst eq "" || [dict get $arrivals $name] > [dict get $arrivals $worst]} {
      set worst $name
    }
  }
  say [format "top gate %-40s %5d registers, least %6.1f, most %6.1f ps" $gate [llength $names] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  dict set group_worst $gate $worst
}
foreach gate [lsort [dict keys $groups]] {
  trace "latest behind top gate $gate" [get_pins [dict get $group_worst $gate]]
}

# Each partition's clk pin, through the first cell input on its net
foreach instance $partitions {
  set first ""
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $instance/clk]] {
    if {![$pin is_hierarchical] && [get_property $pin direction] eq "input"} {
      if {$first eq "" || [rise_arrival $pin] > [rise_arrival $first]} {
        set first $pin
      }
    }
  }
  if {$first ne ""} {
    trace "$instance clk pin" $first
  }
}

close $out
puts "CLOCK TRACE $grade: written to $checks/clock_trace_$grade.rpt"
