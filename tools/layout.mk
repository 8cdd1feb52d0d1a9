# -----------------------------------------------------------------------------
# layout.mk : layout stages run in laypnr, from floorplan to final views
# -----------------------------------------------------------------------------

LAYOUT          ?= laypnr
LAYOUT_THREADS  ?= 4
PLACE_THREADS   ?= 8
PICTURE         ?= openroad

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

# From the clock tree on, the fast corner is loaded beside the slow one for
# hold repair; a block view is written with its own corner alone
ROUTE_CORNERS := slow fast

# $(1) level, $(2) stage, $(3) script, $(4) threads, $(5) corner of a view,
# $(6) corners loaded, $(7) more settings of the environment
define run_stage
	@mkdir -p build/$(1)/logs
	@echo "layout: $(1) $(2)"
	@start=$$(date +%s); \
	$(7) LEVEL=$(1) CORNER=$(or $(5),slow) CORNERS="$(or $(6),$(or $(5),slow))" \
	$(LAYOUT) -threads $(4) -no_splash -exit -log build/$(1)/logs/$(2).log $(3) \
	  > /dev/null 2>&1 || { tail -n 30 build/$(1)/logs/$(2).log; exit 1; }; \
	echo "layout: $(1) $(2) done in $$(( $$(date +%s) - start )) s"
endef

# $(1) level, $(2) floorplan script
define layout_level
$(1)_inputs := build/$(1)/synth/$(1).v constraints/$(1).func.sdc \
               build/cells/approved.txt build/cells/dont_use.txt \
               flow/common.tcl flow/$(1).tcl

build/$(1)/1_floorplan.odb: $$($(1)_inputs) $(2)
	$$(call run_stage,$(1),1_floorplan,$(2),$(LAYOUT_THREADS))

build/$(1)/2_scan.odb: build/$(1)/1_floorplan.odb flow/scan.tcl
	$$(call run_stage,$(1),2_scan,flow/scan.tcl,$(LAYOUT_THREADS))

build/$(1)/3_place.odb: build/$(1)/2_scan.odb flow/place.tcl
	$$(call run_stage,$(1),3_place,flow/place.tcl,$(PLACE_THREADS))

build/$(1)/4_cts.odb: build/$(1)/3_place.odb flow/cts.tcl
	$$(call run_stage,$(1),4_cts,flow/cts.tcl,$(PLACE_THREADS),,$(ROUTE_CORNERS))

build/$(1)/5_route.odb: build/$(1)/4_cts.odb flow/route.tcl
	$$(call run_stage,$(1),5_route,flow/route.tcl,$(PLACE_THREADS),,$(ROUTE_CORNERS))

build/$(1)/6_eco_func.odb: build/$(1)/5_route.odb flow/eco.tcl
	$$(call run_stage,$(1),6_eco_func,flow/eco.tcl,$(PLACE_THREADS),,$(ROUTE_CORNERS),ECO_MODE=func)

build/$(1)/6_eco_shift.odb: build/$(1)/6_eco_func.odb flow/eco.tcl
	$$(call run_stage,$(1),6_eco_shift,flow/eco.tcl,$(PLACE_THREADS),,$(ROUTE_CORNERS),ECO_MODE=shift)

build/$(1)/final.odb: build/$(1)/6_eco_shift.odb flow/finish.tcl
	$$(call run_stage,$(1),7_finish,flow/finish.tcl,$(PLACE_THREADS),,$(ROUTE_CORNERS))
endef

$(eval $(call layout_level,ilkn16_quad,flow/floorplan_quad.tcl))
$(eval $(call layout_level,ilkn16_top,flow/floorplan_top.tcl))

# Each level's LEF abstract and timing views come from its routed database,
# each corner's view written in a session of its own. The top reads the
# quad's as a block; the top's own are hand-off views.
views_in = build/$(2)/$(1).lef $(foreach corner,slow typical fast,build/$(2)/$(1)_$(corner).lib)
views_of = $(call views_in,$(1),$(1))

define views_level
$$(call views_of,$(1)) &: build/$(1)/final.odb flow/abstract.tcl
	$$(call run_stage,$(1),8_abstract_slow,flow/abstract.tcl,$(LAYOUT_THREADS),slow)
	$$(call run_stage,$(1),8_abstract_typical,flow/abstract.tcl,$(LAYOUT_THREADS),typical)
	$$(call run_stage,$(1),8_abstract_fast,flow/abstract.tcl,$(LAYOUT_THREADS),fast)
endef

$(eval $(call views_level,ilkn16_quad))
$(eval $(call views_level,ilkn16_top))
QUAD_VIEWS := $(call views_of,ilkn16_quad)

build/ilkn16_top/1_floorplan.odb: $(QUAD_VIEWS)

.PHONY: floorplan-quad scan-quad place-quad abstract-quad abstract-top
floorplan-quad: build/ilkn16_quad/1_floorplan.odb
scan-quad: build/ilkn16_quad/2_scan.odb
place-quad: build/ilkn16_quad/3_place.odb
abstract-quad: build/ilkn16_quad/ilkn16_quad.lef
abstract-top: build/ilkn16_top/ilkn16_top.lef

.PHONY: cts-quad route-quad eco-quad finish-quad
cts-quad: build/ilkn16_quad/4_cts.odb
route-quad: build/ilkn16_quad/5_route.odb
eco-quad: build/ilkn16_quad/6_eco_shift.odb
finish-quad: build/ilkn16_quad/final.odb

.PHONY: floorplan-top scan-top place-top cts-top route-top eco-top finish-top
floorplan-top: build/ilkn16_top/1_floorplan.odb
scan-top: build/ilkn16_top/2_scan.odb
place-top: build/ilkn16_top/3_place.odb
cts-top: build/ilkn16_top/4_cts.odb
route-top: build/ilkn16_top/5_route.odb
eco-top: build/ilkn16_top/6_eco_shift.odb
finish-top: build/ilkn16_top/final.odb

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

.PHONY: check-floorplan check-floorplan-quad check-floorplan-top check-floorplan-bad
check-floorplan: check-floorplan-quad check-floorplan-top

check-floorplan-quad: build/ilkn16_quad/3_place.odb
	LEVEL=ilkn16_quad $(LAYOUT) -no_splash -exit scripts/check_floorplan.tcl

check-floorplan-top: build/ilkn16_top/3_place.odb
	LEVEL=ilkn16_top $(LAYOUT) -no_splash -exit scripts/check_floorplan.tcl

# Passes only when the check rejects a quad whose settings route signals on M7
check-floorplan-bad: build/ilkn16_quad/3_place.odb
	@LEVEL=ilkn16_quad FLOW_OVERRIDE='set signal_layers {M1 M7}' \
	  $(LAYOUT) -no_splash -exit scripts/check_floorplan.tcl > build/ilkn16_quad/logs/check_bad.log 2>&1; \
	status=$$?; grep '^FAIL' build/ilkn16_quad/logs/check_bad.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL  signal layers M1 M7' build/ilkn16_quad/logs/check_bad.log; then \
	  echo "check-floorplan-bad: the check failed as it must"; \
	else \
	  echo "check-floorplan-bad: the check did not reject the bad settings"; exit 1; \
	fi

# -----------------------------------------------------------------------------
# Pictures
# -----------------------------------------------------------------------------

PICTURE_STAGE ?= final

.PHONY: picture-quad picture-top
picture-quad: build/ilkn16_quad/$(PICTURE_STAGE).odb
	LEVEL=ilkn16_quad STAGE=$(PICTURE_STAGE) QT_QPA_PLATFORM=offscreen $(PICTURE) -no_init -exit scripts/picture.tcl

picture-top: build/ilkn16_top/$(PICTURE_STAGE).odb
	LEVEL=ilkn16_top STAGE=$(PICTURE_STAGE) QT_QPA_PLATFORM=offscreen $(PICTURE) -no_init -exit scripts/picture.tcl

# -----------------------------------------------------------------------------
# Placed design against its constraints, macros and supplies
# -----------------------------------------------------------------------------

.PHONY: check-place-quad check-place-top check-place-bad
check-place-quad: build/ilkn16_quad/3_place.odb
	LEVEL=ilkn16_quad $(LAYOUT) -threads $(LAYOUT_THREADS) -no_splash -exit flow/check_place.tcl

check-place-top: build/ilkn16_top/3_place.odb
	LEVEL=ilkn16_top $(LAYOUT) -threads $(LAYOUT_THREADS) -no_splash -exit flow/check_place.tcl

# Passes only when the check refuses a constraint that matches nothing, and
# a copy of the placed quad with one port buffer taken out
check-place-bad: build/ilkn16_quad/3_place.odb
	@LEVEL=ilkn16_quad EXTRA_SDC=tests/cases/bad_query.sdc $(LAYOUT) -threads $(LAYOUT_THREADS) \
	  -no_splash -exit flow/check_place.tcl > build/ilkn16_quad/logs/check_place_bad.log 2>&1; \
	status=$$?; grep '^FAIL' build/ilkn16_quad/logs/check_place_bad.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL  tests/cases/bad_query.sdc' build/ilkn16_quad/logs/check_place_bad.log; then \
	  echo "check-place-bad: the check refused the bad constraint, as it must"; \
	else \
	  echo "check-place-bad: the check did not refuse the bad constraint"; exit 1; \
	fi
	@LEVEL=ilkn16_quad $(LAYOUT) -threads $(LAYOUT_THREADS) -no_splash -exit tests/cases/drop_port_buffer.tcl \
	  > build/ilkn16_quad/logs/drop_port_buffer.log 2>&1 || { tail -n 20 build/ilkn16_quad/logs/drop_port_buffer.log; exit 1; }
	@LEVEL=ilkn16_quad CHECK_DB=build/ilkn16_quad/3_place_bad_ports.odb $(LAYOUT) -threads $(LAYOUT_THREADS) \
	  -no_splash -exit flow/check_place.tcl > build/ilkn16_quad/logs/check_place_bad_ports.log 2>&1; \
	status=$$?; grep '^FAIL' build/ilkn16_quad/logs/check_place_bad_ports.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL  every switching signal port meets one buffer (1 do not' \
	    build/ilkn16_quad/logs/check_place_bad_ports.log; then \
	  echo "check-place-bad: the check refused the port without a buffer, as it must"; \
	else \
	  echo "check-place-bad: the check did not refuse the port without a buffer"; exit 1; \
	fi

# -----------------------------------------------------------------------------
# Equivalence of the placed quad with the RTL
# -----------------------------------------------------------------------------
# The placed netlist has scan flops and stitched chains. It is compared in
# functional mode (scan_en held at 0), with scan_out taken off both sides and
# the taps dropped. eqcheck refuses paths through links and inputs in its
# working folder, so the job runs in the real build folder on files one
# folder below.

EQ_PLACED_DIR  := build/ilkn16_quad/eqcheck_placed
EQ_PLACED_LIBS  = $(shell sed -n 's/^liberty_files: //p' build/ilkn16_quad/synth/eqcheck.yaml)

.PHONY: equiv-placed-quad
equiv-placed-quad: build/ilkn16_quad/3_place.odb
	@mkdir -p $(EQ_PLACED_DIR)
	$(SYNTH) ref --top ilkn16_quad --remove-port scan_out \
	    $(foreach lib,$(shell sed -n "s/^liberty_files: \[\(.*\)\]/\1/p" build/ilkn16_quad/synth/eqcheck.yaml | tr -d "',"),--lib $(lib)) \
	    -o $(EQ_PLACED_DIR)/reference.v $(RTL_FILES) > $(EQ_PLACED_DIR)/reference.log 2>&1 \
	    || { tail -20 $(EQ_PLACED_DIR)/reference.log; exit 1; }
	$(PYTHON) scripts/functional_netlist.py build/ilkn16_quad/3_place.v $(EQ_PLACED_DIR)/ilkn16_quad.v \
	    --port scan_out --drop TAPCELL_ASAP7_75t
	@{ echo "input_paths:"; \
	   echo "  - ['eqcheck_placed/reference.v', 'eqcheck_placed/reference.v.boxes']"; \
	   echo "  - ['eqcheck_placed/ilkn16_quad.v', 'eqcheck_placed/reference.v.boxes']"; \
	   echo "verilog_design1_top: 'ilkn16_quad'"; \
	   echo "verilog_design2_top: 'ilkn16_quad'"; \
	   echo "liberty_files: $(EQ_PLACED_LIBS)"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['core_clk']"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "threads: $(LAYOUT_THREADS)"; \
	   echo "budget_wall_s: 1800"; \
	   echo "report_json: 'eqcheck_placed/eqcheck.json'"; \
	   echo "log_file: 'eqcheck_placed/eqcheck.log'"; } > $(EQ_PLACED_DIR)/job.yaml
	cd $(realpath build/ilkn16_quad) && $(EQCHECK) --config eqcheck_placed/job.yaml > eqcheck_placed/run.log 2>&1; \
	  status=$$?; grep -h "Verdict" eqcheck_placed/eqcheck.log; exit $$status

# -----------------------------------------------------------------------------
# Strip utilization of the top, after placement and after the final stage
# -----------------------------------------------------------------------------

.PHONY: strip-utilization
strip-utilization: build/ilkn16_top/3_place.odb build/ilkn16_top/final.odb
	@for stage in 3_place final; do \
	  STAGE=$$stage $(LAYOUT) -no_splash -exit scripts/strip_utilization.tcl 2>&1 | grep '^strip' \
	    || { echo "strip-utilization: no figure for $$stage"; exit 1; }; \
	done
