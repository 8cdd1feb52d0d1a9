# -----------------------------------------------------------------------------
# mutants.mk : equivalence proofs of the surviving mutants (eqcheck)
# -----------------------------------------------------------------------------

MUTANT_THREADS ?= 4
MUTANT_WALL_S  ?= 1800
MUTANT_CASES   := tests/cases/mutants

# Each proof: name, top module, eqcheck exit code that passes, sources, and
# how registers without a reset power up (fixed unless given). The patch of a
# proof is $(MUTANT_CASES)/NAME.patch.
MUTANT_PROOFS := rx_framing_76 tx_cadence_167 sram_2p_128x64_15 rx_framing_76_control

rx_framing_76_top              := rx_framing
rx_framing_76_expect           := 0
rx_framing_76_files            := rtl/ilkn_pkg.sv rtl/rx_framing.sv

tx_cadence_167_top             := tx_cadence
tx_cadence_167_expect          := 0
tx_cadence_167_files           := rtl/ilkn_pkg.sv rtl/tx_cadence.sv

# The drawn mutant ties the read enable of the first channel buffer macro
# high. sched_buf holds that macro alone, with the other words free.
sram_2p_128x64_15_top          := sched_buf
sram_2p_128x64_15_expect       := 0
sram_2p_128x64_15_unset        := coupled
sram_2p_128x64_15_files        := rtl/ilkn_pkg.sv macros/fakeregfile_128x64.sv \
                                  rtl/sram_2p_128x64.sv rtl/tx_sched.sv $(MUTANT_CASES)/sched_buf.sv

# A mutant of the same line that changes the lock count, which must be found
rx_framing_76_control_top      := rx_framing
rx_framing_76_control_expect   := 1
rx_framing_76_control_files    := $(rx_framing_76_files)

.PHONY: mutant-proofs $(addprefix mutant-proof-,$(MUTANT_PROOFS))

mutant-proofs: $(addprefix mutant-proof-,$(MUTANT_PROOFS))

$(addprefix mutant-proof-,$(MUTANT_PROOFS)): mutant-proof-%:
	@MUTANT_THREADS=$(MUTANT_THREADS) MUTANT_WALL_S=$(MUTANT_WALL_S) MUTANT_UNSET=$(or $($*_unset),fixed) SYNTH=$(SYNTH) EQCHECK=$(EQCHECK) \
	  tools/mutant_proof.sh $* $($*_top) $($*_expect) $(MUTANT_CASES)/$*.patch $($*_files)
