# ============================================================================
# clock_nets.tcl
# Capacitance of every clock-tree net at one corner
# ============================================================================

# Reads the sign-off run's layout and parasitics (environment: POWER_LIBS,
# POWER_ODB, POWER_SPEF, POWER_OUT) and writes one line a net driven by a
# clock buffer or a clock gate: driver, cell, loads, pin and wire capacitance.

foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(POWER_SPEF)] 1]
read_spef $::env(POWER_SPEF)
sta::set_path_divider /
set_cmd_units -capacitance fF

set out [open $::env(POWER_OUT) w]
puts $out "net\tdriver\tcell\tloads\tpin_ff\twire_ff"
set count 0
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  if {![string match {BUF*} $cell] && ![string match {INV*} $cell] && ![string match {ICG*} $cell]} {
    continue
  }
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set name [get_full_name $net]
    if {![string match {clknet_*} $name] && ![string match {clkbuf_*} $name] && ![string match {ICG*} $cell]} {
      continue
    }
    set pin_cap 0.0
    set wire_cap 0.0
    set loads 0
    sta::redirect_string_begin
    report_net -digits 4 $name
    set text [sta::redirect_string_end]

    # Capacitances come as a rise-fall range: the mean is kept
    foreach line [split $text \n] {
      if {[regexp {Pin capacitance: ([0-9.]+)-([0-9.]+)} $line -> low high]} {
        set pin_cap [expr {($low + $high) / 2}]
      }
      if {[regexp {Wire capacitance: ([0-9.]+)-([0-9.]+)} $line -> low high]} {
        set wire_cap [expr {($low + $high) / 2}]
      }
      regexp {Number of loads: ([0-9]+)} $line -> loads
    }
    if {$loads == 0} {
      puts "CLOCK NETS: FAIL, report_net of $name not read"
      exit 1
    }
    puts $out [join [list $name [get_full_name $inst] $cell $loads $pin_cap $wire_cap] \t]
    incr count
  }
}
close $out
if {$count == 0} {
  puts "CLOCK NETS: FAIL, no clock-tree net found"
  exit 1
}
puts "CLOCK NETS: $count nets"
