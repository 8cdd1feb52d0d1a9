# -----------------------------------------------------------------------------
# flow.mk : cell lists, synthesis, cell check and equivalence targets
# -----------------------------------------------------------------------------

SYNTH         ?= gatesyn
SYNTH_THREADS ?= 4
EQCHECK       ?= eqcheck
TCLSH         ?= tclsh
PYTHON        ?= python3

BUILD_DIR     ?= build
CELLS_DIR     := $(BUILD_DIR)/cells
APPROVED      := $(CELLS_DIR)/approved.txt
DONT_USE      := $(CELLS_DIR)/dont_use.txt

RTL_FILES     := rtl/ilkn_pkg.sv $(filter-out rtl/ilkn_pkg.sv,$(sort $(wildcard rtl/*.sv)))
KIT_LIB_DIR   := $(FLOW_HOME)/platforms/asap7/lib/NLDM

QUAD_SYNTH    := $(BUILD_DIR)/ilkn16_quad/synth
TOP_SYNTH     := $(BUILD_DIR)/ilkn16_top/synth
QUAD_NETLIST  := $(QUAD_SYNTH)/ilkn16_quad.v
TOP_NETLIST   := $(TOP_SYNTH)/ilkn16_top.v

QUAD_MACRO_LIBS := $(KIT_LIB_DIR)/fakeregfile_64x64.lib
# The top is synthesized against the timing view of the routed quad, so the
# quad is laid out first
QUAD_VIEW       := $(BUILD_DIR)/ilkn16_quad/ilkn16_quad_slow.lib
TOP_MACRO_LIBS  := $(KIT_LIB_DIR)/fakeregfile_128x64.lib $(QUAD_VIEW)

PHYSICAL      := $(CELLS_DIR)/physical.txt
CHECK_CELLS   := $(PYTHON) scripts/check_cells.py --approved $(APPROVED) --physical $(PHYSICAL) \
                 --macro 'fakeregfile_*' --macro ilkn16_quad

.PHONY: cells synth synth-quad synth-top check-cells check-cells-quad check-cells-top \
        check-cells-placed-quad check-cells-bad eqcheck-quad eqcheck-top

# -----------------------------------------------------------------------------
# Cell lists
# -----------------------------------------------------------------------------

cells: $(APPROVED)

$(APPROVED) $(DONT_USE) $(PHYSICAL) &: scripts/cell_list.tcl
	$(TCLSH) scripts/cell_list.tcl $(CELLS_DIR)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

synth: synth-quad synth-top
synth-quad: $(QUAD_NETLIST)
synth-top: $(TOP_NETLIST)

$(QUAD_NETLIST): tools/synth.tcl constraints/ilkn16_quad.func.sdc $(RTL_FILES) $(DONT_USE)
	@mkdir -p $(@D)
	$(SYNTH) tools/synth.tcl ilkn16_quad $(@D) $(CELLS_DIR) $(SYNTH_THREADS) \
	    $(RTL_FILES) -- $(QUAD_MACRO_LIBS) > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E "FLOW-040|^cells|^area|^worst slack" $(@D)/synth.log

$(TOP_NETLIST): tools/synth.tcl constraints/ilkn16_top.func.sdc $(RTL_FILES) $(DONT_USE) $(QUAD_VIEW)
	@mkdir -p $(@D)
	$(SYNTH) tools/synth.tcl ilkn16_top $(@D) $(CELLS_DIR) $(SYNTH_THREADS) \
	    $(RTL_FILES) -- $(TOP_MACRO_LIBS) > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E "FLOW-040|^cells|^area|^worst slack" $(@D)/synth.log

# -----------------------------------------------------------------------------
# Netlist cell check
# -----------------------------------------------------------------------------

check-cells: check-cells-quad check-cells-top

check-cells-quad: $(QUAD_NETLIST) $(APPROVED)
	$(CHECK_CELLS) $(QUAD_NETLIST)

check-cells-top: $(TOP_NETLIST) $(APPROVED)
	$(CHECK_CELLS) $(TOP_NETLIST)

# The placed quad holds the scan flops, port buffers and repair cells too
check-cells-placed-quad: $(BUILD_DIR)/ilkn16_quad/3_place.odb $(APPROVED)
	$(CHECK_CELLS) $(BUILD_DIR)/ilkn16_quad/3_place.v

# The routed netlists hold every clock, hold and repair cell and the fillers
.PHONY: check-cells-final check-cells-final-quad check-cells-final-top
check-cells-final: check-cells-final-quad check-cells-final-top

check-cells-final-quad: $(BUILD_DIR)/ilkn16_quad/final.odb $(APPROVED)
	$(CHECK_CELLS) $(BUILD_DIR)/ilkn16_quad/final.v

check-cells-final-top: $(BUILD_DIR)/ilkn16_top/final.odb $(APPROVED)
	$(CHECK_CELLS) $(BUILD_DIR)/ilkn16_top/final.v

# Passes only when the check refuses the bad netlist for both of its faults
check-cells-bad: $(APPROVED)
	@if $(CHECK_CELLS) tests/cases/bad_cells.v > $(CELLS_DIR)/bad_cells.log; then \
	    cat $(CELLS_DIR)/bad_cells.log; \
	    echo "check-cells-bad: FAIL: the check passed tests/cases/bad_cells.v"; exit 1; fi
	@cat $(CELLS_DIR)/bad_cells.log
	@grep -q "not approved AOI221xp5_ASAP7_75t_R" $(CELLS_DIR)/bad_cells.log \
	    && grep -q "FAIL: SLVT share" $(CELLS_DIR)/bad_cells.log \
	    || { echo "check-cells-bad: FAIL: the check refused it for another reason"; exit 1; }
	@echo "check-cells-bad: PASS (the bad netlist was refused)"

# -----------------------------------------------------------------------------
# Equivalence of the synthesized netlists with the RTL
# -----------------------------------------------------------------------------
# eqcheck refuses a path through a link, so it runs in the real build folder.

eqcheck-quad: $(QUAD_NETLIST)
	cd $(realpath $(QUAD_SYNTH)/..) && $(EQCHECK) --config synth/eqcheck.yaml

eqcheck-top: $(TOP_NETLIST)
	cd $(realpath $(TOP_SYNTH)/..) && $(EQCHECK) --config synth/eqcheck.yaml
