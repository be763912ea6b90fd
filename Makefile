# ============================================================================
# Makefile
# Kankakee-LRP build: model, simulation, synthesis, layout, sign-off
# ============================================================================

SHELL       := /bin/bash
BUILD       := build
PYTHON      ?= python3
THREADS     ?= 8

.PHONY: all
all: cases bench

-include tools/tools.mk
-include model/model.mk
-include tb/tb.mk
-include flow/flow.mk
-include scripts/checks.mk
-include scripts/handoff.mk

# The layout repeats exactly only at one thread count, and the flow's
# stamps hash it, so the targets that build or read the stages run at four
flow flow-lrp_part flow-lrp_top lrp_part-synth lrp_top-synth pictures check-floorplan check-floorplan-top: \
  override THREADS = 4

# ============================================================================
# Sign-off
# ============================================================================

SIGNOFF     ?= signoff

.PHONY: signoff-bench-top signoff-bench-part early-part early-top early-part-1125 early-top-1125
SIGNOFF_BENCH := lock,design,bench,mutants,coverage

signoff-bench-top:
	$(SIGNOFF) run signoff/lrp_top.toml --only $(SIGNOFF_BENCH) -j $(THREADS) --out $(BUILD)/signoff/bench_top

signoff-bench-part:
	$(SIGNOFF) run signoff/lrp_part.toml --only $(SIGNOFF_BENCH) -j $(THREADS) --out $(BUILD)/signoff/bench_part

early-part: $(BUILD)/lrp_part/place/placed.def
	$(SIGNOFF) run signoff/lrp_part.toml --early $< -j $(THREADS) --out $(BUILD)/signoff/early_part

early-top: $(BUILD)/lrp_top/synth/netlist.v
	$(SIGNOFF) run signoff/lrp_top.toml --early $< -j $(THREADS) --out $(BUILD)/signoff/early_top

early-part-1125: $(BUILD)/lrp_part/place/placed.def
	$(SIGNOFF) run signoff/lrp_part_1125.toml --early $< -j $(THREADS) --out $(BUILD)/signoff/early_part_1125

early-top-1125: $(BUILD)/lrp_top/synth/netlist.v
	$(SIGNOFF) run signoff/lrp_top_1125.toml --early $< -j $(THREADS) --out $(BUILD)/signoff/early_top_1125

# ============================================================================
# Whole sign-off of every level
# ============================================================================

# Rebuilds both levels from the RTL to GDS at the flow's fixed thread count,
# signs off the partition and then the top at each grade, each run recorded
# in runs/signoff.csv, and runs the project's own checks and the 1,025-column
# review case. The top's run at a grade reads the partition's run at that
# grade, so the partition goes first. A failing configuration does not stop
# the rest, and the target fails at the end if any step failed.
.PHONY: signoff
signoff:
	$(MAKE) flow THREADS=4
	@status=0; \
	for config in lrp_part lrp_part_1125 lrp_top lrp_top_1125; do \
	  $(SIGNOFF) run signoff/$$config.toml -j $(THREADS) --record --out $(BUILD)/signoff/$$config || status=1; \
	done; \
	$(MAKE) bench-4state checks || status=1; \
	$(MAKE) bench-review-wrap || status=1; \
	exit $$status

# ============================================================================
# Continuous integration
# ============================================================================

# The lanes run side by side, 14 threads in all, and each runs its steps in
# order at the thread count before its colon. A step written STEP@AFTER
# waits for AFTER and then takes CI_BUILT as it stands (make -o). Every make
# that needs a flow stage rewrites the stage's stamp, and two at once can
# clash, so only ci-flow builds or checks the placed partition's stages.
CI_BUILT := $(BUILD)/lrp_part/scan_stitch/scan_stitch.odb
CI_LANES := 4:ci-flow,early-top@ci-flow,early-top-1125@early-top \
            3:bench-period,bench-reset-order,bench-reset-order-4state,bench-dmi-loss,bench-dmi-reset,ci-equiv@ci-flow,early-part@ci-flow,early-part-1125@ci-flow,check-floorplan@ci-flow \
            4:signoff-bench-top \
            3:model-test,bench-4state,bench-review,bench-review-r14,bench-review-r14-rtl,bench-memory,signoff-bench-part

.PHONY: ci
ci:
	CI_BUILT='$(CI_BUILT)' scripts/ci.sh $(CI_LANES)
