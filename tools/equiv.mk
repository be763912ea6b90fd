# ============================================================================
# equiv.mk
# Equivalence of a layout netlist against the RTL
# ============================================================================

EQUIV         := eqcheck
EQUIV_REF     := gatesyn ref
EQUIV_WALL_S  ?= 1500

# EQUIV_RUN DIR TOP NETLIST STAGES RTL LIBS BOXES CLOCKS
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with every input one folder below. Scan is held off
# and the scan outputs leave both sides, since the RTL ties them low.
define EQUIV_RUN
	@rm -rf $(1) && mkdir -p $(1)/in/libs
	@for lib in $(6); do \
	  case $$lib in \
	    *.gz) gunzip -c $$lib > $(1)/in/libs/$$(basename $$lib .gz) ;; \
	    *)    cp $$lib $(1)/in/libs/ ;; \
	  esac; \
	done
	@cp -r $(4) $(1)/in/stages
	@$(EQUIV_REF) --top $(2) $(foreach lib,$(6),--lib $(lib)) $(foreach box,$(7),--blackbox $(box)) \
	  --remove-port scan_out -I rtl -o $(1)/in/ref.v $(5) > $(1)/ref.log 2>&1 \
	  || { tail -20 $(1)/ref.log; exit 1; }
	@sed -e 's/^\( *\)output \(\[[0-9]*:0\] \)\?scan_out;/\1wire \2scan_out;/' \
	  -e '/^module /,/);/s/\bscan_out\b,\? *//' $(3) > $(1)/in/net.v
	@perl -0pi -e 's/,(\s*\);)/$$1/' $(1)/in/net.v
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(2)'"; \
	  echo "verilog_design2_top: '$(2)'"; \
	  echo "liberty_files: [$$(cd $(1) && ls in/libs/* | sed "s/.*/'&'/" | paste -sd, -)]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(eval) ,$(comma) ,$(8))]"; \
	  $(if $(word 2,$(8)),echo "control_rule: off";) \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; } > $(1)/job.yaml
	cd $(1) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; exit $$status
endef

comma := ,

# ============================================================================
# Survivor proofs
# ============================================================================

# Each mutant of verif/survivors.txt against the RTL, from reset, with every
# input free. Only a proof passes: a difference or a run out of budget fails.
SURVIVORS       := part-0 top-4 top-101
SURVIVOR_WALL_S ?= 900

.PHONY: prove-survivors
prove-survivors prove-survivor-%: override THREADS = 4

prove-survivors:
	@status=0; \
	for name in $(SURVIVORS); do \
	  SURVIVOR_WALL_S=$(SURVIVOR_WALL_S) THREADS=$(THREADS) \
	    bash tools/prove_survivor.sh $$name $(BUILD)/survivors || status=1; \
	done; \
	exit $$status

prove-survivor-%:
	@SURVIVOR_WALL_S=$(SURVIVOR_WALL_S) THREADS=$(THREADS) \
	  bash tools/prove_survivor.sh $* $(BUILD)/survivors
