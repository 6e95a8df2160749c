SHELL := /bin/bash
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

BUILD := build
JOBS ?= 4

include tools/tools.mk
include flow/lane.mk
include flow/checks.mk
-include flow/top.mk
include flow/measure.mk
include flow/pins.mk
include model/murphi/model.mk

.PHONY: help ci check-lock bench-top bench-lane early-lane early-top model-test floorplan-check slvt signoff views

help:
	@echo "make ci          the landing checks (bench, lane pins, lane through global placement, equivalence, early sign-off)"
	@echo "make lane-place  the lane through global placement"
	@echo "make model       the protocol models (outside CI)"
	@echo "make signoff     every level from a clean checkout to GDS, then sign-off and the project's own checks"
	@echo "make views       the hand-off views of both levels, SDC resolved for every mode and corner, and their check"

# landing checks
ci: check-lock bench-top bench-lane lane-pins lane-pins-bad model-test lane-place lane-equiv early-lane early-top floorplan-check \
	spare-checks-bad slvt

check-lock:
	signoff lock

bench-top:
	signoff run signoff/asq_top.toml --only lock,design,bench,coverage,mutants -j $(JOBS) --out $(BUILD)/ci/top

bench-lane:
	signoff run signoff/asq_lane.toml --only lock,design,bench,coverage,mutants -j $(JOBS) --out $(BUILD)/ci/lane

model-test:
	python3 model/asq_model.py --self-test

early-lane: lane-place
	signoff run signoff/asq_lane.toml --early $(LANE_PLACED_DEF) -j $(JOBS) --out $(BUILD)/ci/lane_early

early-top: top-synth
	signoff run signoff/asq_top.toml --early $(TOP_SYNTH_NETLIST) -j $(JOBS) --out $(BUILD)/ci/top_early

# sign-off of both levels from their layouts, one whole run at a time, then the project's own checks;
# every part runs even when one fails
# RECORD=--record renews the sign-off figures in runs/signoff.csv; the project's own figures go to
# runs/measured.csv
SIGNOFF_OUT := $(BUILD)/signoff
RECORD ?=
signoff: lane-route lane-abstract top-route
	status=0; \
	signoff run signoff/asq_lane.toml -j $(JOBS) $(RECORD) --out $(SIGNOFF_OUT)/asq_lane || status=1; \
	signoff run signoff/asq_top.toml -j $(JOBS) $(RECORD) --out $(SIGNOFF_OUT)/asq_top || status=1; \
	$(MAKE) --no-print-directory -k checks-lane checks-top flat-timing measure-lane measure-top hold-goal clock-goal top-equiv || status=1; \
	python3 scripts/record_figures.py --measure $(MEASURE)/asq_lane.csv --measure $(MEASURE)/asq_top.csv \
	  --flat $(FLAT)/summary.txt --out runs/measured.csv || status=1; \
	exit $$status

include flow/views.mk
include flow/power.mk
