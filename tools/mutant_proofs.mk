# Proofs that the surviving mutants change nothing at the pins, with eqcheck or SymbiYosys (runs/mutants.rst)

MUTANT_PROOF_DIR ?= build/mutant_proofs
MUTANT_PROOFS := analyzer_98 tap_20 up_13 response_108 merge_grant receiver_101 tagport_106 slot_29 bist_7 bist_7_slice

# mutants that do change the pins, or a proof without its environment, which the proofs must refuse
MUTANT_PROOFS_BAD := analyzer_bad tap_bad up_bad response_bad receiver_bad tagport_bad slot_bad

define mutant_proof_loop
	@status=0; for proof in $(1); do \
	    tclsh tools/mutant_proof.tcl $$proof $(MUTANT_PROOF_DIR)/$$proof > $(MUTANT_PROOF_DIR)/$$proof.log 2>&1 \
	        || status=1; \
	    tail -1 $(MUTANT_PROOF_DIR)/$$proof.log; \
	done; exit $$status
endef

mutant-proofs:
	@mkdir -p $(MUTANT_PROOF_DIR)
	$(call mutant_proof_loop,$(MUTANT_PROOFS))

mutant-proofs-bad:
	@mkdir -p $(MUTANT_PROOF_DIR)
	$(call mutant_proof_loop,$(MUTANT_PROOFS_BAD))

.PHONY: mutant-proofs mutant-proofs-bad
