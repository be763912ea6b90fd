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

BENCH_DIR     ?= $(BUILD)/tb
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
# REVIEW_MISSES lists the cases that are expected to fail, one a line with
# its reason. A listed case that passes fails the target, so that its row
# is removed, and a row that names no review case fails it too.
REVIEW_CASES  := review_1_saturate review_2_config review_2_held review_3_padded \
                 review_3_starve review_4_cut
REVIEW_MISSES := tb/review_misses

.PHONY: bench-review
bench-review: $(BENCH_BIN)
	@[ -r $(REVIEW_MISSES) ] || { echo "bench-review: $(REVIEW_MISSES) cannot be read"; exit 1; }; \
	misses=" $$(awk 'NF { print $$1 }' $(REVIEW_MISSES) | tr '\n' ' ') "; \
	bad=$$(awk 'NF == 1' $(REVIEW_MISSES) | wc -l); \
	[ $$bad -eq 0 ] || echo "$(REVIEW_MISSES): $$bad rows give no reason"; \
	for name in $$misses; do \
	  if ! echo " $(REVIEW_CASES) " | grep -q " $$name "; then \
	    echo "$(REVIEW_MISSES): $$name is not a review case"; bad=$$((bad + 1)); \
	  fi; \
	done; \
	for name in $(REVIEW_CASES); do \
	  $(BENCH_BIN) +test=case +case=$$name $(BENCH_PLUSARGS) $(BENCH_LIMIT) +period_ns=0.941 \
	    > $(BENCH_DIR)/$$name.log 2>&1; \
	  verdict=$$(grep -vE '^(- |FIGURE )' $(BENCH_DIR)/$$name.log | tail -1); \
	  if [ "$$verdict" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error' $(BENCH_DIR)/$$name.log; then \
	    result=PASS; \
	  else \
	    result=FAIL; \
	  fi; \
	  if echo "$$misses" | grep -q " $$name "; then \
	    if [ $$result = FAIL ]; then \
	      note="listed miss"; \
	    else \
	      note="listed miss passes: remove its row from $(REVIEW_MISSES)"; bad=$$((bad + 1)); \
	    fi; \
	  else \
	    note=""; [ $$result = PASS ] || { note="$${verdict:-no verdict}"; bad=$$((bad + 1)); }; \
	  fi; \
	  printf '%-24s %s  %s\n' "$$name" $$result "$$note"; \
	done; \
	echo "bench-review: $$bad unexpected"; \
	[ $$bad -eq 0 ]

# ----------------------------------------------------------------------------
# Frame-tag review cases
# ----------------------------------------------------------------------------

# The model writes these cases on every run. Every case folder is run on the
# bench, and a pair NAME_a and NAME_b runs as one reset test through a folder
# of links. A folder with writes between frames (regs_frames.hex) is left to
# the settings bench and must be one of REVIEW_R14_RTL_CASES, which
# bench-review-r14-rtl runs. REVIEW_R14_MODEL_ONLY, a locked list, names the
# cases that the standard bench cannot run, with the reason. Those that the
# settings bench runs (REVIEW_R14_RTL_CASES and the wrap case) are reported
# as such, the rest run on no bench, and every other case in the model's
# report must have a folder. REVIEW_R14_MISSES works as REVIEW_MISSES does.
REVIEW_R14_OUT        ?= $(REVIEW_R14_DIR)
REVIEW_R14_MISSES     := tb/review_r14_misses
REVIEW_R14_MODEL_ONLY := tb/review_r14_model_only

.PHONY: bench-review-r14
bench-review-r14: review-r14-cases $(BENCH_BIN)
	@cases=$(REVIEW_R14_OUT)/cases; logs=$(REVIEW_R14_OUT)/logs; report=$(REVIEW_R14_DIR)/model.log; \
	for list in $(REVIEW_R14_MISSES) $(REVIEW_R14_MODEL_ONLY) $$report; do \
	  [ -r $$list ] || { echo "bench-review-r14: $$list cannot be read"; exit 1; }; \
	done; \
	[ -d $$cases ] || { echo "bench-review-r14: $$cases is missing"; exit 1; }; \
	rm -rf $$logs $(REVIEW_R14_OUT)/reset; \
	mkdir -p $$logs; \
	bad=0; \
	for list in $(REVIEW_R14_MISSES) $(REVIEW_R14_MODEL_ONLY); do \
	  rows=$$(awk 'NF == 1' $$list | wc -l); \
	  [ $$rows -eq 0 ] || { echo "$$list: $$rows rows give no reason"; bad=$$((bad + rows)); }; \
	done; \
	misses=" $$(awk 'NF { print $$1 }' $(REVIEW_R14_MISSES) | tr '\n' ' ') "; \
	model_only=" $$(awk 'NF { print $$1 }' $(REVIEW_R14_MODEL_ONLY) | tr '\n' ' ') "; \
	reported=$$(awk '$$1 ~ /^review_r14_/ && ($$2 == "PASS" || $$2 == "FAIL") { print $$1 }' $$report); \
	\
	runs=""; settings=""; \
	for folder in $$cases/*/; do \
	  name=$$(basename $$folder); \
	  if [ -e $$folder/regs_frames.hex ]; then \
	    settings="$$settings $$name"; \
	    echo " $(REVIEW_R14_RTL_CASES) " | grep -q " $$name " \
	      || { echo "$$cases: $$name changes the settings between frames and is not in REVIEW_R14_RTL_CASES"; bad=$$((bad + 1)); }; \
	    continue; \
	  fi; \
	  case $$name in \
	    *_a) if [ -d $$cases/$${name%_a}_b ]; then runs="$$runs $${name%_a}"; \
	         else echo "$$cases: $$name has no $${name%_a}_b"; bad=$$((bad + 1)); fi ;; \
	    *_b) [ -d $$cases/$${name%_b}_a ] || { echo "$$cases: $$name has no $${name%_b}_a"; bad=$$((bad + 1)); } ;; \
	    *)   runs="$$runs $$name" ;; \
	  esac; \
	done; \
	[ -n "$$runs" ] || { echo "bench-review-r14: no case folders in $$cases"; exit 1; }; \
	\
	for name in $$misses; do \
	  echo " $$runs " | grep -q " $$name " || { echo "$(REVIEW_R14_MISSES): $$name is not a bench case"; bad=$$((bad + 1)); }; \
	done; \
	for name in $$model_only; do \
	  if echo " $$runs " | grep -q " $$name "; then \
	    echo "$(REVIEW_R14_MODEL_ONLY): $$name has a case folder for the standard bench, so it belongs on it"; bad=$$((bad + 1)); \
	  fi; \
	done; \
	for name in $(REVIEW_R14_RTL_CASES) $(REVIEW_WRAP_CASE); do \
	  echo "$$model_only" | grep -q " $$name " \
	    || { echo "$(REVIEW_R14_MODEL_ONLY): $$name runs on the settings bench and has no row"; bad=$$((bad + 1)); }; \
	done; \
	for name in $$reported; do \
	  if ! echo " $$runs $$settings " | grep -q " $$name " && ! echo "$$model_only" | grep -q " $$name "; then \
	    echo "$$name: in the model report, with no case folder and no row in $(REVIEW_R14_MODEL_ONLY)"; bad=$$((bad + 1)); \
	  fi; \
	done; \
	\
	for name in $$runs; do \
	  log=$$logs/$$name.log; \
	  if [ -d $$cases/$${name}_a ]; then \
	    folder=$(REVIEW_R14_OUT)/reset/$$name; \
	    mkdir -p $$folder; \
	    ln -s $(abspath $(REVIEW_R14_OUT))/cases/$${name}_a $$folder/reset_a; \
	    ln -s $(abspath $(REVIEW_R14_OUT))/cases/$${name}_b $$folder/reset_b; \
	    run="+test=reset_clk +cases=$$folder"; kind="reset pair"; \
	  else \
	    run="+test=case +cases=$$cases +case=$$name"; kind=""; \
	  fi; \
	  $(BENCH_BIN) $$run $(BENCH_PLUSARGS) $(BENCH_LIMIT) +period_ns=0.941 > $$log 2>&1; \
	  verdict=$$(grep -vE '^(- |FIGURE )' $$log | tail -1); \
	  if [ "$$verdict" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error' $$log; then \
	    result=PASS; \
	  else \
	    result=FAIL; \
	  fi; \
	  if echo "$$misses" | grep -q " $$name "; then \
	    if [ $$result = FAIL ]; then \
	      note="listed miss"; \
	    else \
	      note="listed miss passes: remove its row from $(REVIEW_R14_MISSES)"; bad=$$((bad + 1)); \
	    fi; \
	  else \
	    note=""; [ $$result = PASS ] || { note="$${verdict:-no verdict}"; bad=$$((bad + 1)); }; \
	  fi; \
	  printf '%-32s %s  %s\n' "$$name" $$result "$$kind$${kind:+$${note:+, }}$$note" | sed 's/ *$$//'; \
	done; \
	\
	for name in $$settings; do \
	  printf '%-32s %s\n' "$$name" "settings bench, make bench-review-r14-rtl"; \
	done; \
	printf '%-32s %s\n' "$(REVIEW_WRAP_CASE)" "settings bench, make bench-review-wrap (make signoff)"; \
	echo "Not run on a bench, for the reasons in $(REVIEW_R14_MODEL_ONLY). The model run above covers those it generated."; \
	nobench=0; \
	while read -r name reason; do \
	  [ -n "$$name" ] || continue; \
	  ! echo " $(REVIEW_R14_RTL_CASES) $(REVIEW_WRAP_CASE) " | grep -q " $$name " || continue; \
	  nobench=$$((nobench + 1)); \
	  model=$$(awk -v name=$$name '$$1 == name { print $$2 }' $$report); \
	  case "$$model" in \
	    PASS) model="model PASS" ;; \
	    FAIL) model="model FAIL, listed miss" ;; \
	    *)    model="not generated" ;; \
	  esac; \
	  printf '%-32s %s\n    %s\n' "$$name" "$$model" "$$reason"; \
	done < $(REVIEW_R14_MODEL_ONLY); \
	echo "bench-review-r14: $$(echo $$runs | wc -w) bench runs, $$(echo $$settings | wc -w) left to the settings bench, $$nobench on no bench, $$bad unexpected"; \
	[ $$bad -eq 0 ]

# ----------------------------------------------------------------------------
# Settings bench
# ----------------------------------------------------------------------------

# Runs one case folder as the standard bench's case test does, with the
# writes of regs_frames.hex between frames and arrays for a frame of 1,025
# columns. SETTINGS_MISSES works as REVIEW_MISSES does, and the reason of a
# listed miss is the first failing check's message, which the run must
# give again.
SETTINGS_FILES := tb/lrp_tb_protocol.sv tb/lrp_tb_settings.sv
SETTINGS_DIR   := $(BENCH_DIR)/settings
SETTINGS_BIN   := $(SETTINGS_DIR)/verilator/lrp_tb_settings

$(SETTINGS_BIN): $(RTL_FILES) $(MODEL_FILES) $(SETTINGS_FILES)
	@mkdir -p $(SETTINGS_DIR)/verilator
	verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --top-module lrp_tb_settings \
	  --Mdir $(SETTINGS_DIR)/verilator -o lrp_tb_settings \
	  $(RTL_FILES) $(MODEL_FILES) $(SETTINGS_FILES) > $(SETTINGS_DIR)/verilator.log 2>&1 \
	  || { tail -30 $(SETTINGS_DIR)/verilator.log; exit 1; }

.PHONY: settings-build
settings-build: $(SETTINGS_BIN)

define run-settings-cases
@[ -r $(SETTINGS_MISSES) ] || { echo "$@: $(SETTINGS_MISSES) cannot be read"; exit 1; }; \
logs=$(SETTINGS_CASES_DIR)/logs; \
rm -rf $$logs; mkdir -p $$logs; \
bad=$$(awk 'NF == 1' $(SETTINGS_MISSES) | wc -l); \
[ $$bad -eq 0 ] || echo "$(SETTINGS_MISSES): $$bad rows give no message"; \
misses=" $$(awk 'NF { print $$1 }' $(SETTINGS_MISSES) | tr '\n' ' ') "; \
for name in $$misses; do \
  echo " $(SETTINGS_CASES) " | grep -q " $$name " \
    || { echo "$(SETTINGS_MISSES): $$name is not a case of $@"; bad=$$((bad + 1)); }; \
done; \
for name in $(SETTINGS_CASES); do \
  log=$$logs/$$name.log; \
  start=$$(date +%s); \
  if [ -d $(SETTINGS_CASES_DIR)/cases/$$name ]; then \
    $(SETTINGS_BIN) +cases=$(SETTINGS_CASES_DIR)/cases +case=$$name $(BENCH_PLUSARGS) $(BENCH_LIMIT) \
      +period_ns=0.941 > $$log 2>&1; \
  else \
    echo "no case folder $(SETTINGS_CASES_DIR)/cases/$$name" > $$log; \
  fi; \
  seconds=$$(( $$(date +%s) - start )); \
  verdict=$$(grep -vE '^(- |FIGURE )' $$log | tail -1); \
  if [ "$$verdict" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error' $$log; then \
    result=PASS; message=""; \
  else \
    result=FAIL; \
    message=$$(grep -m1 ' MISMATCH ' $$log | sed 's/^.* MISMATCH case [^:]*: //'); \
    message=$${message:-$${verdict:-no verdict}}; \
  fi; \
  listed=$$(awk -v name=$$name '$$1 == name { sub(/^[^ \t]+[ \t]+/, ""); print; exit }' $(SETTINGS_MISSES)); \
  if echo "$$misses" | grep -q " $$name "; then \
    if [ $$result = PASS ]; then \
      note="listed miss passes: remove its row from $(SETTINGS_MISSES)"; bad=$$((bad + 1)); \
    elif [ "$$message" = "$$listed" ]; then \
      note="listed miss"; \
    else \
      note="fails on another check than its row in $(SETTINGS_MISSES) gives"; bad=$$((bad + 1)); \
    fi; \
  else \
    note=""; [ $$result = PASS ] || { note="not a listed miss"; bad=$$((bad + 1)); }; \
  fi; \
  printf '%-32s %s %5d s  %s\n' "$$name" $$result $$seconds "$$note" | sed 's/ *$$//'; \
  [ -z "$$message" ] || echo "    $$message"; \
done; \
echo "$@: $(words $(SETTINGS_CASES)) run on the settings bench, $$bad unexpected"; \
[ $$bad -eq 0 ]
endef

# The two PRIOR_EN cases of the frame-tag review, which the model writes
# with their writes between frames
.PHONY: bench-review-r14-rtl
bench-review-r14-rtl: SETTINGS_CASES     = $(REVIEW_R14_RTL_CASES)
bench-review-r14-rtl: SETTINGS_CASES_DIR = $(REVIEW_R14_RTL_DIR)
bench-review-r14-rtl: SETTINGS_MISSES    = tb/review_r14_rtl_misses
bench-review-r14-rtl: review-r14-rtl-cases $(SETTINGS_BIN)
	$(run-settings-cases)

# The 1,025-column frame. Its files stay in the build folder for a failing
# run to be looked into.
.PHONY: bench-review-wrap
bench-review-wrap: SETTINGS_CASES     = $(REVIEW_WRAP_CASE)
bench-review-wrap: SETTINGS_CASES_DIR = $(REVIEW_WRAP_DIR)
bench-review-wrap: SETTINGS_MISSES    = tb/review_wrap_misses
bench-review-wrap: review-wrap-cases $(SETTINGS_BIN)
	$(run-settings-cases)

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

# ----------------------------------------------------------------------------
# Memory edges
# ----------------------------------------------------------------------------

# The signed-off bench runs and the review cases in four states, with memory
# models that scramble the read port on every idle cycle and with checks
# that every word taken was read on the edge before and every write reached
# its memory (verif/). Each run must pass, print its counts and raise no
# edge fault.
MEMORY_EDGE_MODELS := $(sort $(wildcard verif/models/*.sv))
MEMORY_EDGE_RUNS   := $(BENCH_RUNS) $(foreach case,$(REVIEW_CASES),+test=case,+case=$(case))

.PHONY: bench-memory
bench-memory:
	@[ -n "$(MEMORY_EDGE_MODELS)" ] && [ -r verif/memory_edges.sv ] || { echo "bench-memory: verif/ files missing"; exit 1; }
	@mkdir -p $(BENCH_DIR)/memory
	@fails=0; \
	for run in $(MEMORY_EDGE_RUNS); do \
	  name=$${run//+/}; name=$${name//,/_}; name=$${name//=/_}; \
	  poppy sim --timescale 1ns/1ps --top lrp_tb --seed 1 --threads 2 \
	    $(RTL_FILES) $(filter-out $(patsubst verif/models/%,tb/models/%,$(MEMORY_EDGE_MODELS)),$(MODEL_FILES)) \
	    $(MEMORY_EDGE_MODELS) $(TB_FILES) verif/memory_edges.sv \
	    $${run//,/ } $(BENCH_PLUSARGS) +period_ns=0.941 > $(BENCH_DIR)/memory/$$name.log 2>&1; \
	  status=$$?; \
	  verdict=$$(grep -vE '^(- |FIGURE |MEMORY-EDGES )' $(BENCH_DIR)/memory/$$name.log | tail -1); \
	  faults=$$(grep -c 'MEMORY-EDGES FAIL' $(BENCH_DIR)/memory/$$name.log); \
	  counted=$$(grep -c 'MEMORY-EDGES top:' $(BENCH_DIR)/memory/$$name.log); \
	  if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && [ $$faults -eq 0 ] && [ $$counted -eq 1 ]; then \
	    printf '%-40s PASS\n' "$$name"; \
	  else \
	    printf '%-40s FAIL (exit %s, %s, %s edge faults)\n' "$$name" $$status "$${verdict:-no verdict}" $$faults; \
	    fails=$$((fails + 1)); \
	  fi; \
	done; \
	echo "bench-memory: $$(( $(words $(MEMORY_EDGE_RUNS)) - fails )) passed, $$fails failed"; \
	[ $$fails -eq 0 ]

# ----------------------------------------------------------------------------
# Event periods at CANDIDATES 3 and 6
# ----------------------------------------------------------------------------

# The bench is built once for each count from a copy of the package, and the
# model writes its cases at that count. Every event of every frame must be
# held within the event-cycle goal, and the outputs must match the model's.
PERIOD_CANDIDATES := 3 6
PERIOD_CASES      := prior_on prior_off
PERIOD_DIR        := $(BENCH_DIR)/period
PERIOD_FILES      := tb/lrp_tb_protocol.sv tb/lrp_tb_period.sv

define PERIOD_BUILD
$(PERIOD_DIR)/c$(1)/lrp_pkg.sv: rtl/lrp_pkg.sv
	@mkdir -p $$(@D)
	@sed -E 's/(localparam int CANDIDATES *= *)[0-9]+;/\1$(1);/' $$< > $$@
	@grep -q "CANDIDATES *= *$(1);" $$@ || { echo "bench-period: CANDIDATES not set in $$@"; exit 1; }

$(PERIOD_DIR)/c$(1)/verilator/lrp_tb_period: $(PERIOD_DIR)/c$(1)/lrp_pkg.sv $(RTL_FILES) $(MODEL_FILES) $(PERIOD_FILES)
	@mkdir -p $$(@D)
	verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --top-module lrp_tb_period \
	  --Mdir $$(@D) -o lrp_tb_period \
	  $$< $(filter-out rtl/lrp_pkg.sv,$(RTL_FILES)) $(MODEL_FILES) $(PERIOD_FILES) \
	  > $(PERIOD_DIR)/c$(1)/verilator.log 2>&1 \
	  || { tail -30 $(PERIOD_DIR)/c$(1)/verilator.log; exit 1; }
endef

$(foreach count,$(PERIOD_CANDIDATES),$(eval $(call PERIOD_BUILD,$(count))))

.PHONY: bench-period
bench-period: $(foreach count,$(PERIOD_CANDIDATES),$(PERIOD_DIR)/c$(count)/verilator/lrp_tb_period)
	@fails=0; \
	for count in $(PERIOD_CANDIDATES); do \
	  folder=$(PERIOD_DIR)/c$$count; \
	  rm -rf $$folder/cases $$folder/logs; mkdir -p $$folder/logs; \
	  if ! $(PYTHON) tb/period_cases.py --candidates $$count --out $$folder/cases > $$folder/cases.log 2>&1; then \
	    cat $$folder/cases.log; echo "bench-period: the model's cases at CANDIDATES $$count failed"; \
	    fails=$$((fails + 1)); continue; \
	  fi; \
	  for name in $(PERIOD_CASES); do \
	    log=$$folder/logs/$$name.log; \
	    start=$$(date +%s.%N); \
	    $$folder/verilator/lrp_tb_period +cases=$$folder/cases +case=$$name $(BENCH_LIMIT) \
	      +period_ns=0.941 > $$log 2>&1; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    verdict=$$(grep -vE '^(- |PERIOD )' $$log | tail -1); \
	    if [ "$$verdict" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error' $$log; then \
	      result=PASS; \
	    else \
	      result=FAIL; fails=$$((fails + 1)); \
	    fi; \
	    printf 'CANDIDATES %s %-10s %s %6.1f s\n' $$count $$name $$result $$seconds; \
	    grep '^PERIOD ' $$log | sed 's/^PERIOD /    /'; \
	    [ $$result = PASS ] || grep -m5 ' MISMATCH ' $$log | sed 's/^.* MISMATCH case [^:]*: /    /'; \
	    [ $$result = PASS ] || echo "    $${verdict:-no verdict}, see $$log"; \
	  done; \
	done; \
	echo "bench-period: $$(( $(words $(PERIOD_CANDIDATES)) * $(words $(PERIOD_CASES)) - fails )) passed, $$fails failed"; \
	[ $$fails -eq 0 ]

# ----------------------------------------------------------------------------
# Reset order
# ----------------------------------------------------------------------------

# The register port across power-up and the reset orders that the
# integration notes allow. The four-state runs start the register side
# unknown as well as with its request set, and the plain frame there must
# leave no control output unknown.
RESET_ORDER_FILES    := tb/lrp_tb_protocol.sv tb/lrp_tb_reset_order.sv
RESET_ORDER_DIR      := $(BENCH_DIR)/reset_order
RESET_ORDER_BIN      := $(RESET_ORDER_DIR)/verilator/lrp_tb_reset_order
RESET_ORDER_RUNS     := +test=power_up +test=access_cut +test=reg_cut +test=plain_frame \
                        +test=power_up,+period_ns=0.888 +test=access_cut,+period_ns=0.888
RESET_ORDER_4STATE   := +test=all,+start=unknown +test=plain_frame,+start=one \
                        +test=power_up,+start=one

# RESET_ORDER_VERDICT LOG STATUS: PASS only on exit 0 with BENCH PASS as
# the bench's verdict and no failure printed. The simulators print lines
# of their own after it.
define RESET_ORDER_VERDICT
if [ $(2) -eq 0 ] && [ "$$(grep -E '^BENCH (PASS|FAIL)$$' $(1) | tail -1)" = "BENCH PASS" ] \
   && ! grep -qE 'BENCH FAIL|%Error|Error:' $(1); then \
  result=PASS; \
else \
  result=FAIL; fails=$$((fails + 1)); \
fi
endef

$(RESET_ORDER_BIN): $(RTL_FILES) $(MODEL_FILES) $(RESET_ORDER_FILES)
	@mkdir -p $(RESET_ORDER_DIR)/verilator
	verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --top-module lrp_tb_reset_order \
	  --Mdir $(RESET_ORDER_DIR)/verilator -o lrp_tb_reset_order \
	  $(RTL_FILES) $(MODEL_FILES) $(RESET_ORDER_FILES) > $(RESET_ORDER_DIR)/verilator.log 2>&1 \
	  || { tail -30 $(RESET_ORDER_DIR)/verilator.log; exit 1; }

.PHONY: bench-reset-order
bench-reset-order: $(RESET_ORDER_BIN)
	@fails=0; \
	for run in $(RESET_ORDER_RUNS); do \
	  name=$${run//+/}; name=$${name//,/_}; name=$${name//=/_}; \
	  log=$(RESET_ORDER_DIR)/$$name.log; \
	  period=+period_ns=0.941; case $$run in *period_ns*) period= ;; esac; \
	  start=$$(date +%s.%N); \
	  $(RESET_ORDER_BIN) $${run//,/ } $$period $(BENCH_LIMIT) > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  $(call RESET_ORDER_VERDICT,$$log,$$status); \
	  printf '%-36s %s %6.1f s\n' "$$name" $$result $$seconds; \
	  [ $$result = PASS ] || grep -m5 -E 'MISMATCH|Error' $$log | sed 's/^/    /'; \
	done; \
	echo "bench-reset-order: $$(( $(words $(RESET_ORDER_RUNS)) - fails )) passed, $$fails failed"; \
	[ $$fails -eq 0 ]

.PHONY: bench-reset-order-4state
bench-reset-order-4state:
	@mkdir -p $(RESET_ORDER_DIR)/poppy
	@fails=0; \
	for run in $(RESET_ORDER_4STATE); do \
	  name=$${run//+/}; name=$${name//,/_}; name=$${name//=/_}; \
	  log=$(RESET_ORDER_DIR)/poppy/$$name.log; \
	  start=$$(date +%s.%N); \
	  poppy sim --timescale 1ns/1ps --top lrp_tb_reset_order --seed 1 --threads $(BENCH_THREADS) \
	    $(RTL_FILES) $(MODEL_FILES) $(RESET_ORDER_FILES) $${run//,/ } +period_ns=0.941 > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  $(call RESET_ORDER_VERDICT,$$log,$$status); \
	  printf '%-36s %s %6.1f s\n' "$$name" $$result $$seconds; \
	  [ $$result = PASS ] || grep -m5 -E 'MISMATCH|unknown|rror' $$log | sed 's/^/    /'; \
	done; \
	echo "bench-reset-order-4state: $$(( $(words $(RESET_ORDER_4STATE)) - fails )) passed, $$fails failed"; \
	[ $$fails -eq 0 ]

# ----------------------------------------------------------------------------
# DMA-in host bench
# ----------------------------------------------------------------------------

# A bench whose host stores the block's next records and offers them on
# DMA-in, early or once a frame is written out, with frame 0's last beats
# lost, and a withdrawal of a DMA-in beat as rst_n falls. The model writes
# the cases on every run. The build enables the RTL's assertions, and a run
# passes only if none of them fails. The run withdraw_live withdraws a beat
# outside reset, which the DMA-in ready assertion must report, so it passes
# only with that report. DMI_LOSS_CANDIDATES builds the model's cases and
# the RTL at another CANDIDATES, from a copy of the package as the
# cell-count runs do.
DMI_LOSS_CANDIDATES ?= 3
DMI_LOSS_DIR        := $(BUILD)/dmi_loss/c$(DMI_LOSS_CANDIDATES)
DMI_LOSS_BIN        := $(DMI_LOSS_DIR)/verilator/lrp_tb_dmi_loss
DMI_LOSS_FILES      := tb/lrp_tb_protocol.sv tb/lrp_tb_dmi_loss.sv
DMI_LOSS_PKG        := $(if $(filter 3,$(DMI_LOSS_CANDIDATES)),rtl/lrp_pkg.sv,$(DMI_LOSS_DIR)/lrp_pkg.sv)
DMI_LOSS_RTL        := $(DMI_LOSS_PKG) $(filter-out rtl/lrp_pkg.sv,$(RTL_FILES))
DMI_RESET_CASE      := dmi_intact_n2

$(DMI_LOSS_DIR)/lrp_pkg.sv: rtl/lrp_pkg.sv
	@mkdir -p $(@D)
	sed -E 's/(localparam int CANDIDATES *= *)[0-9]+;/\1$(DMI_LOSS_CANDIDATES);/' $< > $@
	@grep -q "CANDIDATES *= *$(DMI_LOSS_CANDIDATES);" $@ || { echo "$@: CANDIDATES not set"; exit 1; }

$(DMI_LOSS_BIN): $(DMI_LOSS_RTL) $(MODEL_FILES) $(DMI_LOSS_FILES)
	@mkdir -p $(DMI_LOSS_DIR)/verilator
	verilator --binary --timing --assert -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --top-module lrp_tb_dmi_loss \
	  --Mdir $(DMI_LOSS_DIR)/verilator -o lrp_tb_dmi_loss \
	  $(DMI_LOSS_RTL) $(MODEL_FILES) $(DMI_LOSS_FILES) > $(DMI_LOSS_DIR)/verilator.log 2>&1 \
	  || { tail -30 $(DMI_LOSS_DIR)/verilator.log; exit 1; }

.PHONY: dmi-loss-cases dmi-reset-cases bench-dmi-loss bench-dmi-reset

dmi-loss-cases:
	rm -rf $(DMI_LOSS_DIR)/cases
	@mkdir -p $(DMI_LOSS_DIR)
	set -o pipefail; $(PYTHON) model/dmi_loss_cases.py --candidates $(DMI_LOSS_CANDIDATES) \
	  --out $(DMI_LOSS_DIR)/cases 2>&1 | tee $(DMI_LOSS_DIR)/model.log
	grep -qx 'dmi_loss_cases: 0 misses' $(DMI_LOSS_DIR)/model.log

dmi-reset-cases:
	rm -rf $(DMI_LOSS_DIR)/cases/$(DMI_RESET_CASE)
	@mkdir -p $(DMI_LOSS_DIR)
	set -o pipefail; $(PYTHON) model/dmi_loss_cases.py --candidates $(DMI_LOSS_CANDIDATES) \
	  --only $(DMI_RESET_CASE) --out $(DMI_LOSS_DIR)/cases 2>&1 | tee $(DMI_LOSS_DIR)/model_reset.log
	grep -qx 'dmi_loss_cases: 0 misses' $(DMI_LOSS_DIR)/model_reset.log

# RUNS: plusargs of each run, with commas for spaces. A run named in
# EXPECT_ASSERT passes only if the DMA-in ready assertion reports it.
define run-dmi-bench
@logs=$(DMI_LOSS_DIR)/logs; mkdir -p $$logs; \
fails=0; total=0; start_all=$$(date +%s); \
for run in $(RUNS); do \
  args=$${run//,/ }; \
  test=$$(echo "$$args" | sed -nE 's/.*\+test=([^ ]*).*/\1/p'); \
  name=$$(echo "$$args" | sed -nE 's/.*\+case=([^ ]*).*/\1/p'); \
  [ "$$test" = loss ] || name=$${test}_$$name; \
  log=$$logs/$$name.log; \
  start=$$(date +%s.%N); \
  $(DMI_LOSS_BIN) $$args +cases=$(DMI_LOSS_DIR)/cases $(BENCH_LIMIT) +period_ns=0.941 > $$log 2>&1; \
  status=$$?; \
  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
  verdict=$$(grep -vE '^(- |FIGURE )' $$log | tail -1); \
  first=$$(grep -m1 -E 'MISMATCH|%Error' $$log | cut -c1-200); \
  if echo " $(EXPECT_ASSERT) " | grep -q " $$name "; then \
    if [ "$$verdict" = "BENCH PASS" ] && grep -E '^.*%Error.*lrp_dmi\.sv' $$log | grep -q 'Assertion failed'; then \
      result=PASS; note="DMA-in ready assertion reported, as it must be"; \
    else \
      result=FAIL; note="the DMA-in ready assertion did not report the withdrawn beat: $${first:-$$verdict}"; \
    fi; \
  elif [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error' $$log; then \
    result=PASS; note=""; \
  else \
    result=FAIL; note="$${first:-$${verdict:-no verdict}}"; \
  fi; \
  total=$$((total + 1)); [ $$result = PASS ] || fails=$$((fails + 1)); \
  printf '%-34s %s %6.1f s  %s\n' "$$name" $$result $$seconds "$$note" | sed 's/ *$$//'; \
done; \
echo "$@: $$((total - fails)) passed, $$fails failed, $$(( $$(date +%s) - start_all )) s at CANDIDATES $(DMI_LOSS_CANDIDATES)"; \
[ $$fails -eq 0 ] && [ $$total -gt 0 ]
endef

bench-dmi-loss: RUNS = $$(cd $(DMI_LOSS_DIR)/cases && for case in dmi_*; do echo +test=loss,+case=$$case; done)
bench-dmi-loss: dmi-loss-cases $(DMI_LOSS_BIN)
	$(run-dmi-bench)

bench-dmi-reset: RUNS          = +test=withdraw,+case=$(DMI_RESET_CASE) +test=withdraw_live,+case=$(DMI_RESET_CASE)
bench-dmi-reset: EXPECT_ASSERT = withdraw_live_$(DMI_RESET_CASE)
bench-dmi-reset: dmi-reset-cases $(DMI_LOSS_BIN)
	$(run-dmi-bench)
