# Extraction and hand-off views

VIEWS := $(BUILD)/views
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift
VIEW_FILES := $(VIEWS)/datr.gds $(VIEWS)/datr.lef $(VIEWS)/datr.v $(VIEWS)/datr_pg.v $(VIEWS)/datr.spef \
    $(VIEWS)/datr_pins.csv $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/datr_$(corner).lib) \
    $(foreach mode,$(VIEW_MODES),$(VIEWS)/datr_$(mode).sdc)
VIEW_TIMEOUT ?= 1800
VIEW_OPENROAD := timeout $(VIEW_TIMEOUT) $(OPENROAD)
VIEW_RUN := $(VIEW_OPENROAD) flow/views.tcl
upper = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))

.PHONY: extract views

extract: $(BUILD)/final.spef
views: $(VIEW_FILES)
	@echo "views: $(words $(VIEW_FILES)) views written and checked in $(VIEWS)"

# extraction
EXTRACT_INPUTS := flow/extract.tcl flow/load.tcl $(BUILD)/final.odb $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
$(STAMPS)/extract.key: $(BUILD)/final.odb FORCE
	$(call stage_key,extract,$(EXTRACT_INPUTS))
$(BUILD)/final.spef: $(STAMPS)/extract.key flow/views_check.tcl
	$(call run_stage,7_extract,$(VIEW_OPENROAD) flow/extract.tcl)
	$(call run_stage,7_extract_check,DATR_VIEW=check DATR_CHECK=spef DATR_FILE=$@ $(VIEW_RUN))

# views of the layout alone
VIEW_LAYOUT_INPUTS := flow/views.tcl flow/views_check.tcl flow/load.tcl $(BUILD)/final.odb
$(STAMPS)/views_layout.key: $(BUILD)/final.odb FORCE
	$(call stage_key,floorplan handoff,$(VIEW_LAYOUT_INPUTS))

$(VIEWS)/datr.lef: $(STAMPS)/views_layout.key
	$(call run_stage,7_view_lef,DATR_VIEW=abstract $(VIEW_RUN))
	$(call run_stage,7_view_lef_check,DATR_VIEW=check DATR_CHECK=lef DATR_FILE=$@ $(VIEW_RUN))

$(VIEWS)/datr.v $(VIEWS)/datr_pg.v &: $(STAMPS)/views_layout.key
	$(call run_stage,7_view_netlist,DATR_VIEW=netlist $(VIEW_RUN))
	$(call run_stage,7_view_netlist_check,DATR_VIEW=check DATR_CHECK=netlist DATR_FILE=$(VIEWS)/datr.v $(VIEW_RUN))
	$(call run_stage,7_view_netlist_pg_check,DATR_VIEW=check DATR_CHECK=netlist DATR_FILE=$(VIEWS)/datr_pg.v $(VIEW_RUN))

$(VIEWS)/datr_pins.csv: $(STAMPS)/views_layout.key $(VIEWS)/datr.v
	$(call run_stage,7_view_pins,DATR_VIEW=pins $(VIEW_RUN))
	$(call run_stage,7_view_pins_check,DATR_VIEW=check DATR_CHECK=pins DATR_FILE=$@ $(VIEW_RUN))

# views that need the parasitics and the constraints
VIEW_TIMING_INPUTS := $(VIEW_LAYOUT_INPUTS) $(BUILD)/final.spef constraints/datr_func.sdc constraints/datr_shift.sdc \
    /opt/signoff/sdc.tcl
$(STAMPS)/views_timing.key: $(BUILD)/final.odb $(BUILD)/final.spef FORCE
	$(call stage_key,floorplan,$(VIEW_TIMING_INPUTS))

$(VIEWS)/datr_%.lib: $(STAMPS)/views_timing.key
	$(call run_stage,7_view_slews_$*,DATR_VIEW=slews DATR_CORNER=$(call upper,$*) $(VIEW_RUN))
	$(call run_stage,7_view_liberty_$*,DATR_VIEW=liberty DATR_CORNER=$(call upper,$*) $(VIEW_RUN))
	$(call run_stage,7_view_liberty_$*_check,DATR_VIEW=check DATR_CHECK=liberty DATR_FILE=$@ $(VIEW_RUN))

$(VIEWS)/datr_%.sdc: $(STAMPS)/views_timing.key
	$(call run_stage,7_view_sdc_$*,DATR_VIEW=sdc DATR_MODE=$* $(VIEW_RUN))
	$(call run_stage,7_view_sdc_$*_check,DATR_VIEW=check DATR_CHECK=sdc DATR_FILE=$@ $(VIEW_RUN))

# the shift check counts its hold endpoints against func mode's
$(VIEWS)/datr_shift.sdc: $(VIEWS)/datr_func.sdc

# copies of the routed layout and its parasitics
$(VIEWS)/datr.spef: $(BUILD)/final.spef
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/datr.gds: $(BUILD)/final.gds flow/views_check.tcl
	@mkdir -p $(VIEWS)
	cp $< $@
	$(call run_stage,7_view_gds_check,DATR_VIEW=check DATR_CHECK=gds DATR_FILE=$@ $(VIEW_RUN))
