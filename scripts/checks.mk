# ============================================================================
# checks.mk
# Project checks of the routed levels beside sign-off
# ============================================================================

CHECK_OUT     := $(BUILD)/checks
CHECK_THREADS := 4
CHECK_LEVELS  := lrp_part lrp_top

# Each check reads what the flow left and fails on a missing input, so no
# target here depends on a flow stage that make would then rebuild.
CHECK_ENV = TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(strip $(CELL_LEFS))' EXTRACTION='$(EXTRACTION)' \
            KIT_RC='$(PLATFORM_DIR)/setRC.tcl' CHECK_BUILD=$(BUILD) CHECK_OUT=$(CHECK_OUT)

CHECK_OPENROAD = $(OPENROAD) -no_init -no_splash -threads $(1) -exit
CHECK_STA      = sta -no_init -no_splash -threads $(1) -exit

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

CHECK_MACRO_LEFS.lrp_part := $(lrp_part.MACRO_LEFS)
CHECK_MACRO_LEFS.lrp_top  := $(lrp_top.MACRO_LEFS)

# CHECK_SPEF LEVEL: extracted again whenever the routed DEF or the script is newer
define CHECK_SPEF
.PHONY: check-spef-$(1)
check-spef-$(1):
	@mkdir -p $(CHECK_OUT)
	@if [ ! -f $(CHECK_OUT)/$(1).spef ] || [ $(BUILD)/$(1)/final/final.def -nt $(CHECK_OUT)/$(1).spef ] || \
	    [ scripts/extract_spef.tcl -nt $(CHECK_OUT)/$(1).spef ]; then \
	  env $(CHECK_ENV) CHECK_LEVEL=$(1) CHECK_MACRO_LEFS='$(strip $(CHECK_MACRO_LEFS.$(1)))' \
	    $(call CHECK_OPENROAD,$(CHECK_THREADS)) scripts/extract_spef.tcl > $(CHECK_OUT)/$(1).spef.log 2>&1; \
	  status=$$$$?; grep '^SPEF' $(CHECK_OUT)/$(1).spef.log; exit $$$$status; \
	fi
endef

$(foreach level,$(CHECK_LEVELS),$(eval $(call CHECK_SPEF,$(level))))

# ----------------------------------------------------------------------------
# Flat timing and clocks
# ----------------------------------------------------------------------------

# The kit's clock gates carry a condition on their falling arc. Held open,
# as in shift, the timer then disables the default arc too, so no rising
# edge passes the gate and its registers go unclocked. The sessions read
# copies of the sequential libraries without that condition, as the top's
# sign-off does.
CHECK_LIB_DIR    := $(CHECK_OUT)/liberty
CHECK_MENDED      = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(lib)),$(CHECK_LIB_DIR)/$(notdir $(lib)),$(lib)))
CHECK_SLOW_LIBS  := $(call CHECK_MENDED,$(CELL_LIBS)) $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram_32x46.lib
CHECK_FAST_LIBS  := $(call CHECK_MENDED,$(FAST_LIBS)) $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram_32x46.lib
CHECK_MENDED_LIBS = $(filter $(CHECK_LIB_DIR)/%,$(CHECK_SLOW_LIBS) $(CHECK_FAST_LIBS))
CHECK_FLAT_ENV    = $(CHECK_ENV) CHECK_SLOW_LIBS='$(strip $(CHECK_SLOW_LIBS))' \
                    CHECK_FAST_LIBS='$(strip $(CHECK_FAST_LIBS))'

$(CHECK_LIB_DIR)/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	@perl -0777 -pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$$1/g' $< > $@.new
	@cmp -s $< $@.new && { echo "LIBERTY: FAIL, no conditional clock-gate arc in $<"; exit 1; } || mv $@.new $@

# Setup at SS, hold at SS and FF, in both modes, at every speed grade. Each
# mode, corner and grade is a session of its own, because the timer keeps
# derates per mode.
CHECK_GRADES   := $(GRADES)
CHECK_SESSIONS := func:ss func:ff shift:ss shift:ff

# The top's constraints of each session, resolved on the top level with the
# partitions' views, for the flat sessions to read
.PHONY: check-flat-constraints
check-flat-constraints: check-spef-lrp_top $(CHECK_MENDED_LIBS)
	@status=0; \
	for grade in $(CHECK_GRADES); do \
	  for session in $(CHECK_SESSIONS); do \
	    mode=$${session%:*}; corner=$${session#*:}; \
	    env $(CHECK_FLAT_ENV) CHECK_PART_VIEWS=$(PART_VIEWS) CHECK_MACRO_LEFS='$(strip $(CHECK_MACRO_LEFS.lrp_top))' \
	      LRP_GRADE=$$grade CHECK_MODE=$$mode CHECK_CORNER=$$corner \
	      $(call CHECK_OPENROAD,1) scripts/flat_constraints.tcl > $(CHECK_OUT)/flat_constraints_$${grade}_$${mode}_$${corner}.log 2>&1 & \
	  done; \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	for grade in $(CHECK_GRADES); do \
	  for session in $(CHECK_SESSIONS); do \
	    mode=$${session%:*}; corner=$${session#*:}; \
	    log=$(CHECK_OUT)/flat_constraints_$${grade}_$${mode}_$${corner}.log; \
	    grep "^FLAT $$grade $$mode $$corner constraints:" $$log; \
	    grep -q "^FLAT $$grade $$mode $$corner constraints: written" $$log || \
	      { echo "FLAT $$grade $$mode $$corner constraints: FAIL, nothing written, see $$log"; status=1; }; \
	  done; \
	done; \
	exit $$status

# A session passes only with its verdict lines, setup and hold at SS and
# hold at FF, so one that stops early fails however it exits.
.PHONY: check-flat-timing
check-flat-timing: check-spef-lrp_part check-flat-constraints
	@status=0; \
	for grade in $(CHECK_GRADES); do \
	  for session in $(CHECK_SESSIONS); do \
	    mode=$${session%:*}; corner=$${session#*:}; \
	    env $(CHECK_FLAT_ENV) LRP_GRADE=$$grade CHECK_MODE=$$mode CHECK_CORNER=$$corner \
	      $(call CHECK_STA,1) scripts/flat_timing.tcl > $(CHECK_OUT)/flat_timing_$${grade}_$${mode}_$${corner}.log 2>&1 & \
	  done; \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	for grade in $(CHECK_GRADES); do \
	  for session in $(CHECK_SESSIONS); do \
	    mode=$${session%:*}; corner=$${session#*:}; \
	    log=$(CHECK_OUT)/flat_timing_$${grade}_$${mode}_$${corner}.log; \
	    expected=$$([ $$corner = ss ] && echo 2 || echo 1); \
	    found=$$(grep -c "^FLAT $$grade $$mode $$corner \(setup\|hold\): \(PASS\|FAIL\)," $$log); \
	    grep '^FLAT' $$log; \
	    if [ "$$found" != "$$expected" ]; then \
	      echo "FLAT $$grade $$mode $$corner: FAIL, $$found of $$expected verdicts in $$log"; status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status

# Clock paths stage by stage at SS, for tracing the clock report's figures;
# it judges nothing, and reads what check-clocks left
.PHONY: clock-trace
clock-trace:
	@for grade in $(CHECK_GRADES); do \
	  env $(CHECK_FLAT_ENV) LRP_GRADE=$$grade CHECK_MODE=func CHECK_CORNER=ss \
	    $(call CHECK_STA,$(CHECK_THREADS)) scripts/clock_trace.tcl > $(CHECK_OUT)/clock_trace_$$grade.log 2>&1 \
	  || { tail -5 $(CHECK_OUT)/clock_trace_$$grade.log; exit 1; }; \
	  tail -1 $(CHECK_OUT)/clock_trace_$$grade.log; \
	done

# One session a grade, side by side, each closing with its summary line
.PHONY: check-clocks
check-clocks: check-spef-lrp_part check-flat-constraints
	@status=0; \
	for grade in $(CHECK_GRADES); do \
	  env $(CHECK_FLAT_ENV) LRP_GRADE=$$grade CHECK_MODE=func CHECK_CORNER=ss \
	    $(call CHECK_STA,$(CHECK_THREADS)) scripts/clock_report.tcl > $(CHECK_OUT)/clock_report_$$grade.log 2>&1 & \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	for grade in $(CHECK_GRADES); do \
	  log=$(CHECK_OUT)/clock_report_$$grade.log; \
	  grep '^CLOCK' $$log; \
	  grep -q "^CLOCK $$grade: \(PASS\|FAIL\)," $$log || { echo "CLOCK $$grade: FAIL, no verdict in $$log"; status=1; }; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Layout figures
# ----------------------------------------------------------------------------

CHECK_TRUNK_LAYER.lrp_part := M5
CHECK_TRUNK_LAYER.lrp_top  := M6

# Every shape of a clock trunk net below the trunk layers, by net, layer and
# length, with the pin access marked: a hand-off file
.PHONY: check-clock-layers
check-clock-layers:
	@mkdir -p $(CHECK_OUT)
	@$(PYTHON) scripts/clock_layers.py \
	  $(foreach level,$(CHECK_LEVELS),--level $(level) $(BUILD)/$(level)/final/final.def $(CHECK_TRUNK_LAYER.$(level))) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(PART_VIEWS)/lrp_part.lef --partition $(lrp_top.PART_NAME) \
	  --report $(CHECK_OUT)/clock_layers.rpt

.PHONY: check-slvt
check-slvt:
	@$(PYTHON) scripts/slvt_share.py --limit $(SLVT_MAX_PCT) \
	  $(foreach level,$(CHECK_LEVELS),$(level)=$(BUILD)/$(level)/final/netlist.v)

CHECK_TOP_DEF ?= $(BUILD)/lrp_top/final/final.def

.PHONY: check-geometry
check-geometry:
	@$(PYTHON) scripts/partition_geometry.py --placed-def $(BUILD)/lrp_part/scan_stitch/scan_stitch.def \
	  --part-def $(BUILD)/lrp_part/final/final.def \
	  --top-def $(CHECK_TOP_DEF) --lef $(TECH_LEF) $(CELL_LEFS) $(lrp_part.MACRO_LEFS) $(lrp_top.MACRO_LEFS)

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

CHECK_SCAN_RECORD = $(BUILD)/$(1)/scan_stitch/chains.txt
CHECK_SCAN        = $(PYTHON) scripts/scan_shift.py --libs '$(strip $(CELL_LIBS))' \
                    --simulator icarus --max-length $(lrp_part.SCAN_MAX_LENGTH)

# Icarus keeps X apart from 0 and 1, so a chain fed from an open input
# fails as X. Each level runs on one thread, and both run side by side.
# The top runs with the partition's views netlist, the one its layout read.
.PHONY: check-scan
check-scan:
	@mkdir -p $(CHECK_OUT)
	@status=0; \
	$(CHECK_SCAN) --level lrp_part --chains 28 --out $(CHECK_OUT)/scan/lrp_part \
	  --netlist $(BUILD)/lrp_part/final/netlist.v --record $(call CHECK_SCAN_RECORD,lrp_part) \
	  > $(CHECK_OUT)/scan_lrp_part.log 2>&1 & \
	$(CHECK_SCAN) --level lrp_top --chains 137 --out $(CHECK_OUT)/scan/lrp_top \
	  --netlist $(BUILD)/lrp_top/final/netlist.v --netlist $(PART_VIEWS)/lrp_part.v \
	  --record $(call CHECK_SCAN_RECORD,lrp_top) --part-record $(call CHECK_SCAN_RECORD,lrp_part) \
	  > $(CHECK_OUT)/scan_lrp_top.log 2>&1 & \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	grep -h '^SCAN-SHIFT\|^Build' $(CHECK_OUT)/scan_lrp_part.log $(CHECK_OUT)/scan_lrp_top.log; \
	exit $$status

# ----------------------------------------------------------------------------
# All checks
# ----------------------------------------------------------------------------

CHECKS := check-flat-timing check-clocks check-clock-layers check-slvt check-geometry check-scan

# Every check runs, and the target fails if any of them failed
.PHONY: checks
checks:
	@failed=""; \
	for check in $(CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "CHECKS: FAIL,$$failed"; exit 1; fi; \
	echo "CHECKS: PASS"

# ----------------------------------------------------------------------------
# Power analysis
# ----------------------------------------------------------------------------

# Tables of a power analysis record from each configuration's sign-off run:
# power by group and unit, memories, registers, clock gates, clock tree and
# leakage. Each run is read at its own clk period against its own limits,
# and the top with the partition's run of the same grade.
POWER_RUN     ?= $(BUILD)/signoff
POWER_OUT     := $(BUILD)/power
POWER_CONFIGS := lrp_part lrp_top lrp_part_1125 lrp_top_1125

POWER_PART.lrp_top      := --partition $(POWER_RUN)/lrp_part
POWER_PART.lrp_top_1125 := --partition $(POWER_RUN)/lrp_part_1125

.PHONY: power-report
power-report: $(foreach config,$(POWER_CONFIGS),power-report-$(config))

.PHONY: $(foreach config,$(POWER_CONFIGS),power-report-$(config))
$(foreach config,$(POWER_CONFIGS),power-report-$(config)): power-report-%:
	@mkdir -p $(POWER_OUT)
	@libs=$$(sed -n 's/^set ::so::libs \[list \(.*\)\]$$/\1/p' $(POWER_RUN)/$*/power/power.tcl | tr -d '"'); \
	  test -n "$$libs" || { echo "POWER REPORT: FAIL, no libraries in $(POWER_RUN)/$*/power/power.tcl"; exit 1; }; \
	  env POWER_LIBS="$$libs" POWER_ODB=$(POWER_RUN)/$*/layout/final.odb POWER_SPEF=$(POWER_RUN)/$*/parasitics/TT.spef \
	    POWER_OUT=$(POWER_OUT)/$*_clock_nets.tsv $(call CHECK_OPENROAD,1) scripts/clock_nets.tcl > $(POWER_OUT)/$*_clock_nets.log 2>&1 \
	  || { tail -5 $(POWER_OUT)/$*_clock_nets.log; exit 1; }
	@$(PYTHON) scripts/power_report.py $(POWER_RUN)/$* $(POWER_OUT)/$*_clock_nets.tsv \
	  --limits signoff/$*.limits.toml $(POWER_PART.$*) > $(POWER_OUT)/$*.rst \
	  || { tail -1 $(POWER_OUT)/$*.rst; exit 1; }
	@echo "$*:"
	@head -16 $(POWER_OUT)/$*.rst

# ----------------------------------------------------------------------------
# Equivalence against release 1.1
# ----------------------------------------------------------------------------

# Each level's routed netlist against the RTL of release 1.1. Release 1.2
# clocks each memory through a gate in its wrapper, so each memory and its
# gate are folded into a box of the wrapper, whose pins are compared; the
# folding script checks that the gate is enabled by the memory's ce_in.
BASE_RELEASE := 272c9f1
BASE_RTL     := $(BUILD)/base_rtl

$(BASE_RTL)/$(BASE_RELEASE).stamp:
	@rm -rf $(BASE_RTL) && mkdir -p $(BASE_RTL)
	git archive $(BASE_RELEASE) rtl | tar -x -C $(BASE_RTL)
	@touch $@

MEMORY_WRAPPERS.lrp_part := fakeram_256x64=lrp_sram_256x64
MEMORY_WRAPPERS.lrp_top  := fakeram_32x46=lrp_sram_32x46
EQUIV_CLOCKS.lrp_part    := clk
EQUIV_CLOCKS.lrp_top     := clk reg_clk

.PHONY: equiv-base equiv-base-lrp_part equiv-base-lrp_top
equiv-base: equiv-base-lrp_part equiv-base-lrp_top

equiv-base-lrp_part equiv-base-lrp_top: THREADS = 4
# The release's RTL is synthesized once more with the wrappers as boxes, so
# that the checker's hints name the same boxes as the folded netlist.
MEMORY_BOXES = $(foreach pair,$(MEMORY_WRAPPERS.$(1)),$(lastword $(subst =, ,$(pair))))

equiv-base-lrp_part equiv-base-lrp_top: equiv-base-%: $(BASE_RTL)/$(BASE_RELEASE).stamp
	@mkdir -p $(BUILD)/$*/equiv_base_in
	$(PYTHON) scripts/fold_memory_gates.py $(BUILD)/$*/final/final.v $(BUILD)/$*/equiv_base_in/folded.v $(MEMORY_WRAPPERS.$*)
	$(call SYNTH_RUN,$(BUILD)/$*/equiv_base_in/synth,$*,$($*.SDC),$(patsubst rtl/%,$(BASE_RTL)/rtl/%,$($*.RTL_FILES)),$($*.MACRO_LIBS),$($*.BLACKBOXES) $(call MEMORY_BOXES,$*))
	$(call EQUIV_RUN,$(realpath $(BUILD))/$*/equiv_base,$*,$(BUILD)/$*/equiv_base_in/folded.v,$(BUILD)/$*/equiv_base_in/synth/stages,$(patsubst rtl/%,$(BASE_RTL)/rtl/%,$($*.RTL_FILES)),$(CELL_LIBS) $($*.MACRO_LIBS),$($*.MACRO_NAMES) $(call MEMORY_BOXES,$*),$(EQUIV_CLOCKS.$*))
