# Zarautz-DATR

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

THREADS ?= 8
DESIGN_JSON ?= design.json
BUILD ?= build/datr

.PHONY: help
help:
	@echo "flow:    make synth | floorplan | pdn | global-place | stitch | place | cts | route | eco | fix | finish | gds   (THREADS=$(THREADS), BUILD=$(BUILD))"
	@echo "views:   make extract | views"
	@echo "checks:  make ci | signoff | own-checks | hold-report | cell-report | clock-report | timing-report | scan-shift | xcheck | xcheck-netlist | workload-netlist | check-floorplan"

# flow.mk first: it sets STAMPS, FLOW_SDC and the other names that the rules
# of the later files expand as they are read
include mk/flow.mk
-include $(filter-out mk/flow.mk,$(sort $(wildcard mk/*.mk)))
