# Herbarium-DQP property proofs, outside CI

PROOF_DIR ?= build/proof
PROOF_RUN := tests/proof/run_proof.sh

.PHONY: proof proof-cases proof-burst proof-burst-cases

proof: proof-burst
proof-cases: proof-burst-cases

# A refresh pass in stage A2 always finds its burst in stage B and not
# ending (the surviving mutant of a2_leaves in the burst engine)
proof-burst:
	$(PROOF_RUN) tests/proof/burst_refresh.sby prove $(PROOF_DIR)/burst_refresh_prove
	$(PROOF_RUN) tests/proof/burst_refresh.sby cover $(PROOF_DIR)/burst_refresh_cover

proof-burst-cases:
	$(PROOF_RUN) tests/proof/burst_refresh.sby prove $(PROOF_DIR)/cases/burst_refresh_unguarded \
		tests/proof/burst_refresh_unguarded.patch
