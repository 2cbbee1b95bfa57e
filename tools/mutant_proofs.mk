# mutant proofs by equivalence

MUTANT_EQUIV_PROOFS := analyzer_98
MUTANT_EQUIV_PROOFS_BAD := analyzer_bad

mutant-proofs-equiv:
	@mkdir -p $(MUTANT_PROOF_DIR)
	$(call mutant_proof_loop,tools/mutant_proof.tcl,$(MUTANT_EQUIV_PROOFS))

mutant-proofs-equiv-bad:
	@mkdir -p $(MUTANT_PROOF_DIR)
	$(call mutant_proof_loop,tools/mutant_proof.tcl,$(MUTANT_EQUIV_PROOFS_BAD))

mutant-proofs: mutant-proofs-equiv
mutant-proofs-bad: mutant-proofs-equiv-bad

.PHONY: mutant-proofs-equiv mutant-proofs-equiv-bad
