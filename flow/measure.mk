include tools/measure.mk

.PHONY: flat-timing measure-top measure-lane measure-always
measure-always:

# hold cells of each level, at most half of release 1.3's 14,738 at the top and no more than release 1.3's
# 1,336 in a lane
TOP_HOLD_CELLS_GOAL ?= 7369
LANE_HOLD_CELLS_GOAL ?= 1336

# cell and lane views by corner
corner_cells_SS = $(SLOW_CELL_LIBS)
corner_cells_FF = $(FAST_CELL_LIBS)
corner_cells_TT = $(TYPICAL_CELL_LIBS)
lane_view_SS = $(LANE_LIB_SLOW)
lane_view_FF = $(LANE_LIB_FAST)
lane_view_TT = $(LANE)/asq_lane_typical.lib

# the top's parasitics as the routing step extracts them, one set for every corner
top_spef = $(TOP)/final.spef

# flat timing: the top with every lane as its own routed netlist, one mode and corner a session
FLAT ?= $(BUILD)/flat_timing
FLAT_MODES ?= func lanes_off shift
FLAT_CORNERS ?= SS FF
FLAT_SETUP_CORNERS ?= SS FF
FLAT_HOLD_CORNERS ?= SS FF
FLAT_SDC_DIR ?= constraints
FLAT_MACROS := $(sort $(LANE_MACROS) $(TOP_MACROS))

export FLAT_TOP_NETLIST ?= $(TOP)/final.v
export FLAT_LANE_NETLIST ?= $(LANE)/final.v
export FLAT_LANE_SPEF ?= $(LANE)/final.spef
export FLAT_LEFS := $(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(FLAT_MACROS))
# clock uncertainty of the limits, in ps
export FLAT_SETUP_UNCERTAINTY ?= 30
export FLAT_HOLD_UNCERTAINTY ?= 8

FLAT_RUNS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT)/$(mode)/$(corner)/figures.txt))

$(FLAT)/%/figures.txt: export FLAT_OUT = $(@D)
$(FLAT)/%/figures.txt: export FLAT_SDC = $(FLAT_SDC_DIR)/asq_top_$(patsubst %/,%,$(dir $*)).sdc
$(FLAT)/%/figures.txt: export FLAT_LIBS = $(corner_cells_$(notdir $*)) $(call macro_libs,$(FLAT_MACROS))
$(FLAT)/%/figures.txt: export FLAT_TOP_SPEF = $(call top_spef,$(notdir $*))
$(FLAT)/%/figures.txt: export FLAT_TOP_DB = $(TOP)/final.odb
$(FLAT)/%/figures.txt: export FLAT_REFERENCE_LIBS = $(corner_cells_$(notdir $*)) $(call macro_libs,$(TOP_MACROS)) $(lane_view_$(notdir $*))
$(FLAT)/%/figures.txt: measure-always
	@rm -f $(FLAT)/summary.txt
	$(call flat_time,$(@D))

flat-timing: $(FLAT_RUNS)
	python3 scripts/flat_summary.py --runs $(FLAT) --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) \
	  --setup-corners $(FLAT_SETUP_CORNERS) --hold-corners $(FLAT_HOLD_CORNERS) --summary $(FLAT)/summary.txt

# layout figures that sign-off leaves out, as level,figure,value rows
MEASURE ?= $(BUILD)/measure
MEASURE_CORNERS ?= SS FF
CHANNEL_LIMIT ?= 12
MEASURE_LEFS = $(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(FLAT_MACROS)) $(LANE_LEF)

measure_parts = $(MEASURE)/$(1)/layout.csv $(foreach corner,$(MEASURE_CORNERS),$(MEASURE)/$(1)/clock_$(corner).csv)
measure-top: $(MEASURE)/asq_top.csv
measure-lane: $(MEASURE)/asq_lane.csv

# the goals on hold cells, apart from the measurement so that a miss still leaves its figures; the top with its
# four lanes at most release 1.4's 10,239, so that a lane may trade a few hold cells for a shallower tree
ALL_HOLD_CELLS_GOAL ?= 10239
.PHONY: hold-goal
hold-goal: $(MEASURE)/asq_top.csv $(MEASURE)/asq_lane.csv
	@awk -F, -v asq_top=$(TOP_HOLD_CELLS_GOAL) -v asq_lane=$(LANE_HOLD_CELLS_GOAL) -v all=$(ALL_HOLD_CELLS_GOAL) \
	  '$$2 == "hold_cells" { found++; goal = ($$1 == "asq_top") ? asq_top : asq_lane; \
	    total += ($$1 == "asq_top") ? $$3 : 4 * $$3; \
	    if ($$3 + 0 > goal + 0) { print "FAIL " $$1 ": " $$3 " hold cells, over the goal of " goal; missed++ } \
	    else print $$1 ": " $$3 " hold cells, within the goal of " goal } \
	  END { if (found != 2) { print "FAIL hold cells measured at " found + 0 " of 2 levels"; exit 1 } \
	    if (total > all + 0) { print "FAIL the top and four lanes: " total " hold cells, over the goal of " all; missed++ } \
	    else print "the top and four lanes: " total " hold cells, within the goal of " all; exit missed > 0 }' $^

# goals on the top's register clock at SS: skew at most release 1.3's 66 ps, mean insertion at most 455 ps,
# 15% below release 1.4's 535 ps
TOP_CLOCK_SKEW_GOAL ?= 66
TOP_CLOCK_INSERTION_GOAL ?= 455
.PHONY: clock-goal
clock-goal: $(MEASURE)/asq_top.csv
	@awk -F, -v skew=$(TOP_CLOCK_SKEW_GOAL) -v insertion=$(TOP_CLOCK_INSERTION_GOAL) \
	  '$$2 == "clk_tree_skew_SS_ps" { found++; if ($$3 + 0 > skew + 0) { print "FAIL top clock skew at SS: " $$3 " ps, over the goal of " skew; missed++ } \
	    else print "top clock skew at SS: " $$3 " ps, within the goal of " skew } \
	   $$2 == "clk_tree_insertion_SS_ps" { found++; if ($$3 + 0 > insertion + 0) { print "FAIL top clock insertion at SS: " $$3 " ps, over the goal of " insertion; missed++ } \
	    else print "top clock insertion at SS: " $$3 " ps, within the goal of " insertion } \
	  END { if (found != 2) { print "FAIL clock figures found: " found + 0 " of 2"; exit 1 } exit missed > 0 }' $<

$(MEASURE)/asq_top.csv: $(call measure_parts,asq_top)
	cat $^ > $@
	@cut -d, -f2- $@ | tr , ' '

$(MEASURE)/asq_lane.csv: $(call measure_parts,asq_lane)
	cat $^ > $@
	@cut -d, -f2- $@ | tr , ' '

$(MEASURE)/asq_top/layout.csv: measure-always
	python3 scripts/measure_layout.py --level asq_top --lef $(MEASURE_LEFS) --synth-netlist $(TOP)/synth.v \
	  --floorplan-def $(TOP)/floorplan.def --floorplan-log $(TOP)/floorplan.log \
	  --final-def $(TOP)/final.def --block asq_lane --channel-limit $(CHANNEL_LIMIT) \
	  --spare-reach $(TOP_SPARE_PITCH) --csv $@

$(MEASURE)/asq_lane/layout.csv: measure-always
	python3 scripts/measure_layout.py --level asq_lane --lef $(MEASURE_LEFS) --synth-netlist $(LANE)/synth.v \
	  --floorplan-def $(LANE)/floorplan.def --floorplan-log $(LANE)/floorplan.log \
	  --final-def $(LANE)/final.def --spare-reach $(LANE_SPARE_PITCH) --csv $@

# clock figures of the routed level at each corner, in its main mode
$(MEASURE)/asq_top/clock_%.csv: export MEASURE_LEVEL = asq_top
$(MEASURE)/asq_top/clock_%.csv: export MEASURE_CORNER = $*
$(MEASURE)/asq_top/clock_%.csv: export MEASURE_LIBS = $(corner_cells_$*) $(call macro_libs,$(TOP_MACROS)) $(lane_view_$*)
$(MEASURE)/asq_top/clock_%.csv: export MEASURE_DB = $(TOP)/final.odb
$(MEASURE)/asq_top/clock_%.csv: export MEASURE_SPEF = $(call top_spef,$*)
$(MEASURE)/asq_top/clock_%.csv: export MEASURE_SDC = constraints/asq_top_func.sdc
$(MEASURE)/asq_top/clock_%.csv: export MEASURE_OUT = $@
$(MEASURE)/asq_top/clock_%.csv: measure-always
	$(call clock_measure,$(basename $@).log)

$(MEASURE)/asq_lane/clock_%.csv: export MEASURE_LEVEL = asq_lane
$(MEASURE)/asq_lane/clock_%.csv: export MEASURE_CORNER = $*
$(MEASURE)/asq_lane/clock_%.csv: export MEASURE_LIBS = $(corner_cells_$*) $(call macro_libs,$(LANE_MACROS))
$(MEASURE)/asq_lane/clock_%.csv: export MEASURE_DB = $(LANE)/final.odb
$(MEASURE)/asq_lane/clock_%.csv: export MEASURE_SPEF = $(LANE)/final.spef
$(MEASURE)/asq_lane/clock_%.csv: export MEASURE_SDC = constraints/asq_lane_func.sdc
$(MEASURE)/asq_lane/clock_%.csv: export MEASURE_OUT = $@
$(MEASURE)/asq_lane/clock_%.csv: measure-always
	$(call clock_measure,$(basename $@).log)

# hold cells of each routed level by the class of path they serve, what their paths needed before repair,
# and the clock trees at SS and FF, from sign-off's parasitics
CENSUS ?= $(MEASURE)/hold_census
CENSUS_SIGNOFF ?= $(BUILD)/signoff
CENSUS_LANE_DEF ?= $(LANE)/final.def
CENSUS_TOP_DEF ?= $(TOP)/final.def
CENSUS_CORNERS = FF SS
# the func-mode derates, to split the clock arrivals
CENSUS_EARLY_DERATE = 0.95
CENSUS_LATE_DERATE = 1.05

.PHONY: hold-census hold-census-bad
.PRECIOUS: $(CENSUS)/%/session_FF.log $(CENSUS)/%/session_SS.log

census_def_asq_lane = $(CENSUS_LANE_DEF)
census_def_asq_top = $(CENSUS_TOP_DEF)
census_libs_asq_lane_FF = $(FAST_CELL_LIBS) $(call macro_libs,$(LANE_MACROS))
census_libs_asq_lane_SS = $(SLOW_CELL_LIBS) $(call macro_libs,$(LANE_MACROS))
census_libs_asq_top_FF = $(FAST_CELL_LIBS) $(call macro_libs,$(TOP_MACROS)) $(LANE_LIB_FAST)
census_libs_asq_top_SS = $(SLOW_CELL_LIBS) $(call macro_libs,$(TOP_MACROS)) $(LANE_LIB_SLOW)
census_lefs_asq_lane = $(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(LANE_MACROS))
census_lefs_asq_top = $(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(TOP_MACROS)) $(LANE_LEF)

# one session of level $(1) at corner $(2) into folder $(3)
define census_session
	@for input in $(census_def_$(1)) $(CENSUS_SIGNOFF)/$(1)/parasitics/$(2).spef constraints/$(1)_func.sdc \
	  $(census_libs_$(1)_$(2)) $(census_lefs_$(1)); do \
	  test -f $$input || { echo "$(1): $$input is missing, so its hold census can't be taken"; exit 1; }; done
	@mkdir -p $(3)
	CENSUS_OUT=$(3) CENSUS_CORNER=$(2) CENSUS_MODE=func CENSUS_DEF=$(census_def_$(1)) \
	CENSUS_SPEF=$(CENSUS_SIGNOFF)/$(1)/parasitics/$(2).spef CENSUS_SDC=constraints/$(1)_func.sdc \
	CENSUS_LIBS="$(census_libs_$(1)_$(2))" CENSUS_LEFS="$(census_lefs_$(1))" \
	$(call timer,scripts/hold_census.tcl,$(3)/session_$(2).log)
endef

$(CENSUS)/%/session_FF.log: measure-always
	$(call census_session,$*,FF,$(@D))

$(CENSUS)/%/session_SS.log: measure-always
	$(call census_session,$*,SS,$(@D))

$(CENSUS)/%/summary.txt: $(CENSUS)/%/session_FF.log $(CENSUS)/%/session_SS.log
	python3 scripts/hold_census.py --level $* --folder $(@D) --corners $(CENSUS_CORNERS) \
	  --early-derate $(CENSUS_EARLY_DERATE) --late-derate $(CENSUS_LATE_DERATE)

hold-census: $(CENSUS)/asq_lane/summary.txt $(CENSUS)/asq_top/summary.txt

# the census must fail on a hold cell that no path can pass: the lane with one spare buffer, whose output
# is open, renamed into the hold cells
hold-census-bad:
	rm -rf $(CENSUS)/bad && mkdir -p $(CENSUS)/bad
	spare=$$(grep -m1 -oE -- '- spare_[^ ]+ BUFx2_' $(CENSUS_LANE_DEF) | cut -d' ' -f2) && test -n "$$spare" && \
	  sed "s/\b$$spare\b/hold_$$spare/g" $(CENSUS_LANE_DEF) > $(CENSUS)/bad/final.def
	@if $(MAKE) --no-print-directory CENSUS=$(CENSUS)/bad CENSUS_LANE_DEF=$(CENSUS)/bad/final.def \
	  $(CENSUS)/bad/asq_lane/summary.txt > $(CENSUS)/bad/run.log 2>&1; then \
	  tail -5 $(CENSUS)/bad/run.log; echo "the hold census passed on a hold cell without nets"; exit 1; fi
	@grep 'no path can classify it' $(CENSUS)/bad/run.log || { tail -10 $(CENSUS)/bad/run.log; \
	  echo "the hold census failed without 'no path can classify it'"; exit 1; }
	@echo "the hold census fails on a hold cell without nets, as it must"

# the core clock's tree cell by cell at SS and FF, from sign-off's parasitics, and where its delay goes
SPLIT ?= $(MEASURE)/clock_split
SPLIT_SIGNOFF ?= $(BUILD)/signoff
SPLIT_CORNERS = SS FF
# the producer path's clock gates, on one leaf in release 1.4
SPLIT_SHARED_GATES = u_producer_skid.*u_icg* u_write_dist.*u_icg*
.PHONY: clock-split

$(SPLIT)/%.tsv: measure-always
	@level=$(word 1,$(subst _at_, ,$*)); corner=$(word 2,$(subst _at_, ,$*)); \
	  test -f $(SPLIT_SIGNOFF)/$$level/parasitics/$$corner.spef || \
	  { echo "$$level: sign-off's $$corner parasitics are missing, so its clock can't be split"; exit 1; }
	@mkdir -p $(@D)
	SPLIT_OUT=$@ SPLIT_CORNER=$(word 2,$(subst _at_, ,$*)) SPLIT_DEF=$(census_def_$(word 1,$(subst _at_, ,$*))) \
	SPLIT_SPEF=$(SPLIT_SIGNOFF)/$(word 1,$(subst _at_, ,$*))/parasitics/$(word 2,$(subst _at_, ,$*)).spef \
	SPLIT_SDC=constraints/$(word 1,$(subst _at_, ,$*))_func.sdc \
	SPLIT_LAYOUT_LOG=$(split_layout_log_$(word 1,$(subst _at_, ,$*))) \
	SPLIT_FLAT_REFERENCE=$(split_flat_reference_$(word 1,$(subst _at_, ,$*)))$(word 2,$(subst _at_, ,$*))/reference.tcl \
	SPLIT_LIBS="$(census_libs_$(subst _at_,_,$*))" SPLIT_LEFS="$(census_lefs_$(word 1,$(subst _at_, ,$*)))" \
	$(call timer,scripts/clock_split.tcl,$(basename $@).log)

# the reference registers of the layout's last step and of the flat timing, the top's only
split_layout_log_asq_top = $(TOP)/eco.log
split_flat_reference_asq_top = $(FLAT)/func/
split_layout_log_asq_lane =
split_flat_reference_asq_lane =

SPLIT_TABLES = $(foreach level,asq_top asq_lane,$(foreach corner,$(SPLIT_CORNERS),$(SPLIT)/$(level)_at_$(corner).tsv))

clock-split: $(SPLIT_TABLES)
	python3 scripts/clock_split.py --folder $(SPLIT) --corners $(SPLIT_CORNERS) \
	  --shared-gates $(SPLIT_SHARED_GATES) --power $(BUILD)/power --summary $(SPLIT)/summary.txt
