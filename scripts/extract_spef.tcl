# ============================================================================
# extract_spef.tcl
# Parasitics of one level's routed DEF for the checks
# ============================================================================

set level $::env(CHECK_LEVEL)
set def   $::env(CHECK_BUILD)/$level/final/final.def
set spef  $::env(CHECK_OUT)/$level.spef

if {![file exists $def]} {
  puts "SPEF $level: FAIL, no routed DEF $def"
  exit 1
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(CHECK_MACRO_LEFS)] {
  read_lef $lef
}
read_def $def

# ----------------------------------------------------------------------------
# Cut resistances
# ----------------------------------------------------------------------------

# The technology LEF gives no cut layer a resistance, so every via would be
# extracted at 0 ohm. Each cut takes the kit's own value from its RC script
# (kohm a cut), as the sign-off extraction does.
if {![file exists $::env(KIT_RC)]} {
  puts "SPEF $level: FAIL, no RC script $::env(KIT_RC)"
  exit 1
}
set rc_file [open $::env(KIT_RC)]
set cuts 0
foreach line [split [read $rc_file] \n] {
  if {![regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kohm]} {
    continue
  }
  set layer [[ord::get_db_tech] findLayer $cut]
  if {$layer eq "NULL"} {
    puts "SPEF $level: FAIL, $::env(KIT_RC) names no layer $cut of the technology"
    exit 1
  }
  $layer setResistance [expr {$kohm * 1000.0}]
  puts [format "cut %-3s %6.2f ohm" $cut [$layer getResistance]]
  incr cuts
}
close $rc_file
if {!$cuts} {
  puts "SPEF $level: FAIL, no cut resistance in $::env(KIT_RC)"
  exit 1
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The kit has one set of rules, so both corners read the same file
extract_parasitics -ext_model_file $::env(EXTRACTION)
file mkdir [file dirname $spef]
write_spef $spef.new

# A net whose wires reach none of its pins is written without connections,
# which the timer refuses. It is left out here and named in the log, and
# the timing report lists it among the unannotated nets.
set source [open $spef.new]
set target [open $spef w]
set dropped {}
set block {}
while {[gets $source line] >= 0} {
  if {[string match {\*D_NET *} $line]} {
    set block [list $line]
    continue
  }
  if {[llength $block]} {
    lappend block $line
    if {$line ne "*END"} {
      continue
    }
    if {[lindex $block 1] eq "*CONN" && [lindex $block 2] eq "*CAP"} {
      lappend dropped [lindex $block 0 1]
    } else {
      puts $target [join $block \n]
    }
    set block {}
    continue
  }
  puts $target $line
}
close $source
close $target
file delete $spef.new
foreach net $dropped {
  puts "left out: $net"
}
puts "SPEF $level: written $spef with $cuts cut resistances, [llength $dropped] nets without connections left out"
