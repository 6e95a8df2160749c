# power of the workload by class, unit and threshold voltage, from sign-off's parasitics and activity
POWER ?= $(BUILD)/power
POWER_SIGNOFF ?= $(BUILD)/signoff
POWER_LANE_LAYOUT ?= $(LANE)
# release 1.2's top is the metal-only change in its own folder, with its base's synthesis in build/top
POWER_TOP_LAYOUT ?= $(TOP)
POWER_LANE_SYNTH ?= $(LANE)/synth.v
POWER_TOP_SYNTH ?= $(TOP)/synth.v
POWER_LIMIT_PCT ?= 2
# sign-off's own bar for pins annotated from the activity file
POWER_ANNOTATED_PCT ?= 95
# the top's standard cells alone, four lanes included, in mW
POWER_CELLS_GOAL_MW ?= 78.5

.PHONY: power-breakdown power-breakdown-bad power-always
power-always:

power_layout_asq_lane = $(POWER_LANE_LAYOUT)
power_layout_asq_top = $(POWER_TOP_LAYOUT)
power_synth_asq_lane = $(POWER_LANE_SYNTH)
power_synth_asq_top = $(POWER_TOP_SYNTH)
power_libs_asq_lane = $(TYPICAL_CELL_LIBS) $(call macro_libs,$(LANE_MACROS))
power_libs_asq_top = $(TYPICAL_CELL_LIBS) $(call macro_libs,$(TOP_MACROS)) $(POWER_LANE_LAYOUT)/asq_lane_typical.lib
power_lefs_asq_lane = $(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(LANE_MACROS))
power_lefs_asq_top = $(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(TOP_MACROS)) $(POWER_LANE_LAYOUT)/asq_lane.lef

# sign-off's inputs of one level: $(1) sign-off folder of the level
power_spef = $(1)/parasitics/TT.spef
power_activity = $(1)/activity/activity.tcl
power_ports = $(1)/power/ports.sdc
power_instances = $(1)/power/instances.tsv

# one level's session and tables: $(1) level, $(2) sign-off folder of the level, $(3) output folder,
# $(4) more options of the tables
define power_level
	@for input in $(power_layout_$(1))/final.def $(power_synth_$(1)) $(call power_spef,$(2)) \
	  $(call power_activity,$(2)) $(call power_ports,$(2)) $(call power_instances,$(2)) $(2)/report.json \
	  $(power_libs_$(1)) $(power_lefs_$(1)); do \
	  test -f $$input || { echo "$(1): $$input is missing, so the power of this level can't be computed"; exit 1; }; done
	@mkdir -p $(3)
	POWER_OUT=$(3) POWER_DEF=$(power_layout_$(1))/final.def POWER_SPEF=$(call power_spef,$(2)) \
	POWER_ACTIVITY=$(call power_activity,$(2)) POWER_SDC=$(call power_ports,$(2)) \
	POWER_LIBS="$(power_libs_$(1))" POWER_LEFS="$(power_lefs_$(1))" \
	$(call timer,scripts/power_breakdown.tcl,$(3)/session.log)
	python3 scripts/power_breakdown.py --level $(1) --folder $(3) --report $(2)/report.json \
	  --activity $(call power_activity,$(2)) --limits signoff/$(1).limits.toml \
	  --synth-netlist $(power_synth_$(1)) --def $(power_layout_$(1))/final.def \
	  --limit-pct $(POWER_LIMIT_PCT) --annotated-pct $(POWER_ANNOTATED_PCT) $(4)
endef

$(POWER)/asq_lane/summary.txt: power-always
	$(call power_level,asq_lane,$(POWER_SIGNOFF)/asq_lane,$(@D))

# the top counts every lane at the lane's own sign-off power, as sign-off does
$(POWER)/asq_top/summary.txt: power-always
	@for input in $(POWER_SIGNOFF)/asq_lane/report.json $(call power_instances,$(POWER_SIGNOFF)/asq_lane); do \
	  test -f $$input || { echo "asq_top: $$input is missing, so the lanes can't be counted"; exit 1; }; done
	$(call power_level,asq_top,$(POWER_SIGNOFF)/asq_top,$(@D),--lane-report $(POWER_SIGNOFF)/asq_lane/report.json \
	  --lane-limits signoff/asq_lane.limits.toml --cells-goal-mw $(POWER_CELLS_GOAL_MW))

# the top's rule passes a missed goal so that make keeps its tables, and the goal fails here
power-breakdown: $(POWER)/asq_lane/summary.txt $(POWER)/asq_top/summary.txt
	@! grep '^FAIL' $(POWER)/asq_top/summary.txt

# the lane's breakdown must fail on an activity file that keeps one entry in ten, on parasitics
# that keep one net in ten, and on a layout with a buffer that no rule names
POWER_BAD := $(BUILD)/power_bad

# $(1) case, $(2) text that its failure must give, $(3) more settings of the case
define power_failure
	@if $(MAKE) --no-print-directory POWER=$(POWER_BAD)/$(1) POWER_SIGNOFF=$(POWER_BAD)/$(1)/signoff $(3) \
	  $(POWER_BAD)/$(1)/asq_lane/summary.txt > $(POWER_BAD)/$(1)/run.log 2>&1; then \
	  tail -5 $(POWER_BAD)/$(1)/run.log; echo "the power breakdown passed on the $(1) case"; exit 1; fi
	@grep -A3 '$(2)' $(POWER_BAD)/$(1)/run.log || { tail -10 $(POWER_BAD)/$(1)/run.log; \
	  echo "the $(1) case failed without '$(2)'"; exit 1; }
endef

power-breakdown-bad:
	rm -rf $(POWER_BAD)
	for case in activity parasitics; do \
	  mkdir -p $(POWER_BAD)/$$case/signoff/asq_lane/activity $(POWER_BAD)/$$case/signoff/asq_lane/parasitics; \
	  ln -s $(abspath $(POWER_SIGNOFF))/asq_lane/power $(abspath $(POWER_SIGNOFF))/asq_lane/report.json \
	    $(POWER_BAD)/$$case/signoff/asq_lane/; done
	awk '!/^set "::so::activity/ || NR % 10 == 0' $(call power_activity,$(POWER_SIGNOFF)/asq_lane) \
	  > $(call power_activity,$(POWER_BAD)/activity/signoff/asq_lane)
	ln -s $(abspath $(call power_spef,$(POWER_SIGNOFF)/asq_lane)) $(call power_spef,$(POWER_BAD)/activity/signoff/asq_lane)
	ln -s $(abspath $(call power_activity,$(POWER_SIGNOFF)/asq_lane)) $(call power_activity,$(POWER_BAD)/parasitics/signoff/asq_lane)
	awk '/^\*D_NET/ { nets++ } !nets || nets % 10 == 0' $(call power_spef,$(POWER_SIGNOFF)/asq_lane) \
	  > $(call power_spef,$(POWER_BAD)/parasitics/signoff/asq_lane)
	mkdir -p $(POWER_BAD)/class/signoff $(POWER_BAD)/class/lane
	ln -s $(abspath $(POWER_SIGNOFF))/asq_lane $(POWER_BAD)/class/signoff/asq_lane
	awk '/^COMPONENTS / { print "COMPONENTS " $$2 + 1 " ;"; print "    - eco_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;"; next } 1' \
	  $(POWER_LANE_LAYOUT)/final.def > $(POWER_BAD)/class/lane/final.def
	$(call power_failure,activity,took activity from the activity file)
	$(call power_failure,parasitics,differs from power_mw)
	$(call power_failure,class,in no class,POWER_LANE_LAYOUT=$(POWER_BAD)/class/lane)
	@echo "the power breakdown fails on thinned activity, on thinned parasitics and on a cell in no class, as it must"
