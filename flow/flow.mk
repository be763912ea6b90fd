# ============================================================================
# flow.mk
# Synthesis and layout stages of both levels
# ============================================================================

FLOW_LEVELS := lrp_part lrp_top
FLOW_STAGES := floorplan macros pins taps pdn scan_swap global_place scan_stitch scan_enable place_repair \
               detail_place cts cts_repair global_route detail_route eco trunk_eco fill final
FLOW_COMMON := flow/util.tcl flow/extract.tcl flow/flow.mk constraints/timing_setup.tcl constraints/grade.tcl
OPENROAD    ?= openroad

# One layout serves both speed grades, so synthesis, the layout stages and
# the timing views close against the faster grade's constraints. The
# hand-off constraints are written at every grade.
FLOW_GRADE  := 1125
GRADES      := 1062 1125
LRP_GRADE   := $(FLOW_GRADE)

.PHONY: FORCE
FORCE:

# ============================================================================
# Kit
# ============================================================================

PLATFORM_DIR  := $(FLOW_HOME)/platforms/asap7
LIB_DIR       := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF      := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
PLACE_SITE    := asap7sc7p5t

# RVT comes first: it sets the units, and flops and clock buffers stay RVT
CELL_VTS      := RVT LVT SLVT
CELL_LIBS     := $(foreach vt,$(CELL_VTS), \
                   $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                   $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
CORNER_LIBS    = $(foreach vt,$(CELL_VTS), \
                   $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                   $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)
TYPICAL_LIBS  := $(call CORNER_LIBS,TT)
FAST_LIBS     := $(call CORNER_LIBS,FF)
CELL_LEFS     := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                 $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                 $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
SLVT_MAX_PCT  := 28

# Flops map to their scan twins by name: DFFHQNx2 to SDFHx2, and so on
SCAN_FROM        := ^DFF([HL])QNx([0-9])_
SCAN_TO          := SDF\1x\2_
CLOCK_GATE_CELLS := ICG*
TIE_CELLS        := TIE*

# Repairs and the clock tree keep to what synthesis may use, and add no
# sequential cells of their own
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFF* DHLx* DLLx* ICG* \
            SDF*_ASAP7_75t_L SDF*_ASAP7_75t_SL

FILL_CELLS    := $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
                   DECAPx1_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) \
                   DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))
CLOCK_BUFFERS := BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R
CLOCK_ROOT    := BUFx24_ASAP7_75t_R
EXTRACTION    := $(PLATFORM_DIR)/rcx_patterns.rules

FLOW_KIT_VARS := PLATFORM_DIR TECH_LEF PLACE_SITE CELL_LIBS TYPICAL_LIBS FAST_LIBS CELL_LEFS \
                 SCAN_FROM SCAN_TO CLOCK_GATE_CELLS TIE_CELLS DONT_USE FILL_CELLS \
                 CLOCK_BUFFERS CLOCK_ROOT EXTRACTION OPENROAD LRP_GRADE THREADS

PART_VIEWS    := $(BUILD)/lrp_part/views

include flow/lrp_part.mk
include flow/lrp_top.mk

# FLOW_SETTINGS LEVEL: NAME='value' for the kit and the level's settings
FLOW_SETTINGS = $(foreach v,$(FLOW_KIT_VARS),$(v)='$(strip $($(v)))') \
                $(foreach v,$(sort $(filter $(1).%,$(.VARIABLES))),$(patsubst $(1).%,%,$(v))='$(strip $($(v)))')

# FLOW_STAMP FILES LEVEL [MORE]: the stamp's content is the hash of its
# inputs and settings, and the stamp is rewritten only when that changes
define FLOW_STAMP
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(subst ",,$(call FLOW_SETTINGS,$(2)) $(3))" | sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ============================================================================
# Synthesis
# ============================================================================

define FLOW_SYNTH
$(BUILD)/$(1)/synth/inputs.sha: $$($(1).RTL_FILES) $$($(1).SDC) $$($(1).VIEWS) FORCE
	$$(call FLOW_STAMP,$$($(1).RTL_FILES) $$($(1).SDC) $$($(1).VIEWS) $(SYNTH_SCRIPT) $(FLOW_COMMON) tools/synth.mk,$(1),$$(SYNTH_SETTINGS))

$(BUILD)/$(1)/synth/netlist.v: $(BUILD)/$(1)/synth/inputs.sha
	@echo "synthesis of $(1)"
	@$$(call SYNTH_RUN,$(BUILD)/$(1)/synth,$$($(1).DESIGN_TOP),$$($(1).SDC),$$($(1).RTL_FILES),$$($(1).MACRO_LIBS),$$($(1).BLACKBOXES))
	@awk '/_ASAP7_75t_(R|L|SL) /{all++} /_ASAP7_75t_SL /{sl++} \
	  END {share = all ? 100 * sl / all : 0; printf "SLVT cells %d of %d (%.1f%%)\n", sl, all, share; \
	  if (share > $(SLVT_MAX_PCT)) {print "FLOW-ERROR: SLVT share over $(SLVT_MAX_PCT)%"; exit 1}}' $$@ \
	  | tee $(BUILD)/$(1)/synth/vt.rpt
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call FLOW_SYNTH,$(level))))

# ============================================================================
# Layout stages
# ============================================================================

# FLOW_STAGE LEVEL STAGE INPUT
define FLOW_STAGE
$(BUILD)/$(1)/$(2)/inputs.sha: $(3) $$($(1).VIEWS) FORCE
	$$(call FLOW_STAMP,$(3) $$($(1).VIEWS) flow/$(2).tcl $$($(1).SDC) $$($(1).GRID_SCRIPT) $(FLOW_COMMON) flow/$(1).mk tools/pnr.mk $(wildcard tools/hooks/*.tcl),$(1))

$(BUILD)/$(1)/$(2)/$(2).odb: $(BUILD)/$(1)/$(2)/inputs.sha
	@echo "$(1): $(2)"
	@rm -f $$@
	@env $(call FLOW_SETTINGS,$(1)) FLOW_LEVEL=$(1) FLOW_STAGE=$(2) FLOW_IN=$(3) \
	  FLOW_OUT=$(BUILD)/$(1)/$(2) FLOW_NETLIST=$(BUILD)/$(1)/synth/netlist.v \
	  $$(call PNR_STAGE,$(BUILD)/$(1)/$(2),flow/$(2).tcl)
	@printf '%-14s %8s s\n' $(2) $$$$(cat $(BUILD)/$(1)/$(2)/time.txt)

.PHONY: $(1)-$(2)
$(1)-$(2): $(BUILD)/$(1)/$(2)/$(2).odb
endef

# FLOW_CHAIN LEVEL INPUT STAGES..: each stage reads the checkpoint before it
define FLOW_CHAIN
$(eval $(call FLOW_STAGE,$(1),$(firstword $(3)),$(2)))
$(if $(wordlist 2,99,$(3)),$(call FLOW_CHAIN,$(1),$(BUILD)/$(1)/$(firstword $(3))/$(firstword $(3)).odb,$(wordlist 2,99,$(3))))
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call FLOW_CHAIN,$(level),$(BUILD)/$(level)/synth/netlist.v,$(FLOW_STAGES))))

# ============================================================================
# Stream and views
# ============================================================================

KLAYOUT      ?= klayout
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS     := $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds)

# FLOW_STREAM LEVEL: the final DEF merged with the cells' layouts. The
# technology file names its LEFs relative to the DEF's folder, so it is
# written there. Memories have no layout and stay empty cells.
define FLOW_STREAM
$(BUILD)/$(1)/final/final.gds: $(BUILD)/$(1)/final/final.odb $$($(1).MACRO_GDS) flow/gds_dates.py
	@$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
	  --output $(BUILD)/$(1)/final/layout.lyt --reference-dir $(BUILD)/$(1)/final \
	  --use-relative-paths --lef-files $(TECH_LEF) $(CELL_LEFS) $$($(1).MACRO_LEFS) \
	  > $(BUILD)/$(1)/final/stream.log 2>&1
	@rm -f $$@
	@GDS_ALLOW_EMPTY='$$($(1).EMPTY_CELLS)' $(KLAYOUT) -zz -rd design_name=$$($(1).DESIGN_TOP) \
	  -rd in_def=$(BUILD)/$(1)/final/final.def -rd in_files="$(CELL_GDS) $$($(1).MACRO_GDS)" \
	  -rd seal_file= -rd layer_map= -rd tech_file=$(BUILD)/$(1)/final/layout.lyt \
	  -rd out_file=$$@ -r $(FLOW_HOME)/util/def2stream.py >> $(BUILD)/$(1)/final/stream.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/final/stream.log; rm -f $$@; exit 1; }
	@$(KLAYOUT) -zz -rd gds=$$@ -r flow/gds_dates.py >> $(BUILD)/$(1)/final/stream.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/final/stream.log; rm -f $$@; exit 1; }
	@echo "stream $$@"

.PHONY: $(1)-final
$(1)-final: $(BUILD)/$(1)/final/final.gds
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call FLOW_STREAM,$(level))))

# Hand-off views of each level, from its routed layout: each timing view in
# a session with only its corner loaded, each mode's SDC at each grade in one
# of its own. The partition's views are also the top's macro views; the
# timing views hold no period or port budget, so one set serves both grades.
VIEW_CORNERS := ss tt ff
VIEW_MODES   := func shift

define FLOW_VIEWS
$(BUILD)/$(1)/views/inputs.sha: $(BUILD)/$(1)/final/final.odb FORCE
	$$(call FLOW_STAMP,$(BUILD)/$(1)/final/final.odb flow/views.tcl $$(wildcard constraints/$(1)_*.sdc) constraints/timing_setup.tcl $(FLOW_COMMON) flow/$(1).mk tools/pnr.mk,$(1))

$(BUILD)/$(1)/views/$(1)_%.lib: $(BUILD)/$(1)/views/inputs.sha
	@echo "$(1): views at $$*"
	@mkdir -p $(BUILD)/$(1)/views/$$*
	@env $$(call FLOW_SETTINGS,$(1)) FLOW_LEVEL=$(1) FLOW_STAGE=views VIEW_CORNER=$$* \
	  FLOW_IN=$(BUILD)/$(1)/final/final.odb FLOW_OUT=$(BUILD)/$(1)/views \
	  $$(call PNR_STAGE,$(BUILD)/$(1)/views/$$*,flow/views.tcl)

$(BUILD)/$(1)/views/$(1)_%.sdc: $(BUILD)/$(1)/views/inputs.sha
	@echo "$(1): constraints of $$*"
	@mkdir -p $(BUILD)/$(1)/views/$$*
	@env $$(call FLOW_SETTINGS,$(1)) FLOW_LEVEL=$(1) FLOW_STAGE=views VIEW_MODE=$$(word 1,$$(subst _, ,$$*)) \
	  LRP_GRADE=$$(word 2,$$(subst _, ,$$*)) \
	  FLOW_IN=$(BUILD)/$(1)/final/final.odb FLOW_OUT=$(BUILD)/$(1)/views \
	  $$(call PNR_STAGE,$(BUILD)/$(1)/views/$$*,flow/views.tcl)

$(BUILD)/$(1)/views/$(1).lef $(BUILD)/$(1)/views/$(1).v $(BUILD)/$(1)/views/$(1).spef: $(BUILD)/$(1)/views/$(1)_ss.lib

.PHONY: $(1)-views
$(1)-views: $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).lib) \
            $(foreach mode,$(VIEW_MODES),$(foreach grade,$(GRADES),$(BUILD)/$(1)/views/$(1)_$(mode)_$(grade).sdc))
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call FLOW_VIEWS,$(level))))

.PHONY: lrp_part-synth lrp_top-synth flow-lrp_part flow-lrp_top flow
lrp_part-synth: $(BUILD)/lrp_part/synth/netlist.v
lrp_top-synth:  $(BUILD)/lrp_top/synth/netlist.v
flow-lrp_part:  lrp_part-final lrp_part-views
flow-lrp_top:   lrp_top-final lrp_top-views
flow: flow-lrp_part flow-lrp_top

# ============================================================================
# Continuous integration
# ============================================================================

# The early sign-off check takes the placed partition as CI leaves it
$(BUILD)/lrp_part/place/placed.def: $(BUILD)/lrp_part/scan_stitch/scan_stitch.odb
	@mkdir -p $(@D)
	cp $(BUILD)/lrp_part/scan_stitch/scan_stitch.def $@

.PHONY: ci-flow
ci-flow: THREADS = 4
ci-flow: $(BUILD)/lrp_part/place/placed.def
	@grep -H . $(BUILD)/lrp_part/*/time.txt

# ============================================================================
# Pictures
# ============================================================================

PICTURE_STAGES := pdn detail_place cts eco final
PICTURE_WIDTH  := 800

# FLOW_PICTURE LEVEL STAGE: the stage's DEF drawn off screen, with the grid
# on the floorplan only, and scaled to the picture width
define FLOW_PICTURE
$(BUILD)/$(1)/pictures/$(2).png: $(BUILD)/$(1)/$(2)/$(2).odb flow/picture.tcl
	@mkdir -p $$(@D) && rm -f $$@
	@env $(call FLOW_SETTINGS,$(1)) PICTURE_DEF=$(BUILD)/$(1)/$(2)/$(2).def PICTURE_PNG=$$(@D)/$(2)_full.png \
	  PICTURE_GRID=$(if $(filter pdn,$(2)),1,0) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl \
	  > $(BUILD)/$(1)/pictures/$(2).log 2>&1 || { tail -20 $(BUILD)/$(1)/pictures/$(2).log; exit 1; }
	@convert $$(@D)/$(2)_full.png -resize $(PICTURE_WIDTH)x -colors 32 -strip PNG8:$$@ && rm -f $$(@D)/$(2)_full.png
	@echo "picture $$@"
endef

$(foreach level,$(FLOW_LEVELS),$(foreach stage,$(PICTURE_STAGES),$(eval $(call FLOW_PICTURE,$(level),$(stage)))))

.PHONY: pictures
pictures: $(foreach level,$(FLOW_LEVELS),$(foreach stage,$(PICTURE_STAGES),$(BUILD)/$(level)/pictures/$(stage).png))

# ============================================================================
# Floorplan check
# ============================================================================

CHECK_STAGE ?= scan_stitch

# CHECK_FLOORPLAN LEVEL
define CHECK_FLOORPLAN
	@env $(call FLOW_SETTINGS,$(1)) FLOW_LEVEL=$(1) CHECK_DEF=$(BUILD)/$(1)/$(CHECK_STAGE)/$(CHECK_STAGE).def \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit scripts/check_floorplan.tcl \
	  2>&1 | tee $(BUILD)/$(1)/check_floorplan.log | grep -E "^(core|scan chains|FLOORPLAN)"; \
	  exit $${PIPESTATUS[0]}
endef

.PHONY: check-floorplan check-floorplan-top
check-floorplan: $(BUILD)/lrp_part/$(CHECK_STAGE)/$(CHECK_STAGE).odb
	$(call CHECK_FLOORPLAN,lrp_part)

check-floorplan-top: $(BUILD)/lrp_top/$(CHECK_STAGE)/$(CHECK_STAGE).odb
	$(call CHECK_FLOORPLAN,lrp_top)

# ============================================================================
# Equivalence
# ============================================================================

# The last netlist of the CI flow against the RTL
.PHONY: ci-equiv
ci-equiv: THREADS = 4
ci-equiv: $(BUILD)/lrp_part/scan_stitch/scan_stitch.odb
	$(call EQUIV_RUN,$(realpath $(BUILD))/lrp_part/equiv,lrp_part,$(BUILD)/lrp_part/scan_stitch/scan_stitch.v,$(BUILD)/lrp_part/synth/stages,$(lrp_part.RTL_FILES),$(CELL_LIBS) $(lrp_part.MACRO_LIBS),$(lrp_part.MACRO_NAMES),clk)

# ============================================================================
# Cell counts over the sizing parameter
# ============================================================================

COUNT_CANDIDATES := 3 4 5 6
COUNT_PLAN       := 114000
COUNT_DIR        := $(BUILD)/cell_counts

# Cells of the kit in a netlist, memories and partitions left out
COUNT_CELLS = awk '/_ASAP7_75t_(R|L|SL) /{cells++} END {print cells + 0}' $(1)

# FLOW_COUNT CANDIDATES: both levels synthesized from a copy of the package
define FLOW_COUNT
$(COUNT_DIR)/c$(1)/lrp_pkg.sv: rtl/lrp_pkg.sv
	@mkdir -p $$(@D)
	@sed -E 's/(localparam int CANDIDATES *= *)[0-9]+;/\1$(1);/' $$< > $$@
	@grep -q "CANDIDATES *= *$(1);" $$@ || { echo "FLOW-ERROR: CANDIDATES not set in $$@"; exit 1; }

$(COUNT_DIR)/c$(1)/lrp_part/netlist.v: $(COUNT_DIR)/c$(1)/lrp_pkg.sv $$(lrp_part.RTL_FILES) $(SYNTH_SCRIPT)
	@echo "synthesis of lrp_part at CANDIDATES = $(1)"
	@$$(call SYNTH_RUN,$$(@D),lrp_part,$$(lrp_part.SDC),$$< $$(filter-out rtl/lrp_pkg.sv,$$(lrp_part.RTL_FILES)),$$(lrp_part.MACRO_LIBS),)

$(COUNT_DIR)/c$(1)/lrp_top/netlist.v: $(COUNT_DIR)/c$(1)/lrp_pkg.sv $$(lrp_top.RTL_FILES) $(SYNTH_SCRIPT)
	@echo "synthesis of lrp_top at CANDIDATES = $(1)"
	@$$(call SYNTH_RUN,$$(@D),lrp_top,$$(lrp_top.SDC),$$< $$(filter-out rtl/lrp_pkg.sv,$$(lrp_top.RTL_FILES)),$(LIB_DIR)/fakeram_32x46.lib,lrp_part)
endef

$(foreach count,$(COUNT_CANDIDATES),$(eval $(call FLOW_COUNT,$(count))))

.PHONY: cell-counts
cell-counts: $(foreach count,$(COUNT_CANDIDATES),$(COUNT_DIR)/c$(count)/lrp_part/netlist.v $(COUNT_DIR)/c$(count)/lrp_top/netlist.v)
	@printf '%-12s %10s %10s %12s %10s\n' CANDIDATES lrp_part lrp_top total plan | tee $(COUNT_DIR)/counts.txt
	@for count in $(COUNT_CANDIDATES); do \
	  part=$$($(call COUNT_CELLS,$(COUNT_DIR)/c$$count/lrp_part/netlist.v)); \
	  top=$$($(call COUNT_CELLS,$(COUNT_DIR)/c$$count/lrp_top/netlist.v)); \
	  total=$$((4 * part + top)); \
	  printf '%-12s %10d %10d %12d %10d %s\n' $$count $$part $$top $$total $(COUNT_PLAN) \
	    $$([ $$total -le $(COUNT_PLAN) ] && echo within || echo over); \
	done | tee -a $(COUNT_DIR)/counts.txt
