# Full sign-off, run outside CI

.PHONY: signoff signoff-base signoff-run check-floorplan-final

# Build the layout through GDS and its views, then run the sign-off command
# and every own check on it. Each check runs even after another has failed,
# so that one run lists every miss, and the target fails at the end if any did.
signoff:
	@$(MAKE) --no-print-directory gds views || { echo "signoff: FAIL, the layout or its views could not be built"; exit 1; }
	@$(MAKE) --no-print-directory signoff-base || { echo "signoff: FAIL, see the lines above"; exit 1; }
	@echo "signoff: PASS, every step passed"

signoff-base:
	@failed=""; \
	for target in signoff-run own-checks scan-shift xcheck xcheck-netlist workload-netlist check-floorplan-final spare-report; do \
	    echo "signoff: make $$target"; \
	    $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: base FAIL:$$failed"; exit 1; fi; \
	echo "signoff: base PASS, every step passed"

signoff-run: $(BUILD)/final.gds
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS)

check-floorplan-final: $(BUILD)/final.odb
	@$(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(BUILD)/final.odb CHAINS=1
