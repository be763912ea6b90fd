# ============================================================================
# sim.mk
# Bench builds and runs in Verilator and Poppy
# ============================================================================

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

RTL_FILES   := rtl/lrp_pkg.sv \
               rtl/lrp_sync.sv \
               rtl/lrp_reset_sync.sv \
               rtl/lrp_clock_gate.sv \
               rtl/lrp_sram_256x64.sv \
               rtl/lrp_sram_32x46.sv \
               rtl/lrp_part_in.sv \
               rtl/lrp_row.sv \
               rtl/lrp_nsum.sv \
               rtl/lrp_peaks.sv \
               rtl/lrp_cand_out.sv \
               rtl/lrp_part.sv \
               rtl/lrp_ev_land.sv \
               rtl/lrp_gate.sv \
               rtl/lrp_dmi.sv \
               rtl/lrp_predict.sv \
               rtl/lrp_collect.sv \
               rtl/lrp_score.sv \
               rtl/lrp_emit.sv \
               rtl/lrp_regs.sv \
               rtl/lrp_reg_if.sv \
               rtl/lrp_top.sv
MODEL_FILES := $(sort $(wildcard tb/models/*.sv))
TB_FILES    := tb/lrp_tb_protocol.sv tb/lrp_tb.sv

BENCH_DIR     := $(BUILD)/tb
BENCH_BIN     := $(BENCH_DIR)/verilator/lrp_tb
BENCH_THREADS := $(shell t=$(THREADS); echo $$(( t < 4 ? t : 4 )))
BENCH_RUNS    := $(shell $(PYTHON) -c 'import json; print(" ".join(r.replace(" ", ",") for r in json.load(open("design.json"))["bench"]["plusargs"]))')

# Verilator stops a run at its first $error unless the error limit is raised,
# and the bench then prints no verdict. Its own $finish lines follow the verdict.
BENCH_LIMIT   := +verilator+error+limit+100000

# ----------------------------------------------------------------------------
# Verilator
# ----------------------------------------------------------------------------

$(BENCH_BIN): $(RTL_FILES) $(MODEL_FILES) $(TB_FILES)
	@mkdir -p $(BENCH_DIR)/verilator
	verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --top-module lrp_tb \
	  --Mdir $(BENCH_DIR)/verilator -o lrp_tb \
	  $(RTL_FILES) $(MODEL_FILES) $(TB_FILES) > $(BENCH_DIR)/verilator.log 2>&1 \
	  || { tail -30 $(BENCH_DIR)/verilator.log; exit 1; }

.PHONY: bench-build
bench-build: $(BENCH_BIN)

.PHONY: bench
bench: $(BENCH_BIN)
	@fails=0; \
	for run in $(BENCH_RUNS); do \
	  name=$${run//+/}; \
	  start=$$(date +%s.%N); \
	  $(BENCH_BIN) $${run//,/ } $(BENCH_PLUSARGS) $(BENCH_LIMIT) +period_ns=0.941 \
	    > $(BENCH_DIR)/$$name.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=$$(grep -vE '^(- |FIGURE )' $(BENCH_DIR)/$$name.log | tail -1); \
	  if [ "$$verdict" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error' $(BENCH_DIR)/$$name.log; then \
	    printf '%-40s PASS %6.1f s\n' "$$name" $$seconds; \
	  else \
	    printf '%-40s FAIL %6.1f s  %s\n' "$$name" $$seconds "$${verdict:-no verdict}"; \
	    fails=$$((fails + 1)); \
	  fi; \
	done; \
	echo "bench: $$(( $(words $(BENCH_RUNS)) - fails )) passed, $$fails failed"; \
	[ $$fails -eq 0 ]

# ----------------------------------------------------------------------------
# Review cases
# ----------------------------------------------------------------------------

# Cases from the second review of the plan, outside the signed-off bench.
# review_3_starve is a listed miss: the block waits for the DMA-in reads of
# columns that a shortened frame never wrote. It must fail until that is
# settled, and a pass stops the target so that the list is mended.
REVIEW_CASES  := review_1_saturate review_2_config review_2_held review_3_padded \
                 review_3_starve review_4_cut
REVIEW_MISSES := review_3_starve

.PHONY: bench-review
bench-review: $(BENCH_BIN)
	@bad=0; \
	for name in $(REVIEW_CASES); do \
	  $(BENCH_BIN) +test=case +case=$$name $(BENCH_LIMIT) +period_ns=0.941 \
	    > $(BENCH_DIR)/$$name.log 2>&1; \
	  verdict=$$(grep -vE '^(- |FIGURE )' $(BENCH_DIR)/$$name.log | tail -1); \
	  if [ "$$verdict" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error' $(BENCH_DIR)/$$name.log; then \
	    result=PASS; \
	  else \
	    result=FAIL; \
	  fi; \
	  if echo " $(REVIEW_MISSES) " | grep -q " $$name "; then \
	    if [ $$result = FAIL ]; then note="listed miss"; else note="listed miss passes: mend the list"; bad=$$((bad + 1)); fi; \
	  else \
	    note=""; [ $$result = PASS ] || bad=$$((bad + 1)); \
	  fi; \
	  printf '%-24s %s  %s\n' "$$name" $$result "$$note"; \
	done; \
	echo "bench-review: $$bad unexpected"; \
	[ $$bad -eq 0 ]

# ----------------------------------------------------------------------------
# Poppy, four states
# ----------------------------------------------------------------------------

BENCH_4STATE_TEST ?= directed
BENCH_4STATE_RTL  ?= $(RTL_FILES)

.PHONY: bench-4state
bench-4state:
	@mkdir -p $(BENCH_DIR)/poppy
	poppy sim --timescale 1ns/1ps --top lrp_tb --seed 1 --threads $(BENCH_THREADS) \
	  $(BENCH_4STATE_RTL) $(MODEL_FILES) $(TB_FILES) \
	  +test=$(BENCH_4STATE_TEST) $(BENCH_PLUSARGS) +period_ns=0.941 \
	  > $(BENCH_DIR)/poppy.log 2>&1; \
	status=$$?; \
	grep -E 'unknown|MISMATCH|BENCH' $(BENCH_DIR)/poppy.log | head -20; \
	if [ $$status -ne 0 ] || [ "$$(tail -1 $(BENCH_DIR)/poppy.log)" != "BENCH PASS" ]; then \
	  echo "bench-4state: FAIL (exit $$status), see $(BENCH_DIR)/poppy.log"; exit 1; \
	fi; \
	echo "bench-4state: PASS"
