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

SIGNOFF ?= signoff
SIGNOFF_OUT := build/signoff

# -----------------------------------------------------------------------------
# Function: lock, design and testbench at both levels
# -----------------------------------------------------------------------------

.PHONY: bench-quad bench-top mutants-quad mutants-top

bench-quad:
	$(SIGNOFF) run signoff/ilkn16_quad.toml --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/bench_quad

bench-top:
	$(SIGNOFF) run signoff/ilkn16_top.toml --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/bench_top


mutants-quad:
	$(SIGNOFF) run signoff/ilkn16_quad.toml --only mutants -j $(MUTANT_CORES) --out $(SIGNOFF_OUT)/mutants_quad

mutants-top:
	$(SIGNOFF) run signoff/ilkn16_top.toml --only mutants -j $(MUTANT_CORES) --out $(SIGNOFF_OUT)/mutants_top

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
	  --Mdir $(RX_ALIGN_BENCH)/obj $(RX_ALIGN_TREE)/rtl/ilkn_pkg.sv $(RX_ALIGN_RTL) $(RX_ALIGN_TREE)/tb/rx_align/rx_align_tb.sv \
	  > $(RX_ALIGN_BENCH)/build.log 2>&1 || { tail -20 $(RX_ALIGN_BENCH)/build.log; exit 1; }
	timeout 300 $(RX_ALIGN_BENCH)/obj/Vrx_align_tb > $(RX_ALIGN_BENCH)/run.log 2>&1; \
	  status=$$?; grep "^CASE\|^BENCH\|^ERROR" $(RX_ALIGN_BENCH)/run.log | head -60; \
	  [ $$status -eq 0 ] || { echo "rx-align-bench: exit $$status"; exit 1; }
	bash scripts/bench_misses.sh $(RX_ALIGN_BENCH)/run.log $(RX_ALIGN_NAME) signoff/pending

# Register crossing bench, built once and run at each hclk period. The model
# is compiled without optimization, which cuts its build from about 30 s to
# 11 s and costs 4 s in the runs. CROSSING_TREE takes another copy of the
# sources. A period that fails is a miss only if signoff/pending lists it as
# CROSSING_NAME/hclk_PERIOD, and a listed period that passes fails. The
# power-up run starts from random flop states, one run for each seed, and is
# listed as CROSSING_NAME/power_up_PERIOD.
CROSSING_TREE    ?= .
CROSSING_DIR     ?= build/crossing
CROSSING_NAME    ?= crossing_bench
CROSSING_PERIODS := 4.0 1.1 9.3
CROSSING_SEEDS   := 1 2 3 4 5 6 7 8
CROSSING_FILES    = $(addprefix $(CROSSING_TREE)/rtl/,ilkn_pkg.sv sync_2ff.sv reset_sync.sv clock_gate.sv \
                    ahb_slave.sv csr.sv) \
                    $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v \
                    $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                    $(addprefix $(CROSSING_TREE)/tb/,ahb_master.sv crossing/quad_counters.sv crossing/crossing_tb.sv)

.PHONY: crossing-bench
crossing-bench:
	@rm -rf $(CROSSING_DIR)
	@mkdir -p $(CROSSING_DIR)
	$(VERILATOR) --binary --timing --assert -j $(BENCH_THREADS) --top-module crossing_tb --x-initial unique \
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
	  missed=""; \
	  for seed in $(CROSSING_SEEDS); do \
	    log=$(CROSSING_DIR)/power_up_$${period}_$$seed.log; \
	    timeout 20 $(CROSSING_DIR)/obj/Vcrossing_tb +hclk_ns=$$period +power_up +verilator+rand+reset+2 \
	      +verilator+seed+$$seed > $$log 2>&1; status=$$?; \
	    if ! [ $$status -eq 0 ] || ! grep -q "^BENCH PASS" $$log || grep -q "BENCH FAIL\|%Error" $$log; then \
	      missed="$$missed $$seed"; \
	    fi; \
	  done; \
	  listed=$$(grep -c "^$(CROSSING_NAME)/power_up_$$period " signoff/pending); \
	  if [ -z "$$missed" ] && [ $$listed -ne 0 ]; then \
	    echo "crossing-bench power-up hclk $$period ns: PASS, but listed as a miss; remove its row from signoff/pending"; failed=1; \
	  elif [ -z "$$missed" ]; then \
	    echo "crossing-bench power-up hclk $$period ns: PASS ($(words $(CROSSING_SEEDS)) seeds)"; \
	  elif [ $$listed -ne 0 ]; then \
	    echo "crossing-bench power-up hclk $$period ns: FAIL, a listed miss (seeds$$missed)"; \
	  else \
	    echo "crossing-bench power-up hclk $$period ns: FAIL (seeds$$missed, logs $(CROSSING_DIR)/power_up_$${period}_SEED.log)"; \
	    for seed in $$missed; do grep -E "ERROR|%Error|BENCH FAIL" $(CROSSING_DIR)/power_up_$${period}_$$seed.log | head -n 2; done; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

# Structural check of the core reset at the answer registers of csr. The
# unit is synthesized alone, and rst_n may reach reg_ack, reg_error and
# reg_rdata (data input or clock gate enable) only through one flip-flop.
# CROSSING_TREE takes another copy of the sources here too.
CSR_ANSWER_DIR ?= build/csr_answer

.PHONY: csr-answer-check
csr-answer-check:
	@rm -rf $(CSR_ANSWER_DIR)
	@mkdir -p $(CSR_ANSWER_DIR)
	@$(SYNTH) tools/csr_answer.tcl $(CROSSING_TREE)/rtl $(CSR_ANSWER_DIR) > $(CSR_ANSWER_DIR)/check.log 2>&1; \
	  status=$$?; grep "^ANSWER" $(CSR_ANSWER_DIR)/check.log; \
	  if [ $$status -eq 0 ] && grep -q "^ANSWER PASS" $(CSR_ANSWER_DIR)/check.log; then \
	    echo "csr-answer-check: PASS"; \
	  else \
	    grep -q "^ANSWER" $(CSR_ANSWER_DIR)/check.log || tail -5 $(CSR_ANSWER_DIR)/check.log; \
	    echo "csr-answer-check: FAIL (exit $$status, log $(CSR_ANSWER_DIR)/check.log)"; exit 1; \
	  fi

# -----------------------------------------------------------------------------
# Constraints and taps before routing
# -----------------------------------------------------------------------------

.PHONY: early-quad early-top

early-quad: build/ilkn16_quad/3_place.odb
	$(SIGNOFF) run signoff/ilkn16_quad.toml --early build/ilkn16_quad/3_place.def --out $(SIGNOFF_OUT)/early_quad

early-top: $(TOP_NETLIST)
	$(SIGNOFF) run signoff/ilkn16_top.toml --early $(TOP_NETLIST) --out $(SIGNOFF_OUT)/early_top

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

$(eval $(call gds_level,ilkn16_quad,,))
$(eval $(call gds_level,ilkn16_top,build/ilkn16_quad/ilkn16_quad.lef,build/ilkn16_quad/final.gds))

.PHONY: gds-quad gds-top
gds-quad: build/ilkn16_quad/final.gds
gds-top: build/ilkn16_top/final.gds

# -----------------------------------------------------------------------------
# Hand-off views of each level
# -----------------------------------------------------------------------------
# Every view comes from the routed build in build/LEVEL. The SDC of each mode
# and corner stands alone (tools/handoff.mk), and the netlists are checked
# against the approved list as they lie in the hand-off.

HANDOFF := build/handoff_ilkn16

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

$(eval $(call handoff_level,ilkn16_quad,,,$(HANDOFF),handoff-ilkn16_quad))
$(eval $(call handoff_level,ilkn16_top,ilkn16_quad,,$(HANDOFF),handoff-ilkn16_top))

# A hand-off built by a run with the release bars names the release
RELEASE_VERSION := 2.0

.PHONY: handoff
handoff: handoff-ilkn16_quad handoff-ilkn16_top
	$(call handoff_documents,$(HANDOFF),$(if $(findstring --release,$(SIGNOFF_FLAGS)),$(RELEASE_VERSION)))
	$(MAKE) --no-print-directory handoff-sta

# Each hand-off SDC is read alone into OpenSTA, the chip's open timer, which
# must find no endpoint without a clock. handoff-sta-bad passes only if the
# check fails on the quad's shift SDC with scan_en held at its port.
STA              ?= sta
HANDOFF_STA_OUT  := build/handoff_sta

# $(1) level, $(2) mode, $(3) SDC if not the hand-off's, $(4) log
handoff_sta_session = LEVEL=$(1) MODE=$(2) HANDOFF_LEVEL=$(HANDOFF)/$(1) $(if $(3),HANDOFF_SDC=$(3)) \
  $(STA) -no_splash -exit scripts/handoff_sta.tcl > $(4) 2>&1; \
  grep -q "^handoff_sta: checked" $(4) || { tail -5 $(4); echo "handoff-sta: $(1) $(2) did not run"; exit 1; }

.PHONY: handoff-sta handoff-sta-bad
handoff-sta:
	@mkdir -p $(HANDOFF_STA_OUT)
	@for level in ilkn16_quad ilkn16_top; do \
	  for mode in func shift; do \
	    log=$(HANDOFF_STA_OUT)/$$level.$$mode.log; \
	    $(call handoff_sta_session,$$level,$$mode,,$$log); \
	    ! grep -n "unconstrained endpoints" $$log || exit 1; \
	    echo "handoff-sta: $$level $$mode: every endpoint has a clock"; \
	  done; \
	done

handoff-sta-bad:
	@mkdir -p $(HANDOFF_STA_OUT)
	sed 's/^set_case_analysis 1 \[get_pins .*SDFH.*$$/set_case_analysis 1 [get_ports scan_en]/' \
	  $(HANDOFF)/ilkn16_quad/ilkn16_quad.shift.slow.sdc > $(HANDOFF_STA_OUT)/port_form.sdc
	@! cmp -s $(HANDOFF_STA_OUT)/port_form.sdc $(HANDOFF)/ilkn16_quad/ilkn16_quad.shift.slow.sdc
	@$(call handoff_sta_session,ilkn16_quad,shift,$(HANDOFF_STA_OUT)/port_form.sdc,$(HANDOFF_STA_OUT)/bad.log)
	@grep -n "unconstrained endpoints" $(HANDOFF_STA_OUT)/bad.log
	@echo "handoff-sta-bad: the check fails on scan_en held at its port"

# -----------------------------------------------------------------------------
# Sign-off of both levels (outside CI)
# -----------------------------------------------------------------------------
# Every level is rebuilt to GDS, the quad is signed off whole before the top,
# whose check of levels reads the quad's run, and the project's own checks
# run on the routed netlists. SIGNOFF_FLAGS=--record renews runs/signoff.csv.

SIGNOFF_FLAGS ?=
SIGNOFF_JOBS  ?= 6
FINAL_NETLISTS := QUAD_SIM_NETLIST=build/ilkn16_quad/final.v TOP_SIM_NETLIST=build/ilkn16_top/final.v

.PHONY: signoff signoff-quad signoff-top signoff-scripts scan-shift-final xcheck-final
signoff: signoff-quad signoff-top signoff-scripts handoff

signoff-quad: build/ilkn16_quad/final.gds
	$(SIGNOFF) run signoff/ilkn16_quad.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/ilkn16_quad

signoff-top: build/ilkn16_top/final.gds signoff-quad
	$(SIGNOFF) run signoff/ilkn16_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/ilkn16_top

signoff-scripts: build/ilkn16_quad/final.gds build/ilkn16_top/final.gds
	bash scripts/run_checks.sh check-cells-final check-scan-bad scan-shift-final xcheck-final \
	  flat-timing clock-report

scan-shift-final:
	$(MAKE) --no-print-directory scan-shift $(FINAL_NETLISTS)

xcheck-final:
	$(MAKE) --no-print-directory xcheck $(FINAL_NETLISTS)

# -----------------------------------------------------------------------------
# Releases 1.0 and 1.1, rebuilt from their release commits (outside CI)
# -----------------------------------------------------------------------------
# Each release is cloned at its commit into build/release-VERSION/tree and
# built there by its own Makefile at its own thread counts. release-V-layout
# stops at the final DEFs and compares them with those of the release runs
# (release-01 and release-02); release-V runs the release's whole sign-off
# with the release bars.

RELEASE_1.0_COMMIT  := 1a2eec29588cd79cb234b49446564508eff10d57
RELEASE_1.1_COMMIT  := 21599d59c62c6f0a2dd4a3a0a4ddd4dd6e0d0f84
RELEASE_1.0_DEFS    := ilkn_quad:3fe6539844d02e972439ce2407654150 \
                       ilkn_top:597c2611fa5cccdfc9553b0857cc0e5b
RELEASE_1.1_DEFS    := $(RELEASE_1.0_DEFS) ilkn_top_eco:6a32da7a2b80b57bff8cbdaaf43ebe72
RELEASE_1.0_SIGNOFF := signoff
RELEASE_1.1_SIGNOFF := signoff-eco
RELEASE_1.1_PREPARE := eco-source

release_tree = build/release-$(1)/tree

# $(1) release
define release_targets
.PHONY: release-$(1)-source release-$(1)-layout release-$(1)
release-$(1)-source:
	@rm -rf $(call release_tree,$(1))
	@mkdir -p $$(dir $(call release_tree,$(1)))
	git clone -q --no-checkout . $(call release_tree,$(1))
	git -C $(call release_tree,$(1)) checkout -q $(RELEASE_$(1)_COMMIT)
	@echo "release $(1): $(call release_tree,$(1)) at $$$$(git -C $(call release_tree,$(1)) rev-parse --short HEAD)"

release-$(1)-layout: release-$(1)-source
	$(if $(RELEASE_$(1)_PREPARE),$(MAKE) --no-print-directory -C $(call release_tree,$(1)) $(RELEASE_$(1)_PREPARE))
	$(MAKE) --no-print-directory -C $(call release_tree,$(1)) \
	  $(foreach def,$(RELEASE_$(1)_DEFS),build/$(word 1,$(subst :, ,$(def)))/final.odb)
	@failed=0; \
	for def in $(RELEASE_$(1)_DEFS); do \
	  level=$$$${def%%:*}; expected=$$$${def#*:}; \
	  actual=$$$$(md5sum < $(call release_tree,$(1))/build/$$$$level/final.def | cut -d' ' -f1); \
	  if [ "$$$$actual" = "$$$$expected" ]; then \
	    echo "release $(1) $$$$level final.def: $$$$actual, equal to the release's"; \
	  else \
	    echo "release $(1) $$$$level final.def: $$$$actual, the release's is $$$$expected"; failed=1; \
	  fi; \
	done; \
	exit $$$$failed

release-$(1): release-$(1)-source
	$(MAKE) --no-print-directory -C $(call release_tree,$(1)) $(RELEASE_$(1)_SIGNOFF) SIGNOFF_FLAGS=--release
endef

$(eval $(call release_targets,1.0))
$(eval $(call release_targets,1.1))

# -----------------------------------------------------------------------------
# Protocol models (outside CI)
# -----------------------------------------------------------------------------

.PHONY: model
model:
	bash model/murphi/run.sh

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

# Three lanes run side by side, because the benches and mutants share no
# target with the flow: the quad's function checks, the top's, and the flow.
# The top's counter bench runs in the quad's lane, which is the shorter.
# Each mutant run takes five cores. Releases 1.0 and 1.1 are built from their
# own commits, whose sources main no longer changes, so their benches are
# not run here.
MUTANT_CORES       ?= 5
CI_QUAD_CHECKS     := bench-quad rx-align-bench crossing-bench csr-answer-check counter-bench mutants-quad
CI_TOP_CHECKS      := bench-top mutants-top
CI_FLOW_CHECKS     := cells check-cells-bad synth-quad synth-top check-cells \
                      place-quad check-cells-placed-quad check-place-quad check-place-bad \
                      check-floorplan-quad check-floorplan-bad equiv-placed-quad \
                      scan-shift-quad check-scan-bad xcheck-quad \
                      early-quad early-top

.PHONY: ci
ci:
	@mkdir -p build/checks
	@bash scripts/run_checks.sh $(CI_QUAD_CHECKS) > build/checks/quad_lane.txt 2>&1 & quad_lane=$$!; \
	bash scripts/run_checks.sh $(CI_TOP_CHECKS) > build/checks/top_lane.txt 2>&1 & top_lane=$$!; \
	bash scripts/run_checks.sh $(CI_FLOW_CHECKS); flow_status=$$?; \
	wait $$quad_lane; quad_status=$$?; \
	wait $$top_lane; top_status=$$?; \
	cat build/checks/quad_lane.txt build/checks/top_lane.txt; \
	[ $$flow_status -eq 0 ] && [ $$quad_status -eq 0 ] && [ $$top_status -eq 0 ]

.PHONY: help
help:
	@echo "make ci            the checks that CI runs"
	@echo "make model         the Murphi models of the mask switch and receive alignment"
	@echo "make place-quad    ilkn16_quad from synthesis to placement (also place-top)"
