# -----------------------------------------------------------------------------
# eco.mk : synthesis and layout of the LANE_AHEAD ECO
# -----------------------------------------------------------------------------

ECO_SRC        ?= build/eco/src
ECO_RTL_FILES  = $(ECO_SRC)/rtl/ilkn_pkg.sv $(filter-out %/ilkn_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))
ECO_TOP        := $(BUILD_DIR)/ilkn_top_eco
ECO_NETLIST    := $(ECO_TOP)/synth/ilkn_top.v

# The patched RTL goes through the release's synthesis script unchanged
$(ECO_NETLIST): tools/synth.tcl constraints/ilkn_top.func.sdc $(ECO_RTL_FILES) $(DONT_USE) $(QUAD_VIEW)
	@mkdir -p $(@D)
	$(SYNTH) tools/synth.tcl ilkn_top $(@D) $(CELLS_DIR) $(SYNTH_THREADS) \
	    $(ECO_RTL_FILES) -- $(TOP_MACRO_LIBS) > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E "FLOW-040|^cells|^area|^worst slack" $(@D)/synth.log

.PHONY: synth-top-eco
synth-top-eco: eco-source
	$(MAKE) --no-print-directory $(ECO_NETLIST)

# -----------------------------------------------------------------------------
# Layout: the patch on the released routed top, then the released repair and
# finishing stages on the ECO's own folder
# -----------------------------------------------------------------------------

ECO_ENV := LEVEL=ilkn_top FLOW_OVERRIDE='source flow/ilkn_top_eco.tcl'

# $(1) stage, $(2) script, $(3) threads, $(4) corner, $(5) corners, $(6) more settings
define run_eco_stage
	@mkdir -p $(ECO_TOP)/logs
	@echo "layout: ilkn_top_eco $(1)"
	@start=$$(date +%s); \
	$(ECO_ENV) $(6) CORNER=$(or $(4),slow) CORNERS="$(or $(5),$(or $(4),slow))" \
	$(LAYOUT) -threads $(3) -no_splash -exit -log $(ECO_TOP)/logs/$(1).log $(2) \
	  > /dev/null 2>&1 || { tail -n 30 $(ECO_TOP)/logs/$(1).log; exit 1; }; \
	echo "layout: ilkn_top_eco $(1) done in $$(( $$(date +%s) - start )) s"
endef

$(ECO_TOP)/patch.txt: scripts/eco_cones.py $(ECO_NETLIST) build/ilkn_top/final.v
	$(PYTHON) scripts/eco_cones.py $(ECO_NETLIST) build/ilkn_top/final.v --top ilkn_top \
	    --expect 'u_rx_path.u_align.round_*' --expect 'u_rx_path.u_align.lane_ahead*' \
	    --expect 'u_csr.lane_ahead_hit*' -o $@ | tee $(ECO_TOP)/patch.log

$(ECO_TOP)/5_route.odb: $(ECO_TOP)/patch.txt build/ilkn_top/final.odb flow/eco_patch.tcl flow/ilkn_top_eco.tcl
	$(call run_eco_stage,5_patch,flow/eco_patch.tcl,$(PLACE_THREADS),,$(ROUTE_CORNERS))

$(ECO_TOP)/6_eco_func.odb: $(ECO_TOP)/5_route.odb flow/eco.tcl
	$(call run_eco_stage,6_eco_func,flow/eco.tcl,$(PLACE_THREADS),,$(ROUTE_CORNERS),ECO_MODE=func)

$(ECO_TOP)/6_eco_shift.odb: $(ECO_TOP)/6_eco_func.odb flow/eco.tcl
	$(call run_eco_stage,6_eco_shift,flow/eco.tcl,$(PLACE_THREADS),,$(ROUTE_CORNERS),ECO_MODE=shift)

$(ECO_TOP)/final.odb: $(ECO_TOP)/6_eco_shift.odb flow/finish.tcl
	$(call run_eco_stage,7_finish,flow/finish.tcl,$(PLACE_THREADS),,$(ROUTE_CORNERS))

ECO_VIEWS := $(ECO_TOP)/ilkn_top.lef $(foreach corner,slow typical fast,$(ECO_TOP)/ilkn_top_$(corner).lib)

$(ECO_VIEWS) &: $(ECO_TOP)/final.odb flow/abstract.tcl
	$(call run_eco_stage,8_abstract_slow,flow/abstract.tcl,$(LAYOUT_THREADS),slow)
	$(call run_eco_stage,8_abstract_typical,flow/abstract.tcl,$(LAYOUT_THREADS),typical)
	$(call run_eco_stage,8_abstract_fast,flow/abstract.tcl,$(LAYOUT_THREADS),fast)

.PHONY: eco-patch-top eco-top-eco finish-top-eco
eco-patch-top: synth-top-eco
	$(MAKE) --no-print-directory $(ECO_TOP)/5_route.odb
finish-top-eco: synth-top-eco
	$(MAKE) --no-print-directory $(ECO_TOP)/final.odb $(ECO_VIEWS)
