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
include model/murphi/model.mk

.PHONY: help ci check-lock bench-top bench-lane early-lane early-top model-test floorplan-check slvt signoff views

help:
	@echo "make ci          the landing checks (bench, lane pins, lane through global placement, equivalence, early sign-off)"
	@echo "make lane-place  the lane through global placement"
	@echo "make model       the protocol models (outside CI)"
	@echo "make signoff     every level from a clean checkout to GDS, then sign-off and the project's own checks"
	@echo "make views       the hand-off views: GDS, LEF, Liberty, netlists, SPEF and SDC of both levels"

# landing checks
ci: check-lock bench-top bench-lane lane-pins lane-pins-bad model-test lane-place lane-equiv early-lane early-top floorplan-check spare-checks-bad slvt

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
	$(MAKE) --no-print-directory -k checks-lane checks-top flat-timing measure-lane measure-top || status=1; \
	python3 scripts/record_figures.py --measure $(MEASURE)/asq_lane.csv --measure $(MEASURE)/asq_top.csv \
	  --flat $(FLAT)/summary.txt --out runs/measured.csv || status=1; \
	exit $$status

# hand-off views of both levels, with the parasitics that sign-off extracted from the same layouts
# the helper that the constraints source from outside the project is named in the manifest, not copied
VIEWS := $(BUILD)/views
VIEW_SPEF := SS FF TT
VIEW_SPEF_FILES = $(foreach corner,$(VIEW_SPEF),$(SIGNOFF_OUT)/$(1)/parasitics/$(corner).spef)
VIEW_SDC_HELPERS = $(shell sed -n 's|^source \(/[^ ]*\)$$|\1|p' constraints/asq_*.sdc | sort -u)
views: lane-route lane-abstract top-route top-abstract $(LANE)/final_pg.v $(TOP)/final_pg.v
	@for spef in $(call VIEW_SPEF_FILES,asq_lane) $(call VIEW_SPEF_FILES,asq_top); do \
	  test -f $$spef || { echo "$$spef is missing: the views take sign-off's parasitics, so run make signoff first"; exit 1; }; \
	done
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)/asq_lane $(VIEWS)/asq_top
	cp $(LANE)/final.gds $(LANE)/final.v $(LANE)/final_pg.v $(LANE_VIEWS) $(VIEWS)/asq_lane/
	cp $(call VIEW_SPEF_FILES,asq_lane) $(VIEWS)/asq_lane/
	cp constraints/asq_lane_*.sdc $(VIEWS)/asq_lane/
	cp $(TOP)/final.gds $(TOP)/final.v $(TOP)/final_pg.v $(TOP_VIEWS) $(VIEWS)/asq_top/
	cp $(call VIEW_SPEF_FILES,asq_top) $(VIEWS)/asq_top/
	cp constraints/asq_top_*.sdc upf/asq_top.upf $(VIEWS)/asq_top/
	python3 scripts/views_manifest.py --views $(VIEWS) --out $(VIEWS)/MANIFEST.txt \
	  --layout asq_lane=$(LANE_FINAL_DEF) --layout asq_top=$(TOP_FINAL_DEF) \
	  --signoff asq_lane=$(SIGNOFF_OUT)/asq_lane --signoff asq_top=$(SIGNOFF_OUT)/asq_top \
	  --source constraints/asq_*.sdc upf/asq_top.upf --helper $(VIEW_SDC_HELPERS)
