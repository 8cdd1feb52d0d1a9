# -----------------------------------------------------------------------------
# Makefile : ilkn build, checks and sign-off runs
# -----------------------------------------------------------------------------

SHELL := /bin/bash

.DEFAULT_GOAL := help

include tools/flow.mk
include tools/layout.mk
include tools/sim.mk
include tools/timing.mk

SIGNOFF ?= signoff
SIGNOFF_OUT := build/signoff

# -----------------------------------------------------------------------------
# Function: lock, design and testbench at both levels
# -----------------------------------------------------------------------------

.PHONY: bench-quad bench-top mutants-quad mutants-top

bench-quad:
	$(SIGNOFF) run signoff/ilkn_quad.toml --only lock,design,bench --out $(SIGNOFF_OUT)/bench_quad

bench-top:
	$(SIGNOFF) run signoff/ilkn_top.toml --only lock,design,bench --out $(SIGNOFF_OUT)/bench_top

MUTANT_CORES ?= 8

mutants-quad:
	$(SIGNOFF) run signoff/ilkn_quad.toml --only mutants -j $(MUTANT_CORES) --out $(SIGNOFF_OUT)/mutants_quad

mutants-top:
	$(SIGNOFF) run signoff/ilkn_top.toml --only mutants -j $(MUTANT_CORES) --out $(SIGNOFF_OUT)/mutants_top

# -----------------------------------------------------------------------------
# Constraints and taps before routing
# -----------------------------------------------------------------------------

.PHONY: early-quad early-top

early-quad: build/ilkn_quad/3_place.odb
	$(SIGNOFF) run signoff/ilkn_quad.toml --early build/ilkn_quad/3_place.def --out $(SIGNOFF_OUT)/early_quad

early-top: $(TOP_NETLIST)
	$(SIGNOFF) run signoff/ilkn_top.toml --early $(TOP_NETLIST) --out $(SIGNOFF_OUT)/early_top

# -----------------------------------------------------------------------------
# GDS, streamed by KLayout with the platform's layer map
# -----------------------------------------------------------------------------
# The DEF's LEF paths are written relative to its folder, as the reader wants
# them, or the GDS loses its vias with only a warning. The fake register
# files have no layout and stay empty cells.

KLAYOUT       ?= klayout
KIT_DIR        = $(FLOW_HOME)/platforms/asap7
KIT_LEFS       = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS        = $(foreach vt,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
MACRO_LEFS     = $(KIT_DIR)/lef/fakeregfile_64x64.lef $(KIT_DIR)/lef/fakeregfile_128x64.lef

# $(1) level, $(2) extra LEFs, $(3) extra GDS
define gds_level
build/$(1)/final.gds: build/$(1)/final.odb $(3)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(KIT_DIR)/KLayout/asap7.lyt --output build/$(1)/klayout.lyt \
	  --lef-files $(KIT_LEFS) $(MACRO_LEFS) $(2) --reference-dir build/$(1)
	GDS_ALLOW_EMPTY='fakeregfile.*' $(KLAYOUT) -zz -rd design_name=$(1) \
	  -rd in_def=build/$(1)/final.def -rd in_files="$(KIT_GDS) $(3)" -rd seal_file="" \
	  -rd out_file=build/$(1)/final.gds -rd tech_file=build/$(1)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > build/$(1)/logs/7_gds.log 2>&1 \
	  || { tail -20 build/$(1)/logs/7_gds.log; exit 1; }
	@! grep -n "ERROR" build/$(1)/logs/7_gds.log
endef

$(eval $(call gds_level,ilkn_quad,,))
$(eval $(call gds_level,ilkn_top,build/ilkn_quad/ilkn_quad.lef,build/ilkn_quad/final.gds))

.PHONY: gds-quad gds-top
gds-quad: build/ilkn_quad/final.gds
gds-top: build/ilkn_top/final.gds

# -----------------------------------------------------------------------------
# Protocol models (outside CI)
# -----------------------------------------------------------------------------

.PHONY: model
model:
	bash model/murphi/run.sh

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

CI_CHECKS := bench-quad bench-top \
             cells check-cells-bad synth-quad synth-top check-cells \
             place-quad check-cells-placed-quad check-place-quad check-place-bad \
             check-floorplan-quad check-floorplan-bad equiv-placed-quad \
             early-quad early-top mutants-quad mutants-top

.PHONY: ci
ci:
	bash scripts/run_checks.sh $(CI_CHECKS)

.PHONY: help
help:
	@echo "make ci            the checks that CI runs"
	@echo "make model         the Murphi models of the mask switch and receive alignment"
	@echo "make place-quad    ilkn_quad from synthesis to placement (also place-top)"
