# ============================================================================
# timing_setup.tcl
# Margins, derates, drivers and loads for every mode
# ============================================================================

# The SDC that sources this file has created its clocks and set its case
# analysis. Port budgets follow it, so that they see these loads and derates.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock margins and transition limits
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

set_max_transition 120 [current_design]
set_max_transition  60 -clock_path [all_clocks]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# A level's timing views are written with no driver on any input, which
# write_timing_model would otherwise add to the arcs of the view. The
# level that instantiates the view times its own drivers.
if {![info exists ::timing_views] || !$::timing_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Derates by corner
# ----------------------------------------------------------------------------

# Sign-off names the corner's role, and the flow does so for each corner's
# mode. Elsewhere the scenes that time this mode decide, and the slow
# corner's derates apply unless every scene is a fast or typical one. The
# timer keeps derates per mode, not per corner, so a session that times SS
# with FF or TT in one mode gets the SS derates at all.
if {[info exists ::timing_role]} {
    set slow_corner [expr {$::timing_role eq "slow"}]
} elseif {[info exists ::SIGNOFF_ROLE]} {
    set slow_corner [expr {$::SIGNOFF_ROLE eq "slow"}]
} elseif {[info exists ::env(SIGNOFF_ROLE)]} {
    set slow_corner [expr {$::env(SIGNOFF_ROLE) eq "slow"}]
} elseif {[info commands ::sta::find_mode_scenes_matching] ne ""} {
    set scenes [sta::find_mode_scenes_matching * [sta::cmd_mode_name]]
    set quick_scenes [lsearch -all -inline -regexp -nocase $scenes {^(ff|tt|bc|tc|fast|typ)}]
    set slow_corner [expr {![llength $scenes] || [llength $quick_scenes] < [llength $scenes]}]
} else {
    set slow_corner 1
}

# Late cell delay carries 5% of variation, and 6% of ageing at SS
if {$slow_corner} {
    set cell_late  1.113
    set macro_late 1.166
} else {
    set cell_late  1.05
    set macro_late 1.10
}

set_timing_derate -late  $cell_late -cell_delay
set_timing_derate -early 0.95       -cell_delay
set_timing_derate -late  1.05       -net_delay
set_timing_derate -early 0.95       -net_delay

# The SRAM macros have a typical view only, so their own spread is taken
# as 10% in place of the cells' 5%.
set macro_cells [get_lib_cells -quiet {*/fakeram_256x64 */fakeram_32x46}]
if {[llength $macro_cells]} {
    set_timing_derate -late  $macro_late -cell_delay $macro_cells
    set_timing_derate -early 0.90        -cell_delay $macro_cells
}
