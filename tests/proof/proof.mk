# Herbarium-DQP property proofs, outside CI

PROOF_DIR ?= build/proof
PROOF_RUN := tests/proof/run_proof.sh

.PHONY: proof proof-cases proof-level-gate proof-level-gate-cases \
	proof-select proof-select-cases

proof: proof-level-gate proof-select
proof-cases: proof-level-gate-cases proof-select-cases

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
