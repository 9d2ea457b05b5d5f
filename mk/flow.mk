# Physical flow

FLOW_SDC := constraints/datr_flow.sdc
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
OPENROAD := openroad -exit -no_init -threads $(THREADS)
TOOLS := $(shell yosys -V; openroad -version)

export DATR_OUT := $(BUILD)
export DATR_SDC := $(FLOW_SDC)
export DATR_FILES := $(RTL_FILES)

.DELETE_ON_ERROR:
.PHONY: synth floorplan pdn global-place spares stitch place cts ci-flow check-floorplan spare-report clock-report place-image FORCE

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
global-place: $(BUILD)/4_1_global_place.odb
spares: $(BUILD)/4_1_spares.odb
stitch: $(BUILD)/4_2_stitch.odb
place: $(BUILD)/4_place.odb
cts: $(BUILD)/5_cts.odb

# Rewrite a stage key only when the stage's settings or the content of one of
# its inputs changed, so that make reruns stages by content and not by date.
define stage_key
	@mkdir -p $(STAMPS)
	@{ echo "$(TOOLS)"; tclsh flow/stamp.tcl $(1); sha256sum $(2) | cut -d" " -f1; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: $(1) inputs changed"; fi
endef

define run_stage
	@mkdir -p $(LOGS)
	@echo "flow: $(1) started, log in $(LOGS)/$(1).log"
	@start=$$(date +%s); \
	if $(2) > $(LOGS)/$(1).log 2>&1; then \
	    echo "flow: $(1) done in $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/$(1).log; \
	else \
	    tail -n 20 $(LOGS)/$(1).log; echo "flow: $(1) failed"; exit 1; \
	fi
endef

# synthesis
SYNTH_INPUTS := flow/synth.tcl flow/stamp.tcl $(DESIGN_JSON) $(RTL_FILES)
$(STAMPS)/synth.key: FORCE
	$(call stage_key,synth,$(SYNTH_INPUTS))
$(BUILD)/1_synth.v: $(STAMPS)/synth.key
	$(call run_stage,1_synth,yosys -c flow/synth.tcl)

# floorplan
FLOORPLAN_INPUTS := flow/floorplan.tcl flow/scan_swap.tcl flow/load.tcl $(FLOW_SDC) $(BUILD)/1_synth.v
$(STAMPS)/floorplan.key: $(BUILD)/1_synth.v FORCE
	$(call stage_key,synth scan floorplan,$(FLOORPLAN_INPUTS))
$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.key
	$(call run_stage,2_floorplan,$(OPENROAD) flow/floorplan.tcl)

# power grid
PDN_INPUTS := flow/pdn.tcl flow/load.tcl $(BUILD)/2_floorplan.odb
$(STAMPS)/pdn.key: $(BUILD)/2_floorplan.odb FORCE
	$(call stage_key,pdn,$(PDN_INPUTS))
$(BUILD)/3_pdn.odb: $(STAMPS)/pdn.key
	$(call run_stage,3_pdn,$(OPENROAD) flow/pdn.tcl)

# global placement
GLOBAL_PLACE_INPUTS := flow/global_place.tcl flow/load.tcl $(FLOW_SDC) $(BUILD)/3_pdn.odb
$(STAMPS)/global_place.key: $(BUILD)/3_pdn.odb FORCE
	$(call stage_key,floorplan place,$(GLOBAL_PLACE_INPUTS))
$(BUILD)/4_1_global_place.odb: $(STAMPS)/global_place.key
	$(call run_stage,4_1_global_place,$(OPENROAD) flow/global_place.tcl)

# spare cells
SPARES_INPUTS := flow/spares.tcl flow/load.tcl $(BUILD)/4_1_global_place.odb
$(STAMPS)/spares.key: $(BUILD)/4_1_global_place.odb FORCE
	$(call stage_key,floorplan spare scan stitch,$(SPARES_INPUTS))
$(BUILD)/4_1_spares.odb: $(STAMPS)/spares.key
	$(call run_stage,4_1_spares,$(OPENROAD) flow/spares.tcl)

# scan stitching
STITCH_INPUTS := flow/scan_stitch.tcl flow/load.tcl $(BUILD)/4_1_spares.odb
$(STAMPS)/stitch.key: $(BUILD)/4_1_spares.odb FORCE
	$(call stage_key,stitch,$(STITCH_INPUTS))
$(BUILD)/4_2_stitch.odb: $(STAMPS)/stitch.key
	$(call run_stage,4_2_stitch,$(OPENROAD) flow/scan_stitch.tcl)

# repair and detailed placement
# place.tcl reads 4_1_global_place.odb by name, so it runs in a folder of its
# own where that name is the stitched database.
PLACE_INPUTS := flow/place.tcl flow/load.tcl $(FLOW_SDC) $(BUILD)/4_2_stitch.odb
$(STAMPS)/place.key: $(BUILD)/4_2_stitch.odb FORCE
	$(call stage_key,floorplan place,$(PLACE_INPUTS))
$(BUILD)/4_place.odb: $(STAMPS)/place.key
	@mkdir -p $(BUILD)/stitched
	@ln -sf ../4_2_stitch.odb $(BUILD)/stitched/4_1_global_place.odb
	$(call run_stage,4_place,DATR_OUT=$(BUILD)/stitched $(OPENROAD) flow/place.tcl)
	@mv $(BUILD)/stitched/4_place.odb $(BUILD)/

# clock trees
CTS_INPUTS := flow/cts.tcl flow/clock_balance.tcl flow/load.tcl $(FLOW_SDC) $(BUILD)/4_place.odb
$(STAMPS)/cts.key: $(BUILD)/4_place.odb FORCE
	$(call stage_key,floorplan place cts,$(CTS_INPUTS))
$(BUILD)/5_1_cts.odb: $(STAMPS)/cts.key
	$(call run_stage,5_1_cts,$(OPENROAD) flow/cts.tcl)

# post-tree repair at every corner
CTS_REPAIR_INPUTS := flow/cts_repair.tcl flow/load.tcl $(FLOW_SDC) $(BUILD)/5_1_cts.odb
$(STAMPS)/cts_repair.key: $(BUILD)/5_1_cts.odb FORCE
	$(call stage_key,floorplan place cts,$(CTS_REPAIR_INPUTS))
$(BUILD)/5_cts.odb: $(STAMPS)/cts_repair.key
	$(call run_stage,5_cts,$(OPENROAD) flow/cts_repair.tcl)

# checks
CHECK_ODB ?= $(BUILD)/4_place.odb
CHAINS ?= 0
check-floorplan: $(CHECK_ODB)
	@mkdir -p $(LOGS)
	DATR_ODB=$(CHECK_ODB) DATR_CHAINS=$(CHAINS) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

ci-flow: $(BUILD)/4_place.odb
	@$(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(BUILD)/4_1_global_place.odb
	@$(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(BUILD)/4_2_stitch.odb CHAINS=1
	@$(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(BUILD)/4_place.odb CHAINS=1
	@$(MAKE) --no-print-directory spare-report SPARE_ODB=$(BUILD)/4_place.odb SPARE_LISTING=$(BUILD)/reports/spare_report_place.txt
	@$(MAKE) --no-print-directory spare-report-faults SPARE_ODB=$(BUILD)/4_place.odb

place-image: $(BUILD)/4_place.odb
	@mkdir -p $(LOGS)
	DATR_ODB=$< DATR_BOXES=$(BUILD)/4_place.boxes $(OPENROAD) flow/image.tcl > $(LOGS)/image.log 2>&1
	DATR_BOXES=$(BUILD)/4_place.boxes DATR_IMAGE=$(BUILD)/4_place.png klayout -b -r flow/image.py >> $(LOGS)/image.log 2>&1
	@echo "flow: picture in $(BUILD)/4_place.png"

# final layout by unit, MARK=glob draws the matching cells on top
.PHONY: layout-image
layout-image: $(BUILD)/final.odb
	@mkdir -p $(LOGS)
	DATR_ODB=$< DATR_BOXES=$(BUILD)/final-layout.boxes $(if $(MARK),DATR_MARK='$(MARK)') $(OPENROAD) flow/image.tcl > $(LOGS)/layout_image.log 2>&1
	DATR_BOXES=$(BUILD)/final-layout.boxes DATR_IMAGE=$(BUILD)/final-layout.png $(if $(MARK),DATR_MARK='$(MARK)') klayout -b -r flow/image.py >> $(LOGS)/layout_image.log 2>&1
	@echo "flow: picture in $(BUILD)/final-layout.png"
