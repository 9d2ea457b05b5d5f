# Post-route repair

.PHONY: eco

eco: $(BUILD)/6_3_eco.odb

ECO_INPUTS := flow/eco.tcl flow/clock_balance.tcl flow/load.tcl $(FLOW_SDC) $(BUILD)/6_2_detail_route.odb
$(STAMPS)/eco.key: $(BUILD)/6_2_detail_route.odb FORCE
	$(call stage_key,floorplan place cts route finish eco,$(ECO_INPUTS))
$(BUILD)/6_3_eco.odb: $(STAMPS)/eco.key
	$(call run_stage,6_eco,DATR_THREADS=$(THREADS) $(OPENROAD) flow/eco.tcl)
