# -----------------------------------------------------------------------------
# mutants.mk : equivalence proofs of the surviving mutants (eqcheck)
# -----------------------------------------------------------------------------

MUTANT_THREADS ?= 4
MUTANT_WALL_S  ?= 1200
MUTANT_CASES   := tests/cases/mutants
MUTANT_HINTS   := tools/mutant_hints

# Each proof: name, top module, eqcheck exit code that passes, sources, how
# registers without a reset power up (fixed unless given), and the hint file
# that relates the golden to the mutant, if any. The patch of a proof is
# $(MUTANT_CASES)/NAME.patch. Each control mutant changes an output and must
# be found different.
MUTANT_PROOFS := rx_framing_76 rx_framing_76_control \
                 tx_cadence_167 tx_cadence_167_control \
                 sram_2p_128x64_15 sram_2p_128x64_15_control

rx_framing_76_top                  := rx_framing
rx_framing_76_expect               := 0
rx_framing_76_files                := rtl/ilkn_pkg.sv rtl/rx_framing.sv

rx_framing_76_control_top          := rx_framing
rx_framing_76_control_expect       := 1
rx_framing_76_control_files        := $(rx_framing_76_files)

tx_cadence_167_top                 := tx_cadence
tx_cadence_167_expect              := 0
tx_cadence_167_files               := rtl/ilkn_pkg.sv rtl/tx_cadence.sv
tx_cadence_167_hints               := $(MUTANT_HINTS)/tx_cadence_167.lec

tx_cadence_167_control_top         := tx_cadence
tx_cadence_167_control_expect      := 1
tx_cadence_167_control_files       := $(tx_cadence_167_files)
tx_cadence_167_control_hints       := $(tx_cadence_167_hints)

# The drawn mutant ties the read enable of the first channel buffer macro
# high. sched_buf holds that macro alone, with the other words free.
sram_2p_128x64_15_top              := sched_buf
sram_2p_128x64_15_expect           := 0
sram_2p_128x64_15_unset            := coupled
sram_2p_128x64_15_files            := rtl/ilkn_pkg.sv macros/fakeregfile_128x64.sv \
                                      rtl/sram_2p_128x64.sv rtl/tx_sched.sv $(MUTANT_CASES)/sched_buf.sv
sram_2p_128x64_15_hints            := $(MUTANT_HINTS)/sram_2p_128x64_15.lec

sram_2p_128x64_15_control_top      := sched_buf
sram_2p_128x64_15_control_expect   := 1
sram_2p_128x64_15_control_unset    := coupled
sram_2p_128x64_15_control_files    := $(sram_2p_128x64_15_files)
sram_2p_128x64_15_control_hints    := $(sram_2p_128x64_15_hints)

.PHONY: mutant-proofs $(addprefix mutant-proof-,$(MUTANT_PROOFS))

mutant-proofs: $(addprefix mutant-proof-,$(MUTANT_PROOFS))

$(addprefix mutant-proof-,$(MUTANT_PROOFS)): mutant-proof-%:
	@MUTANT_THREADS=$(MUTANT_THREADS) MUTANT_WALL_S=$(MUTANT_WALL_S) MUTANT_UNSET=$(or $($*_unset),fixed) \
	  MUTANT_HINTS=$($*_hints) SYNTH=$(SYNTH) EQCHECK=$(EQCHECK) \
	  tools/mutant_proof.sh $* $($*_top) $($*_expect) $(MUTANT_CASES)/$*.patch $($*_files)

# -----------------------------------------------------------------------------
# Survivors that only a four-state netlist shows
# -----------------------------------------------------------------------------
# The top's flush held at 0 (ahb_slave.sv:101) changes, in two-state
# simulation from any start, only when the first transfer after both resets
# completes. It leaves the request toggle unknown after power-up, which the
# netlist reset check sees. The mutated top is synthesized against the routed
# quad's view and checked with the routed quad; the check must fail.
MUTANT_XCHECK := build/mutant_xcheck

.PHONY: mutant-xcheck
mutant-xcheck: $(FLAVOUR_MODELS) $(DONT_USE)
	$(call require,$(QUAD_VIEW) build/ilkn16_quad/final.v)
	@rm -rf $(MUTANT_XCHECK)
	@mkdir -p $(MUTANT_XCHECK)/rtl $(MUTANT_XCHECK)/synth
	@cp $(RTL_FILES) $(MUTANT_XCHECK)/rtl/
	@patch -s -d $(MUTANT_XCHECK)/rtl -p2 < $(MUTANT_CASES)/ahb_slave_101.patch
	@$(SYNTH) tools/synth.tcl ilkn16_top $(MUTANT_XCHECK)/synth $(CELLS_DIR) $(SYNTH_THREADS) \
	    $(addprefix $(MUTANT_XCHECK)/,$(RTL_FILES)) -- $(TOP_MACRO_LIBS) > $(MUTANT_XCHECK)/synth/synth.log 2>&1 \
	    || { tail -20 $(MUTANT_XCHECK)/synth/synth.log; exit 1; }
	@$(call simulate,xcheck_top_tb,$(MUTANT_XCHECK)/xcheck.log,tb/xcheck/xcheck_top_tb.sv \
	    $(subst $(TOP_SIM_NETLIST) $(QUAD_SIM_NETLIST),$(MUTANT_XCHECK)/synth/ilkn16_top.v build/ilkn16_quad/final.v,$(TOP_SIM_FILES))); \
	  if [ $$status -ne 124 ] && grep -q "^XCHECK FAIL" $(MUTANT_XCHECK)/xcheck.log; then \
	    echo "mutant-xcheck ahb_slave_101: PASS, the reset check fails on the mutant"; \
	  else \
	    echo "mutant-xcheck ahb_slave_101: FAIL, the reset check did not fail on the mutant (exit $$status)"; exit 1; \
	  fi
