# E1 MUTANTS OF THE SATURATION TAPS
# Two mutants of the slice sum's tap valids survived the mutation of E1's changed lines. Each is
# proved equal to the E1 RTL by induction over the whole top with the slices' RTL, and the control
# mutant, which the proof must refute, shows that the proof can fail.
E1_MUTANTS := $(ECO_DIR)/e1_mutant_tap_i.patch $(ECO_DIR)/e1_mutant_tap_q.patch
E1_MUTANT_CONTROL := $(ECO_DIR)/e1_mutant_control_tap_i_xor.patch
e1_mutant_proof = $(PYTHON) checks/e1_mutant.py --design designs/grd_top_e1.json --rtl $(E1_RTL) \
  --models tb/macros --cells tb/cells

e1-mutant-proof: $(E1_RTL)/.patched
	@$(e1_mutant_proof) --work $(E1_BUILD)/mutant_proof $(E1_MUTANTS)

e1-mutant-proof-selftest: $(E1_RTL)/.patched
	@$(e1_mutant_proof) --work $(E1_BUILD)/mutant_proof_selftest --expect-difference $(E1_MUTANT_CONTROL)

.PHONY: e1-mutant-proof e1-mutant-proof-selftest
