# -----------------------------------------------------------------------------
# timing.mk : flat timing and clock tree reports in laypnr
# -----------------------------------------------------------------------------

LAYOUT            ?= laypnr
TIMING_THREADS    ?= 3
TIMING_OUT        ?= build/flat
TIMING_MODES      ?= func shift
TIMING_CORNERS    ?= slow fast

# Routed netlists and their extraction; @corner@ stands for slow or fast
TIMING_STAGE      ?= final
TIMING_TOP_V      ?= build/ilkn16_top/$(TIMING_STAGE).v
TIMING_QUAD_V     ?= build/ilkn16_quad/$(TIMING_STAGE).v
TIMING_TOP_SPEF   ?= build/ilkn16_top/$(TIMING_STAGE).spef
TIMING_QUAD_SPEF  ?= build/ilkn16_quad/$(TIMING_STAGE).spef
TIMING_QUAD_VIEW  ?= build/ilkn16_quad/ilkn16_quad_@corner@.lib
TIMING_CLOCKS     ?= propagated
UNANNOTATED_LIMIT ?= 10

timing_env = TOP_NETLIST=$(TIMING_TOP_V) QUAD_NETLIST=$(TIMING_QUAD_V) \
             TOP_SPEF=$(TIMING_TOP_SPEF) QUAD_SPEF=$(TIMING_QUAD_SPEF) \
             QUAD_VIEW=$(TIMING_QUAD_VIEW) TIMING_CLOCKS=$(TIMING_CLOCKS) \
             TIMING_OUT=$(TIMING_OUT) UNANNOTATED_LIMIT=$(UNANNOTATED_LIMIT)
timing_run  = $(LAYOUT) -threads $(TIMING_THREADS) -no_splash -exit

# -----------------------------------------------------------------------------
# Flat timing, one session per mode and corner
# -----------------------------------------------------------------------------

# Every session runs even after a failure, and the summary gathers the others
.PHONY: flat-timing flat-timing-placed
flat-timing:
	@mkdir -p $(TIMING_OUT)
	@rm -f $(TIMING_OUT)/*.summary $(TIMING_OUT)/summary.txt
	@failed=0; \
	for corner in $(TIMING_CORNERS); do \
	  for mode in $(TIMING_MODES); do \
	    name=$${mode}_$$corner; start=$$(date +%s); \
	    if MODE=$$mode CORNER=$$corner $(timing_env) $(timing_run) \
	         -log $(TIMING_OUT)/$$name.log scripts/flat_timing.tcl > /dev/null 2>&1; then \
	      echo "flat timing: $$name done in $$(( $$(date +%s) - start )) s"; \
	    else \
	      echo "flat timing: $$name failed"; tail -n 8 $(TIMING_OUT)/$$name.log; failed=1; \
	    fi; \
	  done; \
	done; \
	if [ -f $(TIMING_OUT)/summary.txt ]; then cat $(TIMING_OUT)/summary.txt; fi; \
	exit $$failed

# Placed netlists have no clock tree and no extraction yet
flat-timing-placed:
	@$(MAKE) --no-print-directory flat-timing TIMING_STAGE=3_place \
	  TIMING_TOP_SPEF= TIMING_QUAD_SPEF= TIMING_CLOCKS=ideal

# -----------------------------------------------------------------------------
# Clock tree of each level and of the flat design, one session per corner
# -----------------------------------------------------------------------------

CLOCK_SCOPES ?= ilkn16_quad ilkn16_top flat

.PHONY: clock-report
clock-report:
	@mkdir -p $(TIMING_OUT)
	@failed=0; \
	for corner in $(TIMING_CORNERS); do \
	  for scope in $(CLOCK_SCOPES); do \
	    name=clock_$${scope}_$$corner; start=$$(date +%s); \
	    if LEVEL=$$scope CORNER=$$corner $(timing_env) $(timing_run) \
	         -log $(TIMING_OUT)/$$name.log scripts/clock_report.tcl > /dev/null 2>&1; then \
	      echo "clock report: $$scope $$corner done in $$(( $$(date +%s) - start )) s"; \
	    else \
	      echo "clock report: $$scope $$corner failed"; tail -n 8 $(TIMING_OUT)/$$name.log; failed=1; \
	    fi; \
	  done; \
	done; \
	exit $$failed
