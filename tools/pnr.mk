# ============================================================================
# pnr.mk
# Place-and-route command for the layout stages
# ============================================================================

PNR := laypnr

# PNR_STAGE OUT SCRIPT: run one stage script, its log and time under OUT
define PNR_STAGE
	/usr/bin/time -f %e -o $(1)/time.txt \
	  $(PNR) -threads $(THREADS) -no_init -no_splash -exit -log $(1)/stage.log $(2) \
	  > $(1)/stdout.log 2>&1 || { tail -30 $(1)/stage.log; exit 1; }
endef

# Hook of the layout tool's own repair on extracted wires, sourced by the
# detailed-route stage
export ROUTED_REPAIR_HOOK := $(abspath tools/hooks/routed_repair.tcl)

# Hook of the layout tool's own setup and hold repair in the ECO stage
export ECO_REPAIR_HOOK := $(abspath tools/hooks/eco_repair.tcl)

# Hook of the layout tool's own routing rules for the clock trunk nets,
# sourced by the routing stages
export TRUNK_ROUTING_HOOK := $(abspath tools/hooks/trunk_routing.tcl)

# Hook of the layout tool's own edit sessions and trials, sourced by the
# clock trunk ECO stage
export TRUNK_TRIALS_HOOK := $(abspath tools/hooks/trunk_trials.tcl)
