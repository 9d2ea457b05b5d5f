# Functional ECO on a base database: the patched RTL is synthesized and its
# changed register cones are copied into the base's final database. Release
# 1.2 was built so (eco/slips.patch, signoff/datr_eco.toml and its frozen
# table, at the commit that the README names); those files no longer apply to
# the head's RTL and are not part of it. A later ECO names its own:
#   make eco-checks ECO_PATCH=eco/NAME.patch ECO_CONFIG=signoff/datr_NAME.toml ECO_FROZEN=signoff/datr_NAME.frozen.toml

ECO_BUILD := build/eco
ECO_SOURCE := $(ECO_BUILD)/src
ECO_PATCH ?=
ECO_CONFIG ?=
ECO_FROZEN ?=
ifneq ($(filter eco-%,$(MAKECMDGOALS)),)
ifeq ($(and $(ECO_PATCH),$(ECO_CONFIG),$(ECO_FROZEN)),)
$(error eco: give ECO_PATCH, ECO_CONFIG and ECO_FROZEN; the head has no ECO of its own)
endif
endif
ECO_MAKE := $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_SOURCE)/design.json ECO_BASE=$(BUILD)

.PHONY: eco-source eco-synth eco-layout eco-layout-image eco-views eco-frozen eco-frozen-check eco-signoff-run eco-own-checks eco-xcheck \
    eco-unit-checks eco-clock-compare eco-checks

eco-source: $(ECO_SOURCE)/design.json

# Copy the frozen sources and apply the patch when either changed
ECO_SOURCE_INPUTS := $(ECO_PATCH) eco/source.py design.json $(sort $(wildcard rtl/*.sv tb/*.sv model/*.py tests/cases/*))
$(ECO_BUILD)/stamps/source.key: FORCE
	@mkdir -p $(ECO_BUILD)/stamps
	@sha256sum $(ECO_SOURCE_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco: source inputs changed"; fi
$(ECO_SOURCE)/design.json: $(ECO_BUILD)/stamps/source.key
	python3 eco/source.py --patch $(ECO_PATCH) --out $(ECO_SOURCE)

# Synthesize the patched RTL with the frozen synthesis script
eco-synth: eco-source
	@$(ECO_MAKE) synth

# Patch the base's final database, then fill, stream and write the views
eco-layout: eco-synth
	@test -f $(BUILD)/final.odb || { echo "eco: $(BUILD)/final.odb is missing; build the base first (make gds)"; exit 1; }
	@$(ECO_MAKE) gds

# Picture of the ECO database (build/eco/final-layout.png); MARK='eco_*'
# marks the cells that the ECO added
eco-layout-image: eco-layout
	@$(ECO_MAKE) layout-image $(if $(MARK),MARK='$(MARK)')

eco-views: eco-layout
	@$(ECO_MAKE) views

# Write the frozen table from the cones that the ECO stage changed, or
# compare the committed one with them
eco-frozen: eco-layout
	python3 eco/frozen.py --cones $(ECO_BUILD)/cones.json --start $(BUILD)/final.odb --out $(ECO_FROZEN)

eco-frozen-check: eco-layout
	python3 eco/frozen.py --cones $(ECO_BUILD)/cones.json --start $(BUILD)/final.odb --out $(ECO_FROZEN) --check

# The ECO's sign-off run and own checks, each run even after another failed
eco-signoff-run: eco-layout
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS)

eco-own-checks: eco-views
	@failed=""; \
	for target in own-checks scan-shift xcheck-netlist workload-netlist check-floorplan-final; do \
	    echo "eco: make $$target"; \
	    $(ECO_MAKE) FLOORPLAN_ODB=$(BUILD)/2_floorplan.odb SCAN_SHIFT_DIR=$(ECO_BUILD)/scan-shift \
	        XCHECK_NETLIST_DIR=$(ECO_BUILD)/xcheck-netlist WORKLOAD_NETLIST_DIR=$(ECO_BUILD)/workload-netlist \
	        WORKLOAD_BENCH=$(ECO_SOURCE)/tb/datr_tb.sv XCHECK_BENCH=$(ECO_SOURCE)/tb/xcheck_tb.sv $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco: FAIL:$$failed"; exit 1; fi; \
	echo "eco: own checks PASS"

# Four-state check of the patched RTL
eco-xcheck: eco-source
	scripts/xcheck.sh --rtl $(ECO_SOURCE)/rtl --bench $(ECO_SOURCE)/tb/xcheck_tb.sv --build $(ECO_BUILD)/xcheck

# Compare the ECO's clock report with the base's. The frozen trees cannot
# gain room, so the ECO may move each domain's skew and insertion at SS by
# 3 ps at most. Both reports must have been written (make own-checks and
# make eco-own-checks).
ECO_CLOCK_BUDGET_PS := 3
eco-clock-compare:
	python3 scripts/clock_compare.py --base $(BUILD)/reports/clock_report.txt --eco $(ECO_BUILD)/reports/clock_report.txt \
	    --corner SS --budget $(ECO_CLOCK_BUDGET_PS)

# Bench runs of the patched copy with the unit checks bound into its RTL
eco-unit-checks: eco-source
	scripts/unit_checks.sh --source $(ECO_SOURCE) --build $(ECO_BUILD)/unit-checks

eco-checks: eco-views
	@failed=""; \
	for target in eco-frozen-check eco-signoff-run eco-own-checks eco-xcheck eco-unit-checks; do \
	    echo "eco: make $$target"; \
	    $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco: FAIL:$$failed"; exit 1; fi; \
	echo "eco: PASS, every ECO step passed"
