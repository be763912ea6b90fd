# ============================================================================
# scan_swap.tcl
# Flops to their scan twins, scan enable joined
# ============================================================================

source flow/util.tcl

load_stage

set block [ord::get_db_block]
set db    [ord::get_db]

set enable_port [$block findBTerm $::env(SCAN_ENABLE)]
if {$enable_port eq "NULL"} {
  fail "no port $::env(SCAN_ENABLE)"
}
set enable_net [$enable_port getNet]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# The scan twins have the pins of the plain flop plus SE and SI, which the
# database refuses in a master swap, so each flop is made anew under its own
# name with its nets carried over.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {[string match $::env(CLOCK_GATE_CELLS) $name]} {
    continue
  }
  if {![regsub $::env(SCAN_FROM) $name $::env(SCAN_TO) twin_name]} {
    fail "[$inst getName] is a $name, which has no scan twin"
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    fail "no cell $twin_name for [$inst getName]"
  }

  set inst_name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $enable_net
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan setLocation {*}$location
    $scan setOrient $orient
    $scan setPlacementStatus $status
  }
  incr swapped
}

global_connect

puts "swapped $swapped flops"
if {$swapped == 0} {
  fail "no flop was swapped"
}

save_stage -open_scan_inputs
