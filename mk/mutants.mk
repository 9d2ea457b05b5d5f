# Unit checks and mutant proofs, both in CI (make ci)

PYTHON ?= python3

.PHONY: unit-checks mutant-proofs

# RTL=DIR runs the checks on a copy of the RTL
unit-checks:
	scripts/unit_checks.sh $(if $(RTL),--rtl $(RTL))

# PROOF=NAME runs one entry of tb/formal/mutants.txt
mutant-proofs:
	$(PYTHON) scripts/mutant_proofs.py $(if $(PROOF),--only $(PROOF))
