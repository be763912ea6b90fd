# ============================================================================
# flat_constraints.tcl
# Top constraints resolved with the partitions as macros
# ============================================================================

set grade   [expr {[info exists ::env(LRP_GRADE)] ? $::env(LRP_GRADE) : "ungraded"}]
set mode    $::env(CHECK_MODE)
set corner  $::env(CHECK_CORNER)
set build   $::env(CHECK_BUILD)
set checks  $::env(CHECK_OUT)
set label   "FLAT $grade $mode $corner constraints"

proc check_input {path} {
  if {![file exists $path]} {
    puts "$::label: FAIL, missing input $path"
    exit 1
  }
  return $path
}

# ----------------------------------------------------------------------------
# Libraries and layout
# ----------------------------------------------------------------------------

switch $corner {
  ss      { set libraries $::env(CHECK_SLOW_LIBS) ; set ::SIGNOFF_ROLE slow }
  ff      { set libraries $::env(CHECK_FAST_LIBS) ; set ::SIGNOFF_ROLE fast }
  default { puts "$label: FAIL, unknown corner $corner" ; exit 1 }
}
lappend libraries $::env(CHECK_PART_VIEWS)/lrp_part_$corner.lib
foreach library $libraries {
  read_liberty [check_input $library]
}

read_lef [check_input $::env(TECH_LEF)]
foreach lef [concat $::env(CELL_LEFS) $::env(CHECK_MACRO_LEFS)] {
  read_lef [check_input $lef]
}
set top_def  [check_input $build/lrp_top/final/final.def]
set top_spef [check_input [expr {[info exists ::env(CHECK_TOP_SPEF)] ? $::env(CHECK_TOP_SPEF) : "$checks/lrp_top.spef"}]]
if {[file mtime $top_spef] < [file mtime $top_def]} {
  puts "$label: FAIL, $top_spef is older than $top_def"
  exit 1
}
if {[catch {
  read_def $top_def
  read_spef $top_spef
} message]} {
  puts "$label: FAIL, the top layout is not read: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The top's port budgets count from the mean clock arrival at its own
# registers, each partition being a macro here as at the top's sign-off.
# The flat session reads the constraints written below, because its own
# mean would also take in every register inside the partitions.
set ::clock_tree_built 1
set sdc [check_input constraints/lrp_top_$mode.sdc]
if {[catch {read_sdc $sdc} message]} {
  puts "$label: FAIL, $sdc not read: $message"
  exit 1
}
set_propagated_clock [all_clocks]

# A clock without its reference register would leave its ports timed from
# the ideal edge.
foreach clock {clk reg_clk} {
  set chosen [array names ::clock_arrival::chosen $clock,*]
  if {[llength $chosen] != 1} {
    puts "$label: FAIL, $clock has [llength $chosen] reference registers"
    exit 1
  }
  puts "$label: $clock budgets from [string range [lindex $chosen 0] [string length $clock,] end]"
}

set written $checks/lrp_top_${grade}_${mode}_${corner}.sdc
write_sdc -no_timestamp -digits 6 $written
puts "$label: written $written"
