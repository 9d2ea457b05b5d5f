# Continuous integration and sign-off entry points

SIGNOFF_CONFIG := signoff/datr.toml
CI_CHECKS ?= lock,design,bench,coverage,mutants
SIGNOFF_JOBS ?= 4

.PHONY: ci ci-signoff ci-early

# The sign-off checks, the unit checks, the mutant proofs and the flow run
# side by side
ci: cases-check xcheck unit-checks mutant-proofs ci-signoff ci-flow ci-early
	@echo "ci: all steps passed"

ci-signoff:
	@echo "ci: signoff run --only $(CI_CHECKS)"
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only $(CI_CHECKS)

ci-early: ci-flow
	@echo "ci: signoff run --early on the placed database"
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/4_place.odb
