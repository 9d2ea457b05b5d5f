# Own timing and area checks, run outside CI

ODB ?= $(BUILD)/final.odb
SPEF ?= $(wildcard $(BUILD)/final.spef)
FLOORPLAN_ODB ?= $(BUILD)/2_floorplan.odb
CHAIN_LIST ?= $(dir $(ODB))scan_chains.txt
CHECK_JOBS ?= 3
CHECK_ENV := DATR_ODB=$(ODB) DATR_SPEF=$(SPEF) DATR_ESTIMATE=$(ESTIMATE) DATR_JOBS=$(CHECK_JOBS) DATR_THREADS=$(THREADS)

.PHONY: hold-report cell-report clock-report timing-report own-checks

# Without a SPEF the reports stop, unless ESTIMATE=1 asks for placement
# parasitics, which serve development only.
hold-report: $(ODB) $(SPEF)
	@mkdir -p $(LOGS)
	$(CHECK_ENV) DATR_CHAINS=$(CHAIN_LIST) $(OPENROAD) scripts/hold_report.tcl 2>&1 | tee $(LOGS)/hold_report.log

cell-report: $(ODB) $(FLOORPLAN_ODB)
	@mkdir -p $(LOGS)
	DATR_ODB=$(ODB) DATR_FLOORPLAN_ODB=$(FLOORPLAN_ODB) $(OPENROAD) scripts/cell_report.tcl 2>&1 | tee $(LOGS)/cell_report.log

# SKEW_LIMIT and INSERTION_LIMIT (ps) override the settings for a trial
clock-report: $(ODB) $(SPEF)
	@mkdir -p $(LOGS)
	$(CHECK_ENV) $(if $(SKEW_LIMIT),DATR_SKEW_LIMIT=$(SKEW_LIMIT)) $(if $(INSERTION_LIMIT),DATR_INSERTION_LIMIT=$(INSERTION_LIMIT)) \
	    $(OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(LOGS)/clock_report.log

# Worst setup and hold slack per path group, one corner and mode a session
timing-report: $(ODB) $(SPEF)
	@mkdir -p $(LOGS)
	$(CHECK_ENV) $(OPENROAD) scripts/timing_report.tcl 2>&1 | tee $(LOGS)/timing_report.log

# Run every report, even after a failure, and fail at the end
own-checks:
	@failed=""; \
	for target in hold-report cell-report clock-report timing-report; do \
	    echo "own-checks: $$target"; \
	    $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL:$$failed"; exit 1; fi; \
	echo "own-checks: PASS"
