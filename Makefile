# Zarautz-DATR

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

THREADS ?= 4
DESIGN_JSON ?= design.json
BUILD ?= build/datr

.PHONY: help
help:
	@echo "flow:   make synth | floorplan | pdn | place | ci-flow   (THREADS=$(THREADS), BUILD=$(BUILD))"

-include mk/*.mk
