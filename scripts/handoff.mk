# ============================================================================
# handoff.mk
# Hand-off set of both levels at every grade
# ============================================================================

HANDOFF_OUT          ?= $(BUILD)/handoff
HANDOFF_SIGNOFF_DIR  ?= $(BUILD)/signoff
HANDOFF_CLOCK_LAYERS  = $(CHECK_OUT)/clock_layers.rpt
HANDOFF_CLOCK_LOG     = $(basename $(HANDOFF_CLOCK_LAYERS)).log

# Sign-off configuration of a level at a grade. Those of the 1,062.5 MHz
# grade keep the level's own name, as in release 1.2.
HANDOFF_CONFIG = $(1)$(if $(filter-out 1062,$(2)),_$(2))

# Sign-off folder of each configuration, whole runs by default
$(foreach level,$(FLOW_LEVELS),$(foreach grade,$(GRADES),\
  $(eval HANDOFF_SIGNOFF.$(call HANDOFF_CONFIG,$(level),$(grade)) ?= \
    $(HANDOFF_SIGNOFF_DIR)/$(call HANDOFF_CONFIG,$(level),$(grade)))))

# Set to accept sign-off runs made with --only, for trials of the target.
# The set is then marked partial in its manifest and is no release.
HANDOFF_PARTIAL ?=

# ----------------------------------------------------------------------------
# Built items
# ----------------------------------------------------------------------------

HANDOFF_VIEWS = $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).lib) \
                $(foreach mode,$(VIEW_MODES),$(foreach grade,$(GRADES),$(BUILD)/$(1)/views/$(1)_$(mode)_$(grade).sdc)) \
                $(BUILD)/$(1)/views/$(1).lef $(BUILD)/$(1)/views/$(1).spef

HANDOFF_BUILT := $(foreach level,$(FLOW_LEVELS),$(BUILD)/$(level)/final/final.gds $(call HANDOFF_VIEWS,$(level)))

# The clock-layer check runs again on every hand-off, once the routed DEFs
# are current. Its verdict lines are kept for the hand-off script, which
# accepts a failing level only with its row in signoff/pending, so the
# check's own exit status does not stop make here. The check prints its
# verdicts before it closes the report, so the log is stamped once the
# check has ended, as the hand-off script wants it newer than the report.
$(HANDOFF_CLOCK_LOG): $(foreach level,$(FLOW_LEVELS),$(BUILD)/$(level)/final/final.gds) FORCE
	@mkdir -p $(@D)
	@$(MAKE) --no-print-directory check-clock-layers > $@ 2>&1 || true
	@touch $@
	@grep -h '^CLOCK LAYERS' $@ || true

# ----------------------------------------------------------------------------
# Stamps
# ----------------------------------------------------------------------------

# HANDOFF_SETTINGS LEVEL EXTRA: the last line of the level's stamps, made
# as the flow's stamp rule makes it
HANDOFF_SETTINGS = "$$(echo "$(subst ",,$(call FLOW_SETTINGS,$(1)) $(2))" | sha256sum | cut -c1-64)"

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

# The flow's stamps hash the thread count, and sign-off builds at 4. Any
# other count, even one given on the command line, would rebuild every stage.
.PHONY: handoff
handoff: override THREADS = 4
handoff: $(HANDOFF_BUILT) $(HANDOFF_CLOCK_LOG)
	@$(PYTHON) scripts/handoff.py --out $(HANDOFF_OUT) --build $(BUILD) \
	  $(foreach level,$(FLOW_LEVELS),\
	    --settings $(level) $(call HANDOFF_SETTINGS,$(level),) $(call HANDOFF_SETTINGS,$(level),$(SYNTH_SETTINGS)) \
	    $(foreach grade,$(GRADES),--signoff $(level) $(grade) signoff/$(call HANDOFF_CONFIG,$(level),$(grade)).toml \
	      $(HANDOFF_SIGNOFF.$(call HANDOFF_CONFIG,$(level),$(grade))))) \
	  --stages $(FLOW_STAGES) --corners $(VIEW_CORNERS) --modes $(VIEW_MODES) --grades $(GRADES) \
	  --timing-setup constraints/timing_setup.tcl \
	  --clock-layers $(HANDOFF_CLOCK_LAYERS) $(HANDOFF_CLOCK_LOG) --pending signoff/pending \
	  $(if $(HANDOFF_PARTIAL),--partial)
