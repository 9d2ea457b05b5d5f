# Routing, fill and GDS

.PHONY: route fix finish gds

route: $(BUILD)/6_2_detail_route.odb
fix: $(BUILD)/6_4_fix.odb
finish: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

# global and detailed routing
# route.tcl also writes 6_1_global_route.odb on the way.
ROUTE_INPUTS := flow/route.tcl flow/load.tcl $(FLOW_SDC) $(BUILD)/5_cts.odb
$(STAMPS)/route.key: $(BUILD)/5_cts.odb FORCE
	$(call stage_key,floorplan pdn place route,$(ROUTE_INPUTS))
$(BUILD)/6_2_detail_route.odb: $(STAMPS)/route.key
	$(call run_stage,6_route,$(OPENROAD) flow/route.tcl)

# last repairs on the routed database
FIX_INPUTS := flow/fix.tcl flow/load.tcl $(FLOW_SDC) $(BUILD)/6_3_eco.odb
$(STAMPS)/fix.key: $(BUILD)/6_3_eco.odb FORCE
	$(call stage_key,floorplan pdn place cts route scan finish eco fix,$(FIX_INPUTS))
$(BUILD)/6_4_fix.odb: $(STAMPS)/fix.key
	$(call run_stage,6_fix,DATR_THREADS=$(THREADS) $(OPENROAD) flow/fix.tcl)

# fill and final database
FINISH_INPUTS := flow/finish.tcl flow/load.tcl $(FLOW_SDC) $(BUILD)/6_4_fix.odb
$(STAMPS)/finish.key: $(BUILD)/6_4_fix.odb FORCE
	$(call stage_key,pdn finish,$(FINISH_INPUTS))
$(BUILD)/final.odb: $(STAMPS)/finish.key
	$(call run_stage,6_finish,$(OPENROAD) flow/finish.tcl)

# GDS
GDS_INPUTS := flow/stream.py flow/stamp.tcl $(BUILD)/final.odb $(BUILD)/final.def
$(STAMPS)/gds.key: $(BUILD)/final.odb FORCE
	$(call stage_key,finish,$(GDS_INPUTS))
$(BUILD)/final.gds: $(STAMPS)/gds.key
	$(call run_stage,6_gds,klayout -b -r flow/stream.py)
