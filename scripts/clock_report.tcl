# ============================================================================
# clock_report.tcl
# Flat clock skew, insertion, port spread and clock transition at SS
# ============================================================================

set check_label "CLOCK"
source [file join [file dirname [info script]] flat_design.tcl]

set skew_part_max   80.0
set skew_flat_max   100.0
set insertion_max   595.0
set inside_max      300.0
set to_pin_max      250.0
set spread_share    0.05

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
set report [open $checks/clock_report.rpt w]
set failed 0

proc judge {name value limit {detail ""}} {
  set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set ::failed 1
  }
  set line [format "CLOCK %-34s %s, %.1f ps (at most %.0f ps)%s" "$name:" $verdict $value $limit $detail]
  puts $line
  puts $::report $line
}

proc missing {name reason} {
  set ::failed 1
  set line [format "CLOCK %-34s FAIL, %s" "$name:" $reason]
  puts $line
  puts $::report $line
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
  puts "CLOCK: FAIL, no register with a propagated clk arrival"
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
proc port_registers {} {
  set found [dict create]
  set ends [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat]
  set starts [get_fanin -to [all_outputs] -startpoints_only -flat]
  foreach pin [concat $ends $starts] {
    if {[$pin is_top_level_port] || [sta::pin_sim_logic_value $pin] in {0 1}} {
      continue
    }
    dict set found [get_full_name [$pin instance]] 1
  }
  return $found
}

if {[catch {port_registers} port_registers]} {
  missing "port registers" "paths not traced: $port_registers"
  set port_registers {}
}
foreach clock {clk reg_clk} {
  if {$clock eq "clk"} {
    set arrivals $clk_registers
  } else {
    set arrivals [register_arrivals $clock]
  }
  if {![dict size $arrivals]} {
    missing "$clock registers" "none with a propagated arrival"
    continue
  }
  set center [mean [dict values $arrivals]]
  set gaps {}
  set worst ""
  dict for {name unused} $port_registers {
    if {![dict exists $arrivals $name]} {
      continue
    }
    set gap [expr {abs([dict get $arrivals $name] - $center)}]
    if {![llength $gaps] || $gap > [tcl::mathfunc::max {*}$gaps]} {
      set worst $name
    }
    lappend gaps $gap
  }
  if {![llength $gaps]} {
    missing "$clock port registers" "none found"
    continue
  }
  set period [expr {[get_property [get_clocks $clock] period]}]
  judge "$clock port spread" [tcl::mathfunc::max {*}$gaps] [expr {$spread_share * $period}] \
    [format ", %d registers about a mean of %.1f ps, worst %s" [llength $gaps] $center $worst]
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
  foreach pin $pins {
    set transition [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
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
  judge "$clock transition" $worst $transition_max \
    [format ", %d pins (%d memory clock pins), worst %s" [llength $pins] $memory_pins $worst_pin]
}

close $report
exit $failed
