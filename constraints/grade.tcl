# ============================================================================
# grade.tcl
# Speed grades: the clk period and the top's functional outside budgets
# ============================================================================

# The partition's functional SDC and both of the top's source this file
# before their clocks. The grade comes from LRP_GRADE, a Tcl or environment
# variable: the sign-off configurations set it for each mode, and the flow
# and the project's checks in the environment. A session without it stops
# here, so that no grade is taken by default.
#
# All times in ps. The outside budgets keep the 1,062.5 MHz grade's share
# of the period, rounded up (Kankakee-LRP timing, section 3):
#   ev_          65.0%     612 of 941, 578 of 888
#   dmi_, dmo_   45.2%     425 of 941, 402 of 888
#   pt_          39.9%     375 of 941, 354 of 888
# The register port (5 ns on reg_clk), scan shift (10 ns) and the
# partition's port budgets do not change with the grade.

set lrp_grades {
    1062 { period 941  ev 612  dm 425  pt 375 }
    1125 { period 888  ev 578  dm 402  pt 354 }
}

if {[info exists ::LRP_GRADE]} {
    set lrp_grade $::LRP_GRADE
} elseif {[info exists ::env(LRP_GRADE)]} {
    set lrp_grade $::env(LRP_GRADE)
} else {
    error "grade.tcl: LRP_GRADE is not set; name the speed grade, one of [dict keys $lrp_grades]"
}
if {![dict exists $lrp_grades $lrp_grade]} {
    error "grade.tcl: LRP_GRADE '$lrp_grade' is no speed grade; one of [dict keys $lrp_grades]"
}

# clk period of the functional mode, and one period as the bound of the
# crossings and of the asynchronous resets
set clk_period [dict get $lrp_grades $lrp_grade period]

# The top's outside budgets of its functional ports, in both modes
set ev_budget  [dict get $lrp_grades $lrp_grade ev]
set dm_budget  [dict get $lrp_grades $lrp_grade dm]
set pt_budget  [dict get $lrp_grades $lrp_grade pt]
