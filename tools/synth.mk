# ============================================================================
# synth.mk
# Synthesis command and its settings
# ============================================================================

SYNTH            := gatesyn
SYNTH_SCRIPT     := tools/synth.tcl
SYNTH_EFFORT     ?= medium
SYNTH_SDC_DIR    := /opt/signoff

# A higher price on the leakiest twins holds SLVT under its share
SYNTH_LEAK_PRICE ?= 0.10

# Cells without a scan twin stay out, with the stock bars on small drives.
# DFFHQx4 and DFFLQx4 have Q where their scan twins have only QN, and the
# latches and the flop with asynchronous set and reset have no twin at all.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* \
                  DFFASRHQN* DHLx* DLLx* ICGx2p67DC* ICGx4DC* ICGx5p33DC* \
                  ICGx6p67DC* ICGx8DC* \
                  DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_L \
                  ICG*_ASAP7_75t_SL

# Settings whose change calls for a new netlist
SYNTH_SETTINGS = $(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE) $(SYNTH_DONT_USE)

# SYNTH_RUN OUT TOP SDC FILES MACRO_LIBS BLACKBOXES
define SYNTH_RUN
	@mkdir -p $(1)
	SYNTH_OUT=$(1) SYNTH_TOP=$(2) SYNTH_SDC=$(3) SYNTH_FILES="$(4)" \
	SYNTH_MACRO_LIBS="$(5)" SYNTH_BLACKBOXES="$(6)" \
	SYNTH_CELL_LIBS="$(CELL_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_INCLUDE=rtl SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) LRP_GRADE=$(FLOW_GRADE) THREADS=$(THREADS) \
	$(SYNTH) $(SYNTH_SCRIPT) > $(1)/synth.log 2>&1 || { tail -30 $(1)/synth.log; exit 1; }
endef
