# -----------------------------------------------------------------------------
# Makefile : ilkn build, checks and sign-off runs
# -----------------------------------------------------------------------------

SHELL := /bin/bash

.DEFAULT_GOAL := help

include tools/flow.mk
include tools/layout.mk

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
