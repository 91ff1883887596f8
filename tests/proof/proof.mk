# Herbarium-DQP property proofs, outside CI

PROOF_DIR ?= build/proof
PROOF_RUN := tests/proof/run_proof.sh

.PHONY: proof proof-cases proof-burst proof-burst-cases proof-level-gate proof-level-gate-cases \
	proof-select proof-select-cases

proof: proof-burst proof-level-gate proof-select
proof-cases: proof-burst-cases proof-level-gate-cases proof-select-cases

# A refresh pass in stage A2 always finds its burst in stage B and not
# ending, and a squash stops every pass load (the surviving mutant of
# a2_leaves in the burst engine)
proof-burst:
	$(PROOF_RUN) tests/proof/burst_refresh.sby prove $(PROOF_DIR)/burst_refresh_prove
	$(PROOF_RUN) tests/proof/burst_refresh.sby cover $(PROOF_DIR)/burst_refresh_cover

proof-burst-cases:
	$(PROOF_RUN) tests/proof/burst_refresh.sby prove $(PROOF_DIR)/cases/burst_refresh_unguarded \
		tests/proof/burst_refresh_unguarded.patch

# A level-word gate on the inverted clock changes the levels only inside the
# cycle of a level write or a reset (the surviving mutant of the clock pin)
proof-level-gate:
	$(PROOF_RUN) tests/proof/level_gate.sby prove $(PROOF_DIR)/level_gate_prove
	$(PROOF_RUN) tests/proof/level_gate.sby cover $(PROOF_DIR)/level_gate_cover

proof-level-gate-cases:
	$(PROOF_RUN) tests/proof/level_gate.sby prove $(PROOF_DIR)/cases/level_gate_ungated \
		tests/proof/level_gate_ungated.patch

# Every group pointer stays on a real group, so the wrapped offset of the
# last group is never captured (the surviving mutant of the group offset).
# The rank lemma takes about 20 minutes of solver time on four processes.
proof-select:
	tests/proof/select_rank.sh $(PROOF_DIR)/select_rank
	$(PROOF_RUN) tests/proof/select_pointer.sby prove $(PROOF_DIR)/select_pointer_prove
	$(PROOF_RUN) tests/proof/select_pointer.sby cover $(PROOF_DIR)/select_pointer_cover

proof-select-cases:
	tests/proof/select_rank.sh $(PROOF_DIR)/cases/select_rank_unrotated tests/proof/select_rank_unrotated.patch
	$(PROOF_RUN) tests/proof/select_pointer.sby bmc $(PROOF_DIR)/cases/select_pointer_unwrapped \
		tests/proof/select_pointer_unwrapped.patch
