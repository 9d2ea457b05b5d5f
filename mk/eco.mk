# Post-route repair, or the functional ECO on a base database (ECO_BASE)

.PHONY: eco

eco: $(BUILD)/6_3_eco.odb

ifeq ($(ECO_BASE),)
ECO_INPUTS := flow/eco.tcl flow/clock_balance.tcl flow/load.tcl $(FLOW_SDC) $(BUILD)/6_2_detail_route.odb
$(STAMPS)/eco.key: $(BUILD)/6_2_detail_route.odb FORCE
	$(call stage_key,floorplan place cts route finish eco,$(ECO_INPUTS))
$(BUILD)/6_3_eco.odb: $(STAMPS)/eco.key
	$(call run_stage,6_eco,DATR_THREADS=$(THREADS) $(OPENROAD) flow/eco.tcl)
else
# The base database is read where it stands and is never rebuilt from here
PATCH_INPUTS := eco/eco.tcl eco/settings.tcl eco/cones.py flow/load.tcl $(FLOW_SDC) $(BUILD)/1_synth.v \
    $(ECO_BASE)/final.odb $(ECO_BASE)/scan_chains.txt
$(STAMPS)/eco.key: $(BUILD)/1_synth.v FORCE
	@test -f $(ECO_BASE)/final.odb || { echo "eco: $(ECO_BASE)/final.odb is missing"; exit 1; }
	$(call stage_key,floorplan place cts route finish eco,$(PATCH_INPUTS))
$(BUILD)/6_3_eco.odb: $(STAMPS)/eco.key
	$(call run_stage,6_eco,DATR_BASE=$(ECO_BASE) DATR_THREADS=$(THREADS) $(OPENROAD) eco/eco.tcl)
endif
