# ============================================================================
# synth.tcl
# Synthesis of one level to ASAP7 cells at SS
# ============================================================================

set top      $::env(SYNTH_TOP)
set out      $::env(SYNTH_OUT)
set cell_lib $::env(SYNTH_CELL_LIBS)
set macros   [expr {[info exists ::env(SYNTH_MACRO_LIBS)] ? $::env(SYNTH_MACRO_LIBS) : ""}]
set boxes    [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}]
set defines  [expr {[info exists ::env(SYNTH_DEFINES)] ? $::env(SYNTH_DEFINES) : ""}]

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first file sets the time unit, so the cells come before the macros.
foreach lib $cell_lib {
  read_liberty $lib
}
foreach lib $macros {
  read_liberty $lib
}

set_dont_use $::env(SYNTH_DONT_USE)
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

set rtl_options [list -top $top -include $::env(SYNTH_INCLUDE)]
foreach box $boxes {
  lappend rtl_options -blackbox $box
}
foreach define $defines {
  lappend rtl_options -define $define
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_FILES)

# Registers keep their names and bits, so that the RTL check of sign-off can
# follow them through the netlist. Both settings must precede the link.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design $top

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

write_netlist $out/netlist.v

report_results               > $out/results.rpt
report_cell_usage -flat      > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
report_wns                   > $out/wns.rpt
report_tns                  >> $out/wns.rpt
