SHELL := /bin/bash
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

BUILD := build
JOBS ?= 4

include tools/tools.mk
include flow/lane.mk
include flow/checks.mk
-include flow/top.mk
include model/murphi/model.mk

.PHONY: help ci check-lock bench-top bench-lane early-lane early-top model-test floorplan-check slvt signoff

help:
	@echo "make ci          the landing checks (bench, lane through global placement, equivalence, early sign-off)"
	@echo "make lane-place  the lane through global placement"
	@echo "make model       the protocol models (outside CI)"
	@echo "make signoff     every level from a clean checkout to GDS, then sign-off"

# landing checks
ci: check-lock bench-top bench-lane model-test lane-place lane-equiv early-lane early-top floorplan-check slvt

check-lock:
	signoff lock

bench-top:
	signoff run signoff/asq_top.toml --only lock,design,bench,mutants -j $(JOBS) --out $(BUILD)/ci/top

bench-lane:
	signoff run signoff/asq_lane.toml --only lock,design,bench,mutants -j $(JOBS) --out $(BUILD)/ci/lane

model-test:
	python3 model/asq_model.py --self-test

early-lane: lane-place
	signoff run signoff/asq_lane.toml --early $(LANE_PLACED_DEF) -j $(JOBS) --out $(BUILD)/ci/lane_early

early-top: top-synth
	signoff run signoff/asq_top.toml --early $(TOP_SYNTH_NETLIST) -j $(JOBS) --out $(BUILD)/ci/top_early
