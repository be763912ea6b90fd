# ============================================================================
# clock_report.tcl
# Flat clock skew, insertion, port windows and clock transition at SS
# ============================================================================

set grade [expr {[info exists ::env(LRP_GRADE)] ? $::env(LRP_GRADE) : "ungraded"}]
set check_label "CLOCK $grade"
source [file join [file dirname [info script]] flat_design.tcl]

set skew_part_max   80.0
set skew_flat_max   100.0
set insertion_max   595.0
set inside_max      300.0
set to_pin_max      250.0
set window_percent  5

# Late arrival of the rising edge, in ps
proc rise_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

sta::worst_slack_cmd max
set report [open $checks/clock_report_$grade.rpt w]
set failed 0
set judged 0

proc record {line} {
  puts $line
  puts $::report $line
}

proc judge {name value limit {detail ""}} {
  incr ::judged
  set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr ::failed
  }
  record [format "%s %-34s %s, %.1f ps (at most %.0f ps)%s" $::check_label "$name:" $verdict $value $limit $detail]
}

proc missing {name reason} {
  incr ::judged
  incr ::failed
  record [format "%s %-34s FAIL, %s" $::check_label "$name:" $reason]
}

# ----------------------------------------------------------------------------
# Register arrivals
# ----------------------------------------------------------------------------

# Flops only. Memories and clock gates are no sinks of the balanced tree.
proc register_arrivals {clock} {
  set found [dict create]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set instance [$pin instance]
    if {[string match {fakeram*} [get_property $instance ref_name]] || [string match {ICG*} [get_property $instance ref_name]]} {
      continue
    }
    set arrival [rise_arrival $pin]
    if {$arrival ne ""} {
      dict set found [get_full_name $instance] $arrival
    }
  }
  return $found
}

set clk_registers [register_arrivals clk]
if {![dict size $clk_registers]} {
  puts "$check_label: FAIL, no register with a propagated clk arrival"
  exit 1
}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

set top_arrivals {}
foreach instance $partitions {
  set arrivals [dict values [dict filter $clk_registers key $instance/*]]
  if {![llength $arrivals]} {
    missing "$instance registers" "none found"
    continue
  }

  # The partition's pin has no timing node of its own, so its arrival is
  # taken at the first cell inputs on the partition's clk net.
  set pin_arrivals {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $instance/clk]] {
    if {![$pin is_hierarchical] && [get_property $pin direction] eq "input"} {
      lappend pin_arrivals [rise_arrival $pin]
    }
  }
  if {![llength $pin_arrivals]} {
    missing "$instance clk pin" "no load on its clk net"
    continue
  }
  set pin_arrival [tcl::mathfunc::max {*}$pin_arrivals]

  judge "$instance skew" [spread $arrivals] $skew_part_max \
    [format ", %d registers" [llength $arrivals]]
  judge "$instance insertion from its pin" [expr {[tcl::mathfunc::max {*}$arrivals] - $pin_arrival}] $inside_max
  judge "$instance insertion to its pin" $pin_arrival $to_pin_max
  lappend top_arrivals $instance [mean $arrivals]
}

set own [dict values [dict filter $clk_registers script {name arrival} {expr {![string match u_part* $name]}}]]
if {[llength $own]} {
  lappend top_arrivals top [mean $own]
}

# ----------------------------------------------------------------------------
# Across the levels
# ----------------------------------------------------------------------------

set all [dict values $clk_registers]
judge "skew across the levels" [spread $all] $skew_flat_max \
  [format ", %d registers" [llength $all]]
judge "insertion to every register" [tcl::mathfunc::max {*}$all] $insertion_max
foreach {level arrival} $top_arrivals {
  puts $report [format "mean arrival %-8s %7.1f ps" $level $arrival]
}

# ----------------------------------------------------------------------------
# Registers on port paths
# ----------------------------------------------------------------------------

# Pins held by case analysis carry no port path, so scan_en drops out in func
proc port_registers {inputs outputs {inside ""}} {
  set found [dict create]
  set ends [get_fanout -from $inputs -endpoints_only -flat]
  set starts [get_fanin -to $outputs -startpoints_only -flat]
  foreach pin [concat $ends $starts] {
    if {[$pin is_top_level_port] || [sta::pin_sim_logic_value $pin] in {0 1}} {
      continue
    }
    set name [get_full_name [$pin instance]]
    if {$inside eq "" || [string match $inside/* $name]} {
      dict set found $name 1
    }
  }
  return $found
}

# Largest distance of the port registers from a mean arrival: {gap worst count}
proc window {arrivals registers center} {
  set widest ""
  set worst ""
  set count 0
  foreach name $registers {
    if {![dict exists $arrivals $name]} {
      continue
    }
    incr count
    set gap [expr {abs([dict get $arrivals $name] - $center)}]
    if {$widest eq "" || $gap > $widest} {
      set widest $gap
      set worst $name
    }
  }
  return [list $widest $worst $count]
}

# A level's port budgets count from its own mean clk arrival, so its port
# registers are judged about that mean, within 5% of the period rounded
# down. The offset between the levels is held by the skew across the
# levels instead, judged above.
set period [get_property [get_clocks clk] period]
set window_max [expr {int(round($period * $window_percent)) / 100}]

if {[catch {port_registers [all_inputs -no_clocks] [all_outputs]} top_ports]} {
  missing "top port registers" "paths not traced: $top_ports"
  set top_ports {}
}
foreach level [concat $partitions top] {
  if {$level eq "top"} {
    set level_arrivals [dict filter $clk_registers script {name arrival} {expr {![string match u_part* $name]}}]
    set ports [lsearch -all -inline -not [dict keys $top_ports] u_part*]
    set whose "the top's own"
  } else {
    # The partition's clk pin would lead through its whole tree
    set level_arrivals [dict filter $clk_registers key $level/*]
    set inputs {}
    foreach pin [get_pins -quiet $level/* -filter "direction == input"] {
      if {[get_full_name $pin] ne "$level/clk"} {
        lappend inputs $pin
      }
    }
    set outputs [get_pins -quiet $level/* -filter "direction == output"]
    if {![llength $inputs] || ![llength $outputs]} {
      missing "$level port window" "no pins found"
      continue
    }
    if {[catch {dict keys [port_registers $inputs $outputs $level]} ports]} {
      missing "$level port window" "paths not traced: $ports"
      continue
    }
    set whose "$level's"
  }
  if {![dict size $level_arrivals]} {
    missing "$level port window" "no clk register with an arrival"
    continue
  }
  set center [mean [dict values $level_arrivals]]
  lassign [window $level_arrivals $ports $center] widest worst count
  if {!$count} {
    missing "$level port window" "no port register found"
    continue
  }
  judge "$level port window" $widest $window_max \
    [format ", %d registers about %s mean of %.1f ps, worst %s" $count $whose $center $worst]
}

# Flat figure of the earlier runs and the offset between the levels, not judged
set center [mean [dict values $clk_registers]]
lassign [window $clk_registers [dict keys $top_ports] $center] widest worst count
if {$count} {
  record [format "%s %-34s %.1f ps, not judged, %d registers on the top's port paths about the mean of every clk register, %.1f ps, worst %s" \
    $check_label "clk port spread, flat:" $widest $count $center $worst]
} else {
  missing "clk port spread, flat" "no port register found"
}
set level_means [dict values $top_arrivals]
if {[llength $level_means] > 1} {
  record [format "%s %-34s %.1f ps between the levels' mean arrivals, not judged, held by the skew across the levels (at most %.0f ps, above)" \
    $check_label "clk offset between the levels:" [spread $level_means] $skew_flat_max]
}

# reg_clk clocks the top's registers only, so its window is the top's own
set reg_arrivals [register_arrivals reg_clk]
if {![dict size $reg_arrivals]} {
  missing "reg_clk registers" "none with a propagated arrival"
} else {
  set center [mean [dict values $reg_arrivals]]
  lassign [window $reg_arrivals [dict keys $top_ports] $center] widest worst count
  set reg_period [get_property [get_clocks reg_clk] period]
  if {!$count} {
    missing "reg_clk port spread" "no port register found"
  } else {
    judge "reg_clk port spread" $widest [expr {int(round($reg_period * $window_percent)) / 100}] \
      [format ", %d registers about a mean of %.1f ps, worst %s" $count $center $worst]
  }
}

# ----------------------------------------------------------------------------
# Transition on the clock nets
# ----------------------------------------------------------------------------

# The clock limit holds on every clock net. The sign-off command judges the
# registers' clock pins at TT; this judges every pin on the clock nets at
# SS, where transitions are slowest: the tree's buffers, the clock gates,
# and the clock pins of registers and memories. Each pin's figure is the
# timer's in its own library's thresholds (the cells' 10-90%, the
# memories' 20-80%), so a memory clock net is judged at its driver too.
set transition_max 60.0

proc clock_network {port} {
  set found {}
  set seen [dict create]
  set nets [get_nets -quiet $port]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -quiet -of_objects $net] {
      set name [get_full_name $pin]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      # A partition's clock pin leads on to the net inside it
      if {[$pin is_hierarchical]} {
        if {[get_property $pin direction] eq "input"} {
          lappend nets [get_nets -quiet $name]
        }
        continue
      }
      lappend found $pin
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set instance [$pin instance]
      set cell [get_property $instance ref_name]
      set through [expr {[string match BUF* $cell] || [string match INV* $cell] || \
                         ([string match ICG* $cell] && [get_property $pin lib_pin_name] eq "CLK")}]
      if {$through} {
        foreach output [get_pins -of_objects $instance -filter "direction == output"] {
          lappend nets [get_nets -of_objects $output]
        }
      }
    }
  }
  return $found
}

foreach clock {clk reg_clk} {
  set pins [clock_network $clock]
  set memory_pins 0
  set worst 0.0
  set worst_pin ""
  set level_worst [dict create top {0.0 none} partitions {0.0 none}]
  foreach pin $pins {
    set transition [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set level [expr {[string match u_part*/* [get_full_name $pin]] ? "partitions" : "top"}]
    if {$transition > [lindex [dict get $level_worst $level] 0]} {
      dict set level_worst $level [list $transition [get_full_name $pin]]
    }
    if {[string match {fakeram*} [get_property [$pin instance] ref_name]]} {
      incr memory_pins
      set driver ""
      foreach candidate [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        if {![$candidate is_hierarchical]} {
          set driver $candidate
        }
      }
      set driver_transition [expr {$driver eq "" ? -1 : max([get_property $driver slew_max_rise], [get_property $driver slew_max_fall])}]
      puts $report [format "memory clock %-40s %6.1f ps, driver %s %6.1f ps" [get_full_name $pin] $transition \
        [expr {$driver eq "" ? "none" : [get_full_name $driver]}] $driver_transition]
    }
    if {$transition > $worst} {
      set worst $transition
      set worst_pin [get_full_name $pin]
    }
  }
  if {![llength $pins]} {
    missing "$clock transition" "no pin found on its nets"
    continue
  }
  if {$clock eq "clk" && !$memory_pins} {
    missing "$clock transition" "no memory clock pin found on its nets"
    continue
  }
  dict for {level found} $level_worst {
    lassign $found transition pin
    record [format "%s %s transition in the %s: %.1f ps, worst %s" $check_label $clock $level $transition $pin]
  }
  judge "$clock transition" $worst $transition_max \
    [format ", %d pins (%d memory clock pins), worst %s" [llength $pins] $memory_pins $worst_pin]
}

set summary [expr {$failed ? "FAIL, $failed of $judged items" : "PASS, $judged items"}]
record [format "%s: %s at a clk period of %.0f ps (port window %d ps)" $check_label $summary $period $window_max]
close $report
exit [expr {$failed > 0}]
