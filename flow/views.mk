# hand-off views of both levels, from the layouts and the parasitics that sign-off judged
VIEWS := $(BUILD)/views
VIEW_WORK := $(BUILD)/views_work
VIEW_SPEF := SS FF TT
VIEW_SPEF_FILES = $(foreach corner,$(VIEW_SPEF),$(SIGNOFF_OUT)/$(1)/parasitics/$(corner).spef)
VIEW_LEVELS := asq_lane asq_top
VIEW_MODES_asq_lane := func shift
VIEW_MODES_asq_top := func lanes_off shift
VIEW_CORNERS := SS TT FF

# each corner's libraries as sign-off reads them, the lanes by their own views
view_layout_asq_lane = $(LANE)
view_layout_asq_top = $(TOP)
view_lefs_asq_lane = $(LANE_LEFS)
view_lefs_asq_top = $(TOP_LEFS)
view_libs_asq_lane_SS = $(LANE_LIBS_SLOW)
view_libs_asq_lane_TT = $(LANE_VIEW_LIBS_typical)
view_libs_asq_lane_FF = $(LANE_LIBS_FAST)
view_libs_asq_top_SS = $(TOP_LIBS_SLOW)
view_libs_asq_top_TT = $(TOP_VIEW_LIBS_typical)
view_libs_asq_top_FF = $(TOP_LIBS_FAST)
view_liberty_SS = slow
view_liberty_TT = typical
view_liberty_FF = fast

.PHONY: views views-check views-check-constraints views-check-pins views-check-timing views-check-supplies \
	views-check-bad

# Constraints of one level, mode and corner, read as sign-off reads them on the final layout and written
# back with every command resolved, so that the chip needs neither the sign-off command's SDC script nor
# its choice of reference register. $(1) level, $(2) mode, $(3) corner
define resolved_sdc
$(VIEW_WORK)/$(1)/$(1)_$(2)_$(3).sdc: export VIEW_LIBS = $(view_libs_$(1)_$(3))
$(VIEW_WORK)/$(1)/$(1)_$(2)_$(3).sdc: export VIEW_LEFS = $(view_lefs_$(1))
$(VIEW_WORK)/$(1)/$(1)_$(2)_$(3).sdc: export VIEW_DEF = $(view_layout_$(1))/final.def
$(VIEW_WORK)/$(1)/$(1)_$(2)_$(3).sdc: export VIEW_SPEF = $(SIGNOFF_OUT)/$(1)/parasitics/$(3).spef
$(VIEW_WORK)/$(1)/$(1)_$(2)_$(3).sdc: export VIEW_SDC = constraints/$(1)_$(2).sdc
$(VIEW_WORK)/$(1)/$(1)_$(2)_$(3).sdc: export VIEW_OUT = $(VIEW_WORK)/$(1)/$(1)_$(2)_$(3).sdc
$(VIEW_WORK)/$(1)/$(1)_$(2)_$(3).sdc: $(view_layout_$(1))/final.def $(filter $(BUILD)/%,$(view_libs_$(1)_$(3))) \
  $(wildcard $(SIGNOFF_OUT)/$(1)/parasitics/$(3).spef) $(wildcard constraints/$(1)_*.sdc) flow/views_sdc.tcl
	@test -f $(SIGNOFF_OUT)/$(1)/parasitics/$(3).spef || \
	  { echo "$(SIGNOFF_OUT)/$(1)/parasitics/$(3).spef is missing: the views take sign-off's parasitics, so run make signoff first"; exit 1; }
	@mkdir -p $(VIEW_WORK)/$(1)
	$$(call timer,flow/views_sdc.tcl,$(VIEW_WORK)/$(1)/$(1)_$(2)_$(3).log)
endef
$(foreach level,$(VIEW_LEVELS),$(foreach mode,$(VIEW_MODES_$(level)),$(foreach corner,$(VIEW_CORNERS),\
  $(eval $(call resolved_sdc,$(level),$(mode),$(corner))))))
VIEW_SDCS := $(foreach level,$(VIEW_LEVELS),$(foreach mode,$(VIEW_MODES_$(level)),\
  $(foreach corner,$(VIEW_CORNERS),$(VIEW_WORK)/$(level)/$(level)_$(mode)_$(corner).sdc)))

# the reference register of each clock's budgets and its clock arrival, one table a level
define reference_table
	{ echo mode,corner,clock,reference_pin,early_ps,late_ps,midway_ps; \
	  $(foreach mode,$(VIEW_MODES_$(1)),$(foreach corner,$(VIEW_CORNERS),\
	  sed 's/^/$(mode),$(corner),/' $(VIEW_WORK)/$(1)/$(1)_$(mode)_$(corner).sdc.reference;)) } \
	  > $(VIEWS)/$(1)/$(1)_reference.csv
endef

views: lane-route lane-abstract $(LANE_HANDOFF_VIEWS) top-route top-abstract $(LANE)/final_pg.v $(TOP)/final_pg.v \
  $(VIEW_SDCS)
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)/asq_lane $(VIEWS)/asq_top
	cp $(LANE)/final.gds $(LANE)/final.v $(LANE)/final_pg.v $(LANE)/asq_lane.lef $(LANE_HANDOFF_VIEWS) $(VIEWS)/asq_lane/
	cp $(call VIEW_SPEF_FILES,asq_lane) $(VIEWS)/asq_lane/
	cp $(TOP)/final.gds $(TOP)/final.v $(TOP)/final_pg.v $(TOP_VIEWS) $(VIEWS)/asq_top/
	cp $(call VIEW_SPEF_FILES,asq_top) upf/asq_top.upf $(VIEWS)/asq_top/
	$(foreach level,$(VIEW_LEVELS),cp $(filter $(VIEW_WORK)/$(level)/%,$(VIEW_SDCS)) $(VIEWS)/$(level)/;)
	$(call reference_table,asq_lane)
	$(call reference_table,asq_top)
	$(MAKE) --no-print-directory views-check; status=$$?; cp $(VIEW_CHECK_OUT)/report.txt $(VIEWS)/view_check.txt; \
	  exit $$status
	python3 scripts/views_manifest.py --views $(VIEWS) --out $(VIEWS)/MANIFEST.txt \
	  --layout asq_lane=$(LANE_FINAL_DEF) --layout asq_top=$(TOP)/final.def \
	  --signoff asq_lane=$(SIGNOFF_OUT)/asq_lane --signoff asq_top=$(SIGNOFF_OUT)/asq_top \
	  --source upf/asq_top.upf --constraints constraints

# own check of the views against the final layouts, also on a copy of the views given on the command line
VIEW_CHECK_VIEWS ?= $(VIEWS)
VIEW_CHECK_OUT ?= $(VIEW_WORK)/check
VIEW_CHECK_LEVELS ?= $(VIEW_LEVELS)
# largest difference in ps between the slack of any port in a model and in its netlist (the integration
# notes, section Check of the views)
VIEW_SLACK_BOUND := 6

views-check:
	rm -rf $(VIEW_CHECK_OUT) && mkdir -p $(VIEW_CHECK_OUT)
	status=0; \
	for part in constraints pins timing supplies; do $(MAKE) --no-print-directory views-check-$$part || status=1; done; \
	grep -E ': (PASS|FAIL)' $(VIEW_CHECK_OUT)/report.txt; \
	exit $$status

views-check-constraints:
	@mkdir -p $(VIEW_CHECK_OUT)
	status=0; \
	$(foreach level,$(VIEW_CHECK_LEVELS),python3 scripts/check_views.py sdc --level $(level) \
	  --views $(VIEW_CHECK_VIEWS)/$(level) --modes $(VIEW_MODES_$(level)) --corners $(VIEW_CORNERS) \
	  --reference $(VIEW_CHECK_VIEWS)/$(level)/$(level)_reference.csv \
	  --report $(VIEW_CHECK_OUT)/report.txt || status=1;) \
	exit $$status

views-check-pins:
	@mkdir -p $(VIEW_CHECK_OUT)
	status=0; \
	$(foreach level,$(VIEW_CHECK_LEVELS),python3 scripts/check_views.py pins --level $(level) \
	  --layout $(view_layout_$(level))/final.def --lef $(VIEW_CHECK_VIEWS)/$(level)/$(level).lef \
	  --liberty $(foreach corner,slow typical fast,$(VIEW_CHECK_VIEWS)/$(level)/$(level)_$(corner).lib) \
	  --report $(VIEW_CHECK_OUT)/report.txt || status=1;) \
	exit $$status

# Port slacks of one level at one corner in the func mode, the only one with a model: the model in a
# wrapper from the hand-off files alone, and the final netlist with the hand-off's SPEF of that corner, which
# is sign-off's and the one the model was written from. The stem is the level and the corner, as asq_top_SS.
VIEW_TIMING_CORNERS := SS FF
view_corner = $(lastword $(subst _, ,$(1)))
view_level = $(patsubst %_$(call view_corner,$(1)),%,$(1))
view_timing_files = $(foreach level,$(VIEW_CHECK_LEVELS),$(foreach corner,$(VIEW_TIMING_CORNERS),\
  $(foreach session,model netlist,$(VIEW_CHECK_OUT)/$(level)_$(corner)/$(session).csv)))
.PHONY: views-check-always
views-check-always:

$(VIEW_CHECK_OUT)/%/model.csv: export VIEW_TIMING = model
$(VIEW_CHECK_OUT)/%/model.csv: export VIEW_LEFS = $(TECH_LEF) $(VIEW_CHECK_VIEWS)/$(call view_level,$*)/$(call view_level,$*).lef
$(VIEW_CHECK_OUT)/%/model.csv: export VIEW_LIBS = $(corner_cells_$(call view_corner,$*)) \
  $(VIEW_CHECK_VIEWS)/$(call view_level,$*)/$(call view_level,$*)_$(view_liberty_$(call view_corner,$*)).lib
$(VIEW_CHECK_OUT)/%/model.csv: export VIEW_NETLIST = $(VIEW_CHECK_OUT)/$*/wrapper.v
$(VIEW_CHECK_OUT)/%/model.csv: export VIEW_TOP = $(call view_level,$*)_wrapper
$(VIEW_CHECK_OUT)/%/model.csv: export VIEW_SDC = $(VIEW_CHECK_OUT)/$*/wrapper.sdc
$(VIEW_CHECK_OUT)/%/model.csv: export VIEW_HOLD_LATENCY = $(VIEW_CHECK_OUT)/$*/wrapper_hold.tcl
$(VIEW_CHECK_OUT)/%/model.csv: export VIEW_OUT = $@
$(VIEW_CHECK_OUT)/%/model.csv: views-check-always
	@mkdir -p $(@D)
	python3 scripts/check_views.py wrapper --level $(call view_level,$*) --corner $(call view_corner,$*) \
	  --liberty $(VIEW_CHECK_VIEWS)/$(call view_level,$*)/$(call view_level,$*)_$(view_liberty_$(call view_corner,$*)).lib \
	  --sdc $(VIEW_CHECK_VIEWS)/$(call view_level,$*)/$(call view_level,$*)_func_$(call view_corner,$*).sdc \
	  --reference $(VIEW_CHECK_VIEWS)/$(call view_level,$*)/$(call view_level,$*)_reference.csv --out $(@D)
	$(call timer,flow/views_timing.tcl,$(@D)/model.log)

# the final netlist, with the lanes by the views that sign-off reads
$(VIEW_CHECK_OUT)/%/netlist.csv: export VIEW_TIMING = netlist
$(VIEW_CHECK_OUT)/%/netlist.csv: export VIEW_LIBS = $(view_libs_$(call view_level,$*)_$(call view_corner,$*))
$(VIEW_CHECK_OUT)/%/netlist.csv: export VIEW_LEFS = $(view_lefs_$(call view_level,$*))
$(VIEW_CHECK_OUT)/%/netlist.csv: export VIEW_DEF = $(view_layout_$(call view_level,$*))/final.def
$(VIEW_CHECK_OUT)/%/netlist.csv: export VIEW_SPEF = $(VIEW_CHECK_VIEWS)/$(call view_level,$*)/$(call view_corner,$*).spef
$(VIEW_CHECK_OUT)/%/netlist.csv: export VIEW_SDC = \
  $(VIEW_CHECK_VIEWS)/$(call view_level,$*)/$(call view_level,$*)_func_$(call view_corner,$*).sdc
$(VIEW_CHECK_OUT)/%/netlist.csv: export VIEW_OUT = $@
$(VIEW_CHECK_OUT)/%/netlist.csv: views-check-always
	@mkdir -p $(@D)
	$(call timer,flow/views_timing.tcl,$(basename $@).log)

views-check-timing: $(view_timing_files)
	@mkdir -p $(VIEW_CHECK_OUT)
	status=0; \
	$(foreach level,$(VIEW_CHECK_LEVELS),python3 scripts/check_views.py timing --level $(level) \
	  --bound $(VIEW_SLACK_BOUND) \
	  $(foreach corner,$(VIEW_TIMING_CORNERS),--corner $(corner) \
	  --sdc $(VIEW_CHECK_VIEWS)/$(level)/$(level)_func_$(corner).sdc --model $(VIEW_CHECK_OUT)/$(level)_$(corner)/model.csv \
	  --netlist $(VIEW_CHECK_OUT)/$(level)_$(corner)/netlist.csv) \
	  --report $(VIEW_CHECK_OUT)/report.txt || status=1;) \
	exit $$status

# supplies of every cell by the power intent, and of the lane by its own pins
VIEW_MASTER_LEFS = $(CELL_LEFS) $(call macro_lefs,$(FLAT_MACROS))

views-check-supplies:
	@mkdir -p $(VIEW_CHECK_OUT)
	status=0; \
	$(if $(filter asq_top,$(VIEW_CHECK_LEVELS)),python3 scripts/check_views.py supplies --level asq_top \
	  --netlist $(VIEW_CHECK_VIEWS)/asq_top/final_pg.v --upf $(VIEW_CHECK_VIEWS)/asq_top/asq_top.upf \
	  --lef $(VIEW_MASTER_LEFS) $(VIEW_CHECK_VIEWS)/asq_lane/asq_lane.lef \
	  --report $(VIEW_CHECK_OUT)/report.txt || status=1;) \
	$(if $(filter asq_lane,$(VIEW_CHECK_LEVELS)),python3 scripts/check_views.py supplies --level asq_lane \
	  --netlist $(VIEW_CHECK_VIEWS)/asq_lane/final_pg.v --abstract $(VIEW_CHECK_VIEWS)/asq_lane/asq_lane.lef \
	  --lef $(VIEW_MASTER_LEFS) --report $(VIEW_CHECK_OUT)/report.txt || status=1;) \
	exit $$status

# Each part of the check must fail on a copy of the views with one damaged file, with its own message.
# The copy is made of hard links, and the damaged file replaces its link.
VIEW_BAD := $(VIEW_WORK)/bad
DAMAGE_VIEW := python3 tests/cases/damage_views.py

# $(1) case, $(2) file in the views, $(3) damage, $(4) part of the check and its levels, $(5) message
define view_failure
	rm -rf $(VIEW_BAD)/$(1) && mkdir -p $(VIEW_BAD)/$(1)
	cp -al $(VIEWS) $(VIEW_BAD)/$(1)/views
	$(DAMAGE_VIEW) $(3) --input $(VIEWS)/$(2) --output $(VIEW_BAD)/$(1)/damaged
	rm $(VIEW_BAD)/$(1)/views/$(2) && mv $(VIEW_BAD)/$(1)/damaged $(VIEW_BAD)/$(1)/views/$(2)
	if $(MAKE) --no-print-directory $(4) VIEW_CHECK_VIEWS=$(VIEW_BAD)/$(1)/views VIEW_CHECK_OUT=$(VIEW_BAD)/$(1)/check \
	  > $(VIEW_BAD)/$(1).log 2>&1; then echo "$(firstword $(4)) passed on $(1)"; exit 1; fi
	grep -qE '$(5)' $(VIEW_BAD)/$(1).log || \
	  { tail -5 $(VIEW_BAD)/$(1).log; echo "$(firstword $(4)) failed on $(1) without the message '$(5)'"; exit 1; }
	@echo "$(firstword $(4)) failed on $(1), as it must:"
	@grep -E '$(5)|: FAIL' $(VIEW_BAD)/$(1).log | head -4
endef

views-check-bad:
	@test -f $(VIEWS)/MANIFEST.txt || { echo "$(VIEWS) is incomplete: run make views first"; exit 1; }
	$(call view_failure,lef_pin_moved,asq_top/asq_top.lef,lef-pin-moved,views-check-pins VIEW_CHECK_LEVELS=asq_top,asq_top.lef: pin .* moved)
	$(call view_failure,lef_pin_layer,asq_lane/asq_lane.lef,lef-pin-layer,views-check-pins VIEW_CHECK_LEVELS=asq_lane,asq_lane.lef: pin .* on the wrong layer)
	$(call view_failure,liberty_direction,asq_lane/asq_lane_fast.lib,liberty-pin-direction,views-check-pins VIEW_CHECK_LEVELS=asq_lane,pin .* is output where the DEF has input)
	$(call view_failure,liberty_missing,asq_top/asq_top_typical.lib,liberty-pin-missing,views-check-pins VIEW_CHECK_LEVELS=asq_top,asq_top_typical.lib: pin .* of the DEF is missing)
	$(call view_failure,model_arc,asq_top/asq_top_slow.lib,model-arc --pin prod_ready --shift 500,views-check-timing VIEW_CHECK_LEVELS=asq_top,SS prod_ready out setup: model .* outside)
	$(call view_failure,model_arc_small,asq_lane/asq_lane_slow.lib,model-arc --pin wr_credit --shift 10,views-check-timing VIEW_CHECK_LEVELS=asq_lane,SS wr_credit out setup: model .* outside)
	# wr_done_valid sets neither slack of the write row outputs in release 1.3, so only a check of every port
	# sees this shift. A check of each group's worst port passed it.
	$(call view_failure,model_arc_hidden,asq_lane/asq_lane_slow.lib,model-arc --pin wr_done_valid --shift 10,views-check-timing VIEW_CHECK_LEVELS=asq_lane,SS wr_done_valid out setup: model .* outside)
	$(call view_failure,spef_net_removed,asq_lane/SS.spef,spef-net-removed,views-check-timing VIEW_CHECK_LEVELS=asq_lane,has a load and no parasitics)
	$(call view_failure,spef_other,asq_lane/FF.spef,spef-other --other $(VIEWS)/asq_top/FF.spef,views-check-timing VIEW_CHECK_LEVELS=asq_lane,does not fit)
	$(call view_failure,wrong_rail,asq_top/final_pg.v,supply-rail,views-check-supplies VIEW_CHECK_LEVELS=asq_top,has power pin VDD on VDD_LANE where domain PD_TOP gives VDD)
	$(call view_failure,sdc_source,asq_top/asq_top_func_SS.sdc,sdc-source,views-check-constraints VIEW_CHECK_LEVELS=asq_top,asq_top_func_SS.sdc: .source .* is no plain constraint)

# The Liberty and resolved-constraints sessions must stop on parasitics that do not fit the layout: the
# lane's slow view given its SS SPEF with one net left out, and its func constraints at FF given the top's SPEF.
VIEW_SPEF_BAD := $(VIEW_WORK)/spef_bad
VIEW_SPEF_BAD_MAKE = $(MAKE) --no-print-directory SIGNOFF_OUT=$(VIEW_SPEF_BAD)/signoff LANE_HANDOFF=$(VIEW_SPEF_BAD)/lane \
  VIEW_WORK=$(VIEW_SPEF_BAD)/work

# $(1) case, $(2) target, $(3) message
define spef_failure
	if $(VIEW_SPEF_BAD_MAKE) $(2) > $(VIEW_SPEF_BAD)/$(1).log 2>&1; then echo "the $(1) session passed"; exit 1; fi
	grep -qE '$(3)' $(VIEW_SPEF_BAD)/$(1).log || \
	  { tail -5 $(VIEW_SPEF_BAD)/$(1).log; echo "the $(1) session failed without the message '$(3)'"; exit 1; }
	@echo "the $(1) session stopped, as it must:"
	@grep -oE 'Error: .*$(3).*' $(VIEW_SPEF_BAD)/$(1).log | head -2
endef

.PHONY: views-spef-bad
views-spef-bad:
	rm -rf $(VIEW_SPEF_BAD) && mkdir -p $(VIEW_SPEF_BAD)/signoff/asq_lane/parasitics
	$(DAMAGE_VIEW) spef-net-removed --input $(SIGNOFF_OUT)/asq_lane/parasitics/SS.spef \
	  --output $(VIEW_SPEF_BAD)/signoff/asq_lane/parasitics/SS.spef
	ln -s $(abspath $(SIGNOFF_OUT)/asq_top/parasitics/FF.spef) $(VIEW_SPEF_BAD)/signoff/asq_lane/parasitics/FF.spef
	$(call spef_failure,liberty,$(VIEW_SPEF_BAD)/lane/asq_lane_slow.lib,has a load and no parasitics)
	$(call spef_failure,constraints,$(VIEW_SPEF_BAD)/work/asq_lane/asq_lane_func_FF.sdc,does not fit)
