# ============================================================================
# place_repair.tcl
# Buffer trees, electrical repair and setup repair on the placement
# ============================================================================

source flow/util.tcl

# The repairs see scan shift as well, so scan_en is timed as a live input
# and gets a buffer tree of its own.
set ::scan_en_free 1
load_stage

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every switching port gets its own buffer, so that the block's pins see
# one known load and drive, whatever logic sits behind them
buffer_ports -inputs -outputs

# ----------------------------------------------------------------------------
# Buffer trees and electrical limits
# ----------------------------------------------------------------------------

# The buffers that an earlier repair left on nets are planned anew, so that
# a high-fanout net becomes a balanced tree rather than a chain
repair_design -pre_placement -slew_margin 10 -cap_margin 10

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

repair_timing -setup -setup_margin 0 -repair_tns 100

report_scan_enable_tree $::env(FLOW_OUT)/scan_enable.rpt

save_stage -placed
