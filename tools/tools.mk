# ============================================================================
# tools.mk
# Commands of the synthesis, layout, simulation and equivalence tools
# ============================================================================

-include tools/sim.mk
-include tools/synth.mk
-include tools/pnr.mk
-include tools/equiv.mk
