# surviving mutant proofs

MUTANT_PROOF_DIR ?= build/mutant_proofs

# $(call mutant_proof_loop,SCRIPT,PROOFS)
define mutant_proof_loop
	@status=0; for proof in $(2); do \
	    tclsh $(1) $$proof $(MUTANT_PROOF_DIR)/$$proof > $(MUTANT_PROOF_DIR)/$$proof.log 2>&1 \
	        || status=1; \
	    tail -1 $(MUTANT_PROOF_DIR)/$$proof.log; \
	done; exit $$status
endef

# model-checker proofs, where the equivalence checker ended INCONCLUSIVE
MUTANT_MODEL_PROOFS := tap_20 up_13 response_108 merge_grant receiver_101 tagport_106 slot_29 bist_7 bist_7_slice \
    tag_rule_100 slot_100 result_11

# bad twins, which must fail
MUTANT_MODEL_PROOFS_BAD := tap_bad up_bad response_bad merge_bad receiver_bad tagport_bad slot_bad bist_bad \
    bist_slice_bad tag_rule_bad choice_bad result_bad

mutant-proofs-model:
	@mkdir -p $(MUTANT_PROOF_DIR)
	$(call mutant_proof_loop,scripts/mutant_property.tcl,$(MUTANT_MODEL_PROOFS))

mutant-proofs-model-bad:
	@mkdir -p $(MUTANT_PROOF_DIR)
	$(call mutant_proof_loop,scripts/mutant_property.tcl,$(MUTANT_MODEL_PROOFS_BAD))

mutant-proofs: mutant-proofs-model
mutant-proofs-bad: mutant-proofs-model-bad

.PHONY: mutant-proofs mutant-proofs-bad mutant-proofs-model mutant-proofs-model-bad
