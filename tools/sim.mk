# -----------------------------------------------------------------------------
# sim.mk : netlist checks and the counter bench in Poppy
# -----------------------------------------------------------------------------

SIM          ?= poppy
SIM_THREADS  ?= 3
SIM_TIMEOUT  ?= 900
PYTHON       ?= python3

# Placed netlists by default; sign-off passes the routed ones
QUAD_SIM_NETLIST ?= build/ilkn16_quad/3_place.v
TOP_SIM_NETLIST  ?= build/ilkn16_top/3_place.v
QUAD_SCAN_LOG    ?= build/ilkn16_quad/logs/3_place.log
TOP_SCAN_LOG     ?= build/ilkn16_top/logs/3_place.log
BAD_CHAIN        ?= 1

# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------

# The kit models only its RVT cells. The LVT and SLVT cells have the same
# functions, so their models are RVT copies renamed in build/sim.
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
RVT_MODELS     := $(addprefix $(CELL_MODEL_DIR)/, \
                  asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
                  asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
FLAVOUR_MODELS := build/sim/cells_L.v build/sim/cells_SL.v
CELL_MODELS    := $(RVT_MODELS) $(FLAVOUR_MODELS)

build/sim/cells_%.v: $(RVT_MODELS)
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(RVT_MODELS) > $@

QUAD_SIM_FILES = rtl/ilkn_pkg.sv $(QUAD_SIM_NETLIST) macros/fakeregfile_64x64.sv $(CELL_MODELS)
TOP_SIM_FILES  = rtl/ilkn_pkg.sv $(TOP_SIM_NETLIST) $(QUAD_SIM_NETLIST) \
                 macros/fakeregfile_64x64.sv macros/fakeregfile_128x64.sv $(CELL_MODELS)

# -----------------------------------------------------------------------------
# Run helpers
# -----------------------------------------------------------------------------

# Netlists are checked in the recipe rather than named as prerequisites, so
# that these checks never start a layout stage
define require
	@for file in $(1); do \
	  [ -f $$file ] || { echo "missing $$file"; exit 1; }; \
	done
endef

# $(1) testbench, $(2) log, $(3) sources, $(4) plusargs. The exit code is left
# in the shell variable status, where 124 is a time-out.
define simulate
	start=$$(date +%s); \
	timeout $(SIM_TIMEOUT) $(SIM) sim --top $(1) -nospecify --timescale 1ns/1ps \
	  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(3) $(4) > $(2) 2>&1; \
	status=$$?; \
	grep -E "^(SCAN|XCHECK) |^ERROR|[Ee]rror:" $(2) | head -n 20; \
	[ $$status -eq 124 ] && echo "$(1): time-out after $(SIM_TIMEOUT) s"; \
	echo "$(1): exit $$status after $$(( $$(date +%s) - start )) s, log $(2)"
endef

# -----------------------------------------------------------------------------
# Scan shift
# -----------------------------------------------------------------------------

QUAD_SCAN := build/ilkn16_quad/scan
TOP_SCAN  := build/ilkn16_top/scan

QUAD_SHIFT_FILES = tb/scan/scan_shifter.sv tb/scan/scan_shift_quad_tb.sv $(QUAD_SIM_FILES)
TOP_SHIFT_FILES  = tb/scan/scan_shifter.sv tb/scan/scan_shift_top_tb.sv $(TOP_SIM_FILES)
BAD_SHIFT_FILES  = $(subst $(QUAD_SIM_NETLIST),$(QUAD_SCAN)/bad/ilkn16_quad.v,$(QUAD_SHIFT_FILES))

.PHONY: scan-shift scan-shift-quad scan-shift-top check-scan-bad
scan-shift: scan-shift-quad scan-shift-top

scan-shift-quad: $(FLAVOUR_MODELS)
	$(call require,$(QUAD_SIM_NETLIST) $(QUAD_SCAN_LOG))
	@mkdir -p $(QUAD_SCAN)
	$(PYTHON) scripts/scan_chains.py trace $(QUAD_SIM_NETLIST) --top ilkn16_quad \
	    $(if $(QUAD_SCAN_LOG),--placement-log $(QUAD_SCAN_LOG)) \
	    -o $(QUAD_SCAN)/chains.txt > $(QUAD_SCAN)/trace.log; \
	  status=$$?; cat $(QUAD_SCAN)/trace.log; exit $$status
	@$(call simulate,scan_shift_quad_tb,$(QUAD_SCAN)/shift.log,$(QUAD_SHIFT_FILES),+chains=$(QUAD_SCAN)/chains.txt); \
	  [ $$status -eq 0 ] && grep -q "^SCAN PASS" $(QUAD_SCAN)/shift.log

scan-shift-top: $(FLAVOUR_MODELS)
	$(call require,$(TOP_SIM_NETLIST) $(QUAD_SIM_NETLIST) $(TOP_SCAN_LOG))
	@mkdir -p $(TOP_SCAN)
	$(PYTHON) scripts/scan_chains.py trace $(TOP_SIM_NETLIST) --top ilkn16_top \
	    --block ilkn16_quad=$(QUAD_SIM_NETLIST) \
	    $(if $(TOP_SCAN_LOG),--placement-log $(TOP_SCAN_LOG)) \
	    -o $(TOP_SCAN)/chains.txt > $(TOP_SCAN)/trace.log; \
	  status=$$?; cat $(TOP_SCAN)/trace.log; exit $$status
	@$(call simulate,scan_shift_top_tb,$(TOP_SCAN)/shift.log,$(TOP_SHIFT_FILES),+chains=$(TOP_SCAN)/chains.txt); \
	  [ $$status -eq 0 ] && grep -q "^SCAN PASS" $(TOP_SCAN)/shift.log

# Passes only when the shift fails on the broken chain and on no other. The
# expected chains come from the intact netlist.
check-scan-bad: $(FLAVOUR_MODELS)
	$(call require,$(QUAD_SIM_NETLIST))
	@mkdir -p $(QUAD_SCAN)/bad
	$(PYTHON) scripts/scan_chains.py trace $(QUAD_SIM_NETLIST) --top ilkn16_quad \
	    -o $(QUAD_SCAN)/bad/chains.txt > $(QUAD_SCAN)/bad/trace.log \
	  || { cat $(QUAD_SCAN)/bad/trace.log; exit 1; }
	$(PYTHON) scripts/scan_chains.py break $(QUAD_SIM_NETLIST) --top ilkn16_quad \
	    --chain $(BAD_CHAIN) -o $(QUAD_SCAN)/bad/ilkn16_quad.v
	@$(call simulate,scan_shift_quad_tb,$(QUAD_SCAN)/bad/shift.log,$(BAD_SHIFT_FILES),+chains=$(QUAD_SCAN)/bad/chains.txt); \
	  log=$(QUAD_SCAN)/bad/shift.log; \
	  if [ $$status -eq 1 ] && grep -q "SCAN FAIL  1 of" $$log \
	     && grep -q "^SCAN FAIL  chain $(BAD_CHAIN):" $$log; then \
	    echo "check-scan-bad: PASS (the shift failed on chain $(BAD_CHAIN) alone)"; \
	  else \
	    echo "check-scan-bad: FAIL (the shift did not fail on chain $(BAD_CHAIN) alone)"; exit 1; \
	  fi

# -----------------------------------------------------------------------------
# Four-state reset check
# -----------------------------------------------------------------------------

.PHONY: xcheck xcheck-quad xcheck-top
xcheck: xcheck-quad xcheck-top

xcheck-quad: $(FLAVOUR_MODELS)
	$(call require,$(QUAD_SIM_NETLIST))
	@mkdir -p build/ilkn16_quad/xcheck
	@$(call simulate,xcheck_quad_tb,build/ilkn16_quad/xcheck/xcheck.log,tb/xcheck/xcheck_quad_tb.sv $(QUAD_SIM_FILES)); \
	  [ $$status -eq 0 ] && grep -q "^XCHECK PASS" build/ilkn16_quad/xcheck/xcheck.log

xcheck-top: $(FLAVOUR_MODELS)
	$(call require,$(TOP_SIM_NETLIST) $(QUAD_SIM_NETLIST))
	@mkdir -p build/ilkn16_top/xcheck
	@$(call simulate,xcheck_top_tb,build/ilkn16_top/xcheck/xcheck.log,tb/xcheck/xcheck_top_tb.sv $(TOP_SIM_FILES)); \
	  [ $$status -eq 0 ] && grep -q "^XCHECK PASS" build/ilkn16_top/xcheck/xcheck.log

# -----------------------------------------------------------------------------
# Counter saturation bench
# -----------------------------------------------------------------------------

# The top bench inside tb/counters/counters_tb.sv, which deposits the
# counters' start values. COUNTER_RTL names another copy of the RTL.
COUNTER_RTL   ?= rtl
COUNTER_BENCH ?= build/counter_bench
COUNTER_FILES  = $(COUNTER_RTL)/ilkn_pkg.sv $(filter-out %/ilkn_pkg.sv,$(wildcard $(COUNTER_RTL)/*.sv)) \
                 macros/fakeregfile_64x64.sv macros/fakeregfile_128x64.sv \
                 $(CELL_MODEL_DIR)/asap7sc7p5t_AO_RVT_TT_201020.v $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                 -f tb/bench.f tb/counters/counters_tb.sv

.PHONY: counter-bench
counter-bench:
	$(call require,$(COUNTER_RTL)/ilkn_pkg.sv tb/counters/counters_tb.sv)
	@rm -rf $(COUNTER_BENCH)
	@mkdir -p $(COUNTER_BENCH)
	@$(call simulate,counters_tb,$(COUNTER_BENCH)/run.log,$(COUNTER_FILES),+test=saturation +period_ns=1); \
	  grep "^BENCH" $(COUNTER_BENCH)/run.log; \
	  [ $$status -eq 0 ] && grep -q "^BENCH PASS" $(COUNTER_BENCH)/run.log && ! grep -q "BENCH FAIL" $(COUNTER_BENCH)/run.log
