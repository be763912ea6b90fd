# ============================================================================
# eco_repair.tcl
# Setup and hold repair of the routed ECO
# ============================================================================

# Cells in place keep their sites and the die is not placed again, so that
# only new and resized cells go to the legalizer. Logic cones stay as they
# are, which keeps the change small.
repair_timing -setup \
  -setup_margin $::env(ECO_SETUP_MARGIN) \
  -skip_cell_moves \
  -skip_placing_again \
  -skip_remap

# Hold cells may not take setup slack below its margin
repair_timing -hold \
  -setup_margin $::env(ECO_SETUP_MARGIN) \
  -hold_margin  $::env(HOLD_MARGIN) \
  -skip_cell_moves \
  -skip_placing_again
