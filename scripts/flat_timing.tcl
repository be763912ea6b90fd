# ============================================================================
# flat_timing.tcl
# Flat setup and hold across the top and its partitions
# ============================================================================

set grade [expr {[info exists ::env(LRP_GRADE)] ? $::env(LRP_GRADE) : "ungraded"}]
set check_label "FLAT $grade $::env(CHECK_MODE) $::env(CHECK_CORNER)"
source [file join [file dirname [info script]] flat_design.tcl]

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

# Setup is judged at SS only, hold at both corners
set sides [expr {$corner eq "ss" ? {max min} : {min}}]
set report $checks/flat_timing_${grade}_${mode}_${corner}.rpt
file delete -force $report
set failed 0
set lines {}

foreach side $sides {
  set name   [expr {$side eq "max" ? "setup" : "hold"}]
  set worst  [expr {[sta::worst_slack_cmd $side] * 1e12}]
  set total  [expr {[sta::total_negative_slack_cmd $side] * 1e12}]
  set ends   [sta::endpoint_violation_count $side]
  set verdict [expr {$worst >= 0 ? "PASS" : "FAIL"}]
  if {$worst < 0} {
    set failed 1
  }
  lappend lines [format "%s %s: %s, worst slack %.1f ps, total %.1f ps over %d endpoints, grade period %d ps" \
    $check_label $name $verdict $worst $total $ends $grade_period]
  report_checks -path_delay $side -group_path_count 20 -fields {slew cap fanout} -digits 1 >> $report
}

check_setup -verbose >> $report
report_parasitic_annotation >> $report
foreach line $lines {
  puts $line
}
exit $failed
