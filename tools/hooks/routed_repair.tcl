# ============================================================================
# routed_repair.tcl
# Timing repair on extracted wires after detailed routing
# ============================================================================

# The layout tool's own routed repair: it resizes and buffers on extracted
# parasitics and reroutes only the nets it touched.
repair_routed_timing \
  -setup_margin 0 \
  -hold_margin  $::env(HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(EXTRACTION)] \
  -route_args   $route_options
