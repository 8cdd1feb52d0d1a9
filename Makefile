# -----------------------------------------------------------------------------
# Makefile : ilkn build, checks and sign-off runs
# -----------------------------------------------------------------------------

SHELL := /bin/bash

.DEFAULT_GOAL := help

include tools/flow.mk
include tools/layout.mk
include tools/sim.mk
include tools/timing.mk
include tools/handoff.mk
include tools/mutants.mk
include tools/eco.mk

SIGNOFF ?= signoff
SIGNOFF_OUT := build/signoff

# -----------------------------------------------------------------------------
# Function: lock, design and testbench at both levels
# -----------------------------------------------------------------------------

.PHONY: bench-quad bench-top mutants-quad mutants-top bench-top-eco mutants-top-eco

bench-quad:
	$(SIGNOFF) run signoff/ilkn_quad.toml --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/bench_quad

bench-top:
	$(SIGNOFF) run signoff/ilkn_top.toml --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/bench_top


mutants-quad:
	$(SIGNOFF) run signoff/ilkn_quad.toml --only mutants -j $(MUTANT_CORES) --out $(SIGNOFF_OUT)/mutants_quad

mutants-top:
	$(SIGNOFF) run signoff/ilkn_top.toml --only mutants -j $(MUTANT_CORES) --out $(SIGNOFF_OUT)/mutants_top

# The patched top of release 1.1, from the copy that eco-source makes
bench-top-eco: eco-source
	$(SIGNOFF) run signoff/ilkn_top_eco.toml --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/bench_top_eco

mutants-top-eco: eco-source
	$(SIGNOFF) run signoff/ilkn_top_eco.toml --only mutants -j $(MUTANT_CORES) --out $(SIGNOFF_OUT)/mutants_top_eco

# Unit testbench of rx_align. Its misses are listed in signoff/pending as
# RX_ALIGN_NAME/CASE. RX_ALIGN_TREE takes another copy of the sources.
VERILATOR       ?= verilator
BENCH_THREADS   ?= 4
RX_ALIGN_TREE   ?= .
RX_ALIGN_RTL    ?= $(RX_ALIGN_TREE)/rtl/rx_align.sv
RX_ALIGN_BENCH  ?= build/rx_align_bench
RX_ALIGN_NAME   ?= rx_align_bench

.PHONY: rx-align-bench
rx-align-bench:
	@rm -rf $(RX_ALIGN_BENCH)
	@mkdir -p $(RX_ALIGN_BENCH)
	$(VERILATOR) --binary --timing -j $(BENCH_THREADS) --top-module rx_align_tb -Wno-fatal \
	  --Mdir $(RX_ALIGN_BENCH)/obj rtl/ilkn_pkg.sv $(RX_ALIGN_RTL) $(RX_ALIGN_TREE)/tb/rx_align/rx_align_tb.sv \
	  > $(RX_ALIGN_BENCH)/build.log 2>&1 || { tail -20 $(RX_ALIGN_BENCH)/build.log; exit 1; }
	timeout 300 $(RX_ALIGN_BENCH)/obj/Vrx_align_tb > $(RX_ALIGN_BENCH)/run.log 2>&1; \
	  status=$$?; grep "^CASE\|^BENCH\|^ERROR" $(RX_ALIGN_BENCH)/run.log | head -60; \
	  [ $$status -eq 0 ] || { echo "rx-align-bench: exit $$status"; exit 1; }
	bash scripts/bench_misses.sh $(RX_ALIGN_BENCH)/run.log $(RX_ALIGN_NAME) signoff/pending

# Register crossing bench, built once and run at each hclk period. The model
# is compiled without optimization, which cuts its build from about 30 s to
# 11 s and costs 4 s in the runs. CROSSING_TREE takes another copy of the
# sources. A period that fails is a miss only if signoff/pending lists it as
# CROSSING_NAME/hclk_PERIOD, and a listed period that passes fails.
CROSSING_TREE    ?= .
CROSSING_DIR     ?= build/crossing
CROSSING_NAME    ?= crossing_bench
CROSSING_PERIODS := 4.0 1.1 9.3
CROSSING_FILES    = $(addprefix $(CROSSING_TREE)/rtl/,ilkn_pkg.sv sync_2ff.sv reset_sync.sv clock_gate.sv \
                    ahb_slave.sv csr.sv) \
                    $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v \
                    $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                    $(addprefix $(CROSSING_TREE)/tb/,ahb_master.sv crossing/quad_counters.sv crossing/crossing_tb.sv)

.PHONY: crossing-bench
crossing-bench:
	@rm -rf $(CROSSING_DIR)
	@mkdir -p $(CROSSING_DIR)
	$(VERILATOR) --binary --timing --assert -j $(BENCH_THREADS) --top-module crossing_tb \
	  -Wno-fatal -Wno-SPECIFYIGN -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
	  --Mdir $(CROSSING_DIR)/obj $(CROSSING_FILES) \
	  > $(CROSSING_DIR)/build.log 2>&1 || { tail -20 $(CROSSING_DIR)/build.log; exit 1; }
	@failed=0; \
	for period in $(CROSSING_PERIODS); do \
	  log=$(CROSSING_DIR)/hclk_$$period.log; \
	  listed=$$(grep -c "^$(CROSSING_NAME)/hclk_$$period " signoff/pending); \
	  timeout 60 $(CROSSING_DIR)/obj/Vcrossing_tb +hclk_ns=$$period > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL\|%Error" $$log; then \
	    if [ $$listed -ne 0 ]; then \
	      echo "crossing-bench hclk $$period ns: PASS, but listed as a miss; remove its row from signoff/pending"; failed=1; \
	    else \
	      echo "crossing-bench hclk $$period ns: PASS"; \
	    fi; \
	  elif [ $$listed -ne 0 ]; then \
	    echo "crossing-bench hclk $$period ns: FAIL, a listed miss (exit $$status, log $$log)"; \
	  else \
	    echo "crossing-bench hclk $$period ns: FAIL (exit $$status, log $$log)"; \
	    grep -E "ERROR|%Error|BENCH FAIL" $$log | head -n 10; failed=1; \
	  fi; \
	done; \
	exit $$failed

# -----------------------------------------------------------------------------
# Release 1.1: the LANE_AHEAD ECO's sources
# -----------------------------------------------------------------------------
# The released rtl/ and tb/ stay as they are. The patches in eco/ are applied
# to a copy, and files whose content is unchanged keep their dates, so that
# only what a patch changed is built again.
ECO_SRC ?= build/eco/src

.PHONY: eco-source
eco-source:
	@rm -rf build/eco/staging
	@mkdir -p build/eco/staging $(ECO_SRC)
	@cp -r rtl tb build/eco/staging/
	@for patch in eco/*.patch; do \
	  patch -s -p1 -d build/eco/staging < $$patch || { echo "eco-source: $$patch does not apply"; exit 1; }; \
	done
	@rsync -rc --delete build/eco/staging/ $(ECO_SRC)/
	@rm -rf build/eco/staging
	@echo "eco-source: $(ECO_SRC) from $$(ls eco/*.patch | tr '\n' ' ')"

.PHONY: rx-align-bench-eco crossing-bench-eco
rx-align-bench-eco: eco-source
	$(MAKE) --no-print-directory rx-align-bench RX_ALIGN_TREE=$(ECO_SRC) RX_ALIGN_BENCH=build/rx_align_bench_eco \
	  RX_ALIGN_NAME=rx_align_bench_eco

crossing-bench-eco: eco-source
	$(MAKE) --no-print-directory crossing-bench CROSSING_TREE=$(ECO_SRC) CROSSING_DIR=build/crossing_eco \
	  CROSSING_NAME=crossing_bench_eco

# -----------------------------------------------------------------------------
# Constraints and taps before routing
# -----------------------------------------------------------------------------

.PHONY: early-quad early-top early-top-eco

early-quad: build/ilkn_quad/3_place.odb
	$(SIGNOFF) run signoff/ilkn_quad.toml --early build/ilkn_quad/3_place.def --out $(SIGNOFF_OUT)/early_quad

early-top: $(TOP_NETLIST)
	$(SIGNOFF) run signoff/ilkn_top.toml --early $(TOP_NETLIST) --out $(SIGNOFF_OUT)/early_top

early-top-eco: synth-top-eco
	$(SIGNOFF) run signoff/ilkn_top_eco.toml --early $(ECO_NETLIST) --out $(SIGNOFF_OUT)/early_top_eco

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

# $(1) level, $(2) extra LEFs, $(3) extra GDS, $(4) folder if not the level's
define gds_level
build/$(or $(4),$(1))/final.gds: build/$(or $(4),$(1))/final.odb $(3)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(KIT_DIR)/KLayout/asap7.lyt --output build/$(or $(4),$(1))/klayout.lyt \
	  --lef-files $(KIT_LEFS) $(MACRO_LEFS) $(2) --reference-dir build/$(or $(4),$(1))
	GDS_ALLOW_EMPTY='fakeregfile.*' $(KLAYOUT) -zz -rd design_name=$(1) \
	  -rd in_def=build/$(or $(4),$(1))/final.def -rd in_files="$(KIT_GDS) $(3)" -rd seal_file="" \
	  -rd out_file=build/$(or $(4),$(1))/final.gds -rd tech_file=build/$(or $(4),$(1))/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > build/$(or $(4),$(1))/logs/7_gds.log 2>&1 \
	  || { tail -20 build/$(or $(4),$(1))/logs/7_gds.log; exit 1; }
	@! grep -n "ERROR" build/$(or $(4),$(1))/logs/7_gds.log
endef

$(eval $(call gds_level,ilkn_quad,,))
$(eval $(call gds_level,ilkn_top,build/ilkn_quad/ilkn_quad.lef,build/ilkn_quad/final.gds))
$(eval $(call gds_level,ilkn_top,build/ilkn_quad/ilkn_quad.lef,build/ilkn_quad/final.gds,ilkn_top_eco))

.PHONY: gds-quad gds-top
gds-quad: build/ilkn_quad/final.gds
gds-top: build/ilkn_top/final.gds

# -----------------------------------------------------------------------------
# Hand-off views of each level
# -----------------------------------------------------------------------------
# Every view comes from the routed build in build/LEVEL. The SDC of each mode
# and corner stands alone (tools/handoff.mk), and the netlists are checked
# against the approved list as they lie in the hand-off.

HANDOFF := build/handoff

# $(1) level, $(2) block whose views the level's sign-off read, $(3) the
# level's build folder if not its name, $(4) hand-off folder, $(5) target
define handoff_level
.PHONY: $(5)
$(5): build/$(or $(3),$(1))/final.gds $(call views_in,$(1),$(or $(3),$(1))) \
      $(call handoff_sdc_of,$(1),$(3)) $(APPROVED) $(if $(2),build/$(2)/final.gds $(call views_of,$(2)))
	@rm -rf $(4)/$(1) $(4)/BUILD $(4)/SHA256SUMS
	@mkdir -p $(4)/$(1)
	cp build/$(or $(3),$(1))/final.gds $(4)/$(1)/$(1).gds
	cp build/$(or $(3),$(1))/final.v $(4)/$(1)/$(1).v
	cp build/$(or $(3),$(1))/final.spef $(4)/$(1)/$(1).spef
	cp $(call views_in,$(1),$(or $(3),$(1))) $(call handoff_sdc_of,$(1),$(3)) $(4)/$(1)/
	cp scripts/cell_list.tcl $(APPROVED) $(4)/$(1)/
	$(if $(2),mkdir -p $(4)/$(1)/$(2))
	$(if $(2),cp build/$(2)/final.gds $(4)/$(1)/$(2)/$(2).gds)
	$(if $(2),cp build/$(2)/final.v $(4)/$(1)/$(2)/$(2).v)
	$(if $(2),cp $(call views_of,$(2)) $(4)/$(1)/$(2)/)
	@for netlist in $(4)/$(1)/$(1).v $(if $(2),$(4)/$(1)/$(2)/$(2).v); do \
	  echo "cells: $$$$netlist"; \
	  $(CHECK_CELLS) $$$$netlist || { rm -rf $(4)/$(1); exit 1; }; \
	done
endef

# $(1) hand-off folder, $(2) release
define handoff_documents
	@mkdir -p $(1)/doc
	cp doc/integration.rst $(1)/README.rst
	cp doc/spec.rst doc/interface.rst $(1)/doc/
	@{ $(if $(2),echo "release  $(2)";) \
	   echo "commit   $$(git rev-parse --short HEAD)"; \
	   git diff --quiet HEAD || echo "changes  the working tree differs from the commit"; \
	   echo "built    $$(date -u +%Y-%m-%dT%H:%MZ)"; } > $(1)/BUILD
	cd $(1) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@cat $(1)/BUILD
endef

$(eval $(call handoff_level,ilkn_quad,,,$(HANDOFF),handoff-ilkn_quad))
$(eval $(call handoff_level,ilkn_top,ilkn_quad,,$(HANDOFF),handoff-ilkn_top))

.PHONY: handoff
handoff: handoff-ilkn_quad handoff-ilkn_top
	$(call handoff_documents,$(HANDOFF),)

# -----------------------------------------------------------------------------
# Sign-off of both levels (outside CI)
# -----------------------------------------------------------------------------
# Every level is rebuilt to GDS, the quad is signed off whole before the top,
# whose check of levels reads the quad's run, and the project's own checks
# run on the routed netlists. SIGNOFF_FLAGS=--record renews runs/signoff.csv.

SIGNOFF_FLAGS ?=
SIGNOFF_JOBS  ?= 6
FINAL_NETLISTS := QUAD_SIM_NETLIST=build/ilkn_quad/final.v TOP_SIM_NETLIST=build/ilkn_top/final.v

.PHONY: signoff signoff-quad signoff-top signoff-scripts scan-shift-final xcheck-final
signoff: signoff-quad signoff-top signoff-scripts handoff

signoff-quad: build/ilkn_quad/final.gds
	$(SIGNOFF) run signoff/ilkn_quad.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/ilkn_quad

signoff-top: build/ilkn_top/final.gds signoff-quad
	$(SIGNOFF) run signoff/ilkn_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/ilkn_top

signoff-scripts: build/ilkn_quad/final.gds build/ilkn_top/final.gds
	bash scripts/run_checks.sh check-cells-final check-scan-bad scan-shift-final xcheck-final \
	  flat-timing clock-report

scan-shift-final:
	$(MAKE) --no-print-directory scan-shift $(FINAL_NETLISTS)

xcheck-final:
	$(MAKE) --no-print-directory xcheck $(FINAL_NETLISTS)

# -----------------------------------------------------------------------------
# Release 1.1: the LANE_AHEAD ECO and its sign-off (outside CI)
# -----------------------------------------------------------------------------
# Release 1.0 is built to GDS as above, the ECO is applied to its routed top
# (tools/eco.mk), and the ECO's top is signed off whole. The quad is left as
# released, so its own whole run stands for it and for the top's check of
# levels. The project's own checks then run on the ECO's netlists, and the
# hand-off of 1.1 is built in build/handoff_eco.

HANDOFF_ECO := build/handoff_eco
ECO_NETLISTS := QUAD_SIM_NETLIST=build/ilkn_quad/final.v TOP_SIM_NETLIST=build/ilkn_top_eco/final.v \
                TOP_SCAN_LOG= TOP_SCAN=build/ilkn_top_eco/scan

$(eval $(call handoff_level,ilkn_quad,,,$(HANDOFF_ECO),handoff-eco-ilkn_quad))
$(eval $(call handoff_level,ilkn_top,ilkn_quad,ilkn_top_eco,$(HANDOFF_ECO),handoff-eco-ilkn_top))

.PHONY: signoff-eco gds-top-eco signoff-top-eco signoff-scripts-eco handoff-eco \
        check-cells-eco scan-shift-eco xcheck-eco flat-timing-eco
signoff-eco: signoff-quad signoff-top-eco signoff-scripts-eco handoff-eco

gds-top-eco: eco-source build/ilkn_top/final.gds
	$(MAKE) --no-print-directory build/ilkn_top_eco/final.gds $(ECO_VIEWS)

signoff-top-eco: gds-top-eco signoff-quad
	$(SIGNOFF) run signoff/ilkn_top_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/ilkn_top_eco

signoff-scripts-eco: gds-top-eco build/ilkn_quad/final.gds
	bash scripts/run_checks.sh check-cells-eco scan-shift-eco xcheck-eco flat-timing-eco

check-cells-eco:
	$(CHECK_CELLS) build/ilkn_top_eco/final.v

scan-shift-eco:
	$(MAKE) --no-print-directory scan-shift-top $(ECO_NETLISTS)

xcheck-eco:
	$(MAKE) --no-print-directory xcheck-top $(ECO_NETLISTS)

flat-timing-eco:
	$(MAKE) --no-print-directory flat-timing TIMING_TOP_V=build/ilkn_top_eco/final.v \
	  TIMING_TOP_SPEF=build/ilkn_top_eco/final.spef TIMING_OUT=build/flat_eco

handoff-eco: gds-top-eco handoff-eco-ilkn_quad handoff-eco-ilkn_top
	$(call handoff_documents,$(HANDOFF_ECO),1.1)

# -----------------------------------------------------------------------------
# Protocol models (outside CI)
# -----------------------------------------------------------------------------

.PHONY: model
model:
	bash model/murphi/run.sh

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

# Four lanes run side by side, because the benches and mutants share no
# target with the flow: the quad's function checks, the top's, those of the
# patched top of release 1.1, and the flow. Each mutant run takes five cores.
MUTANT_CORES       ?= 5
CI_QUAD_CHECKS     := bench-quad rx-align-bench crossing-bench mutants-quad
CI_TOP_CHECKS      := bench-top mutants-top
CI_ECO_CHECKS      := rx-align-bench-eco crossing-bench-eco bench-top-eco mutants-top-eco
CI_FLOW_CHECKS     := cells check-cells-bad synth-quad synth-top check-cells \
                      place-quad check-cells-placed-quad check-place-quad check-place-bad \
                      check-floorplan-quad check-floorplan-bad equiv-placed-quad \
                      scan-shift-quad check-scan-bad xcheck-quad \
                      early-quad early-top early-top-eco

.PHONY: ci
ci:
	@mkdir -p build/checks
	@bash scripts/run_checks.sh $(CI_QUAD_CHECKS) > build/checks/quad_lane.txt 2>&1 & quad_lane=$$!; \
	bash scripts/run_checks.sh $(CI_TOP_CHECKS) > build/checks/top_lane.txt 2>&1 & top_lane=$$!; \
	bash scripts/run_checks.sh $(CI_ECO_CHECKS) > build/checks/eco_lane.txt 2>&1 & eco_lane=$$!; \
	bash scripts/run_checks.sh $(CI_FLOW_CHECKS); flow_status=$$?; \
	wait $$quad_lane; quad_status=$$?; \
	wait $$top_lane; top_status=$$?; \
	wait $$eco_lane; eco_status=$$?; \
	cat build/checks/quad_lane.txt build/checks/top_lane.txt build/checks/eco_lane.txt; \
	[ $$flow_status -eq 0 ] && [ $$quad_status -eq 0 ] && [ $$top_status -eq 0 ] && [ $$eco_status -eq 0 ]

.PHONY: help
help:
	@echo "make ci            the checks that CI runs"
	@echo "make model         the Murphi models of the mask switch and receive alignment"
	@echo "make place-quad    ilkn_quad from synthesis to placement (also place-top)"
