# ============================================================================
# flat_design.tcl
# Flat load of the top and its partitions for the checks
# ============================================================================

# The caller sets check_label before sourcing, and every missing input
# ends the session with a FAIL line under that label.
proc check_input {path} {
  if {![file exists $path]} {
    puts "$::check_label: FAIL, missing input $path"
    exit 1
  }
  return $path
}

# Speed grade, read as the constraints read it, for the period in the
# session's lines
if {[catch {namespace eval ::grade {source constraints/grade.tcl}} message]} {
  puts "$::check_label: FAIL, $message"
  exit 1
}
set grade_period $::grade::clk_period

set build      $::env(CHECK_BUILD)
set checks     $::env(CHECK_OUT)
set mode       $::env(CHECK_MODE)
set corner     $::env(CHECK_CORNER)
set partitions {u_part0 u_part1 u_part2 u_part3}

set top_netlist  [check_input [expr {[info exists ::env(CHECK_TOP_NETLIST)] ? $::env(CHECK_TOP_NETLIST) : "$build/lrp_top/final/netlist.v"}]]
set part_netlist [check_input [expr {[info exists ::env(CHECK_PART_NETLIST)] ? $::env(CHECK_PART_NETLIST) : "$build/lrp_part/final/netlist.v"}]]
set top_spef     [check_input [expr {[info exists ::env(CHECK_TOP_SPEF)] ? $::env(CHECK_TOP_SPEF) : "$checks/lrp_top.spef"}]]
set part_spef    [check_input [expr {[info exists ::env(CHECK_PART_SPEF)] ? $::env(CHECK_PART_SPEF) : "$checks/lrp_part.spef"}]]

# Parasitics older than their netlist belong to an earlier layout
foreach {spef netlist} [list $top_spef $top_netlist $part_spef $part_netlist] {
  if {[file mtime $spef] < [file mtime $netlist]} {
    puts "$::check_label: FAIL, $spef is older than $netlist"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

switch $corner {
  ss      { set libraries $::env(CHECK_SLOW_LIBS) }
  ff      { set libraries $::env(CHECK_FAST_LIBS) }
  default { puts "$::check_label: FAIL, unknown corner $corner" ; exit 1 }
}
foreach library $libraries {
  read_liberty [check_input $library]
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

# The partition's own netlist stands in for its macro view, so the link
# keeps u_part0 .. u_part3 as hierarchical instances.
if {[catch {
  read_verilog $part_netlist
  read_verilog $top_netlist
  link_design lrp_top
} message]} {
  puts "$::check_label: FAIL, the top does not link: $message"
  exit 1
}
foreach instance $partitions {
  if {[get_cells -quiet $instance] eq "" || [get_property [get_cells $instance] ref_name] ne "lrp_part"} {
    puts "$::check_label: FAIL, $instance is not a linked lrp_part"
    exit 1
  }
}

if {[catch {
  read_spef $top_spef
  foreach instance $partitions {
    read_spef -path $instance $part_spef
  }
} message]} {
  puts "$::check_label: FAIL, parasitics not read: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The mode's constraints as the top level resolved them, with its own
# reference registers and the corner's derates (flat_constraints.tcl)
set sdc [check_input $checks/lrp_top_${::grade::lrp_grade}_${mode}_${corner}.sdc]
if {[file mtime $sdc] < [file mtime $top_spef]} {
  puts "$::check_label: FAIL, $sdc is older than $top_spef"
  exit 1
}
if {[catch {read_sdc $sdc} message]} {
  puts "$::check_label: FAIL, $sdc not read: $message"
  exit 1
}
set_propagated_clock [all_clocks]
