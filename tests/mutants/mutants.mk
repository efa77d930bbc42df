# proofs that surviving mutants change nothing at the ports, and their controls
MUTANT_PROOFS := ingress_start_pending collar_gate_line collar_gate_table bist_line_pins bist_line_background
# proofs that have not closed yet; their target fails until they do
MUTANT_PROOFS_OPEN :=
MUTANT_PROOF_BUILD ?= build/proofs

.PHONY: mutant-proofs mutant-proofs-open mutant-controls

mutant-proofs:
	@status=0; \
	for proof in $(MUTANT_PROOFS); do \
	  $(PYTHON) tests/mutants/prove.py $$proof --out $(MUTANT_PROOF_BUILD) || status=1; \
	done; \
	exit $$status

mutant-proofs-open:
	@status=0; \
	for proof in $(MUTANT_PROOFS_OPEN); do \
	  $(PYTHON) tests/mutants/prove.py $$proof --out $(MUTANT_PROOF_BUILD) --timeout 1200 || status=1; \
	done; \
	exit $$status

# each control is a mutant that the ports show, so its bounded run must end in a counterexample
mutant-controls:
	@status=0; \
	for proof in $(MUTANT_PROOFS) $(MUTANT_PROOFS_OPEN); do \
	  $(PYTHON) tests/mutants/prove.py $$proof --control --out $(MUTANT_PROOF_BUILD) || status=1; \
	done; \
	exit $$status
