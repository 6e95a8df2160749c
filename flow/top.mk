include flow/top/config.mk
include flow/top/eco.mk
include tools/top.mk

TOP := $(BUILD)/top
TOP_SPARE_PITCH := $(SPARE_PITCH)
TOP_SYNTH_NETLIST := $(TOP)/synth.v
TOP_FLOORPLAN_DEF := $(TOP)/floorplan.def
TOP_PLACED_DEF := $(TOP)/placed.def

TOP_CTS_DEF := $(TOP)/cts.def
TOP_ROUTED_DEF := $(TOP)/routed.def
TOP_FINAL_DEF := $(TOP)/final.def

.PHONY: top-synth top-floorplan top-place top-cts top-route
top-synth: $(TOP_SYNTH_NETLIST)
top-floorplan: $(TOP_FLOORPLAN_DEF)
top-place: $(TOP_PLACED_DEF) $(TOP)/placed.png
top-cts: $(TOP_CTS_DEF)
top-route: $(TOP_FINAL_DEF) $(TOP)/final.gds $(TOP)/final.png

# a stamp is rewritten only when the content of its inputs or settings changes
define top_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); printf '%s\n' $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef
.PHONY: top-always
top-always:

# synthesis, the lanes as black boxes
# the lane's views are read from the floorplan on, so the top's netlist doesn't wait for the lane layout
TOP_SDC := $(sort $(wildcard constraints/asq_top_*.sdc))
TOP_SYNTH_LIBS := $(SLOW_CELL_LIBS) $(call macro_libs,$(TOP_MACROS))

$(TOP)/synth.stamp: top-always
	$(call top_stamp,$(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT),$(TOP_SYNTH_LIBS) leak=$(SYNTH_LEAK_PRICE) ungated=$(TOP_UNGATED))

$(TOP_SYNTH_NETLIST): SYNTH_TOP = asq_top
$(TOP_SYNTH_NETLIST): SYNTH_RTL = $(TOP_RTL)
$(TOP_SYNTH_NETLIST): SYNTH_SDC = $(TOP_SDC_FILE)
$(TOP_SYNTH_NETLIST): SYNTH_LIBS = $(TOP_SYNTH_LIBS)
$(TOP_SYNTH_NETLIST): SYNTH_LEFS = $(CELL_LEFS) $(call macro_lefs,$(TOP_MACROS))
$(TOP_SYNTH_NETLIST): SYNTH_BLACKBOXES = asq_lane
$(TOP_SYNTH_NETLIST): SYNTH_UNGATED = $(TOP_UNGATED)
$(TOP_SYNTH_NETLIST): $(TOP)/synth.stamp
	$(call synthesize,$@,$(TOP)/synth,$(TOP)/synth.log)
	python3 scripts/vt_share.py --max 28 $@ | tee $(TOP)/synth/vt_share.txt

# layout steps read their inputs from the environment
TOP_LIBS_SLOW := $(TOP_SYNTH_LIBS) $(LANE_LIB_SLOW)
TOP_LIBS_FAST := $(FAST_CELL_LIBS) $(call macro_libs,$(TOP_MACROS)) $(LANE_LIB_FAST)
TOP_LEFS := $(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(TOP_MACROS)) $(LANE_LEF)
export TOP_LIBS_SLOW TOP_LIBS_FAST TOP_LEFS
export TOP_DIR := $(TOP)

$(TOP)/floorplan.stamp: top-always | $(TOP_SYNTH_NETLIST) $(LANE_LEF) $(LANE_LIB_SLOW) $(LANE_LIB_FAST)
	$(call top_stamp,$(TOP_SYNTH_NETLIST) $(TOP_SDC) $(LANE_LEF) $(LANE_LIB_SLOW) $(LANE_LIB_FAST) flow/top/config.mk \
	  flow/top/read.tcl flow/top/floorplan.tcl flow/top/pdn.tcl flow/top/pins.tcl flow/lane/scan.tcl,$(TOP_LIBS_SLOW) $(TOP_LEFS) $(TOP_SDC_FILE))

$(TOP_FLOORPLAN_DEF): $(TOP)/floorplan.stamp $(TOP_SYNTH_NETLIST) $(LANE_LEF) $(LANE_LIB_SLOW) $(LANE_LIB_FAST)
	$(call layout,flow/top/floorplan.tcl,$(TOP)/floorplan.log)
	@cmp -s $(TOP)/bumps.toml signoff/asq_top_bumps.toml || { diff $(TOP)/bumps.toml signoff/asq_top_bumps.toml | head; \
	  echo "the bumps of the floorplan differ from signoff/asq_top_bumps.toml: copy $(TOP)/bumps.toml there"; exit 1; }

$(TOP)/place.stamp: top-always | $(TOP_FLOORPLAN_DEF)
	$(call top_stamp,$(TOP_FLOORPLAN_DEF) flow/top/read.tcl flow/top/place.tcl flow/top/scan.tcl flow/lane/scan.tcl flow/top/report.tcl flow/spares.tcl,PLACE_DENSITY=$(PLACE_DENSITY) PNR_SEED=$(PNR_SEED) SETUP_MARGIN=$(SETUP_MARGIN) CROSSING_NET_PINS=$(CROSSING_NET_PINS) SPARE_PITCH=$(SPARE_PITCH) SPARE_GROUP='$(SPARE_GROUP)' SPARE_TIE=$(SPARE_TIE) SPARE_TIE_LOADS=$(SPARE_TIE_LOADS))

$(TOP_PLACED_DEF): $(TOP)/place.stamp $(TOP_FLOORPLAN_DEF)
	$(call layout,flow/top/place.tcl,$(TOP)/place.log)
	python3 scripts/vt_share.py --max 28 $@ | tee $(TOP)/vt_share.txt

$(TOP)/placed.png: export PICTURE_STAGE = placed
$(TOP)/placed.png: $(TOP_PLACED_DEF) flow/top/picture.tcl
	$(call picture,flow/top/picture.tcl,$(TOP)/picture.log)

# clock tree and timing repair
# later stages wait for the earlier DEF but run again only when the content of their inputs changes
TOP_LAYOUT_SCRIPTS := flow/top/read.tcl flow/top/summary.tcl flow/top/config.mk

$(TOP)/cts.stamp: top-always | $(TOP_PLACED_DEF)
	$(call top_stamp,$(TOP_PLACED_DEF) $(TOP_SDC) $(LANE_LIB_SLOW) $(LANE_LIB_FAST) flow/top/cts.tcl flow/scan_order.tcl $(TOP_LAYOUT_SCRIPTS),)

$(TOP_CTS_DEF): $(TOP)/cts.stamp
	$(call layout,flow/top/cts.tcl,$(TOP)/cts.log)

# routing and fill
$(TOP)/route.stamp: top-always | $(TOP_CTS_DEF)
	$(call top_stamp,$(TOP_CTS_DEF) $(TOP_SDC) flow/top/route.tcl $(ROUTE_FINISH_HOOK) $(TOP_LAYOUT_SCRIPTS),)

$(TOP_ROUTED_DEF): $(TOP)/route.stamp
	$(call layout,flow/top/route.tcl,$(TOP)/route.log)

# the last repair on the extracted routes gives the final layout, merged with the lane's own layout
$(TOP)/eco.stamp: top-always | $(TOP_ROUTED_DEF)
	$(call top_stamp,$(TOP_ROUTED_DEF) $(TOP_SDC) flow/top/eco.tcl flow/hold_trim.tcl flow/top/eco.mk $(ECO_REPAIR_HOOK) $(ROUTE_FINISH_HOOK) $(TOP_LAYOUT_SCRIPTS),)

$(TOP_FINAL_DEF): $(TOP)/eco.stamp
	$(call layout,flow/top/eco.tcl,$(TOP)/eco.log)

TOP_CELL_GDS := $(foreach vt,$(VT_FLAVORS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(LANE)/final.gds

$(TOP)/final.gds: $(TOP_FINAL_DEF) $(LANE)/final.gds flow/lane/stream.py
	$(PIN_CPUS) klayout -zz -r flow/lane/stream.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(abspath $(TOP_LEFS))" -rd cells="$(abspath $(TOP_CELL_GDS))" -rd allow_empty='fakeram.*' \
	  -rd design=$(TOP_FINAL_DEF) -rd top=asq_top -rd output=$(TOP)/final_stream.gds > $(TOP)/stream.log 2>&1 \
	  || { tail -20 $(TOP)/stream.log; exit 1; }
	mv $(TOP)/final_stream.gds $@

$(TOP)/final.png: export PICTURE_STAGE = final
$(TOP)/final.png: $(TOP_FINAL_DEF) flow/top/picture.tcl
	$(call picture,flow/top/picture.tcl,$(TOP)/final_picture.log)

# the README's picture of the routed top, small and in 64 colours
.PHONY: top-readme-picture
top-readme-picture: export PICTURE_STAGE = final
top-readme-picture: export PICTURE_WIDTH = 480
top-readme-picture: $(TOP_FINAL_DEF) flow/top/picture.tcl
	$(call picture,flow/top/picture.tcl,$(TOP)/readme_picture.log)
	convert $(TOP)/final_480.png -colors 64 PNG8:doc/images/asq_top_routed.png

# the specification's picture of the spare groups over the routed top
.PHONY: top-spares-picture
top-spares-picture: $(TOP)/final.gds scripts/spares_picture.py
	$(PIN_CPUS) klayout -zz -r scripts/spares_picture.py -rd gds=$(TOP)/final.gds -rd def=$(TOP_FINAL_DEF) \
	  -rd lefs="$(call macro_lefs,$(TOP_MACROS)) $(LANE_LEF)" -rd width=480 -rd marker=7 -rd output=$(TOP)/spares.png
	convert $(TOP)/spares.png -colors 32 PNG8:doc/images/asq_top_spares.png

# timing views and abstract of the release's top for the chip, one corner a session, from the functional
# constraints without the ports' driving cell and with sign-off's parasitics of the matching corner
TOP_VIEWS := $(TOP)/asq_top.lef $(foreach corner,slow typical fast,$(TOP)/asq_top_$(corner).lib)

.PHONY: top-abstract
top-abstract: $(TOP_VIEWS)

$(TOP)/views/asq_top_func.sdc: $(TOP_SDC)
	@mkdir -p $(@D)
	cp constraints/asq_top_func.sdc $@
	grep -v '^set_driving_cell' constraints/asq_top_ports.sdc > $(@D)/asq_top_ports.sdc

$(TOP)/views.stamp: top-always | $(TOP)/final.odb $(LANE_VIEWS)
	$(call top_stamp,$(TOP)/final.def $(TOP_SDC) $(LANE_VIEWS) flow/top/views.tcl,$(TOP_LIBS_SLOW) $(TYPICAL_CELL_LIBS) $(TOP_LIBS_FAST))

TOP_VIEW_LIBS_slow := $(TOP_LIBS_SLOW)
TOP_VIEW_LIBS_typical := $(TYPICAL_CELL_LIBS) $(call macro_libs,$(TOP_MACROS)) $(LANE)/asq_lane_typical.lib
TOP_VIEW_LIBS_fast := $(TOP_LIBS_FAST)

TOP_VIEW_SPEF_slow = $(SIGNOFF_OUT)/asq_top/parasitics/SS.spef
TOP_VIEW_SPEF_typical = $(SIGNOFF_OUT)/asq_top/parasitics/TT.spef
TOP_VIEW_SPEF_fast = $(SIGNOFF_OUT)/asq_top/parasitics/FF.spef

# The Liberty views are timed with sign-off's extraction, so they wait for make signoff. Each corner's
# stamp holds the checksum of its SPEF, and that corner's view is written again when the content changes.
TOP_VIEW_STAMPS := $(foreach corner,slow typical fast,$(TOP)/views_$(corner).stamp)
$(TOP_VIEW_STAMPS): $(TOP)/views_%.stamp: top-always
	@test -f $(TOP_VIEW_SPEF_$*) || \
	  { echo "$(TOP_VIEW_SPEF_$*) is missing: the top's Liberty views take sign-off's parasitics, so run make signoff first"; exit 1; }
	$(call top_stamp,$(TOP_VIEW_SPEF_$*),)

# the constraints are copied whenever they are touched, but the views are written again only when
# the content of a stamp changes
$(TOP)/asq_top_%.lib: export VIEW_CORNER = $*
$(TOP)/asq_top_%.lib: export VIEW_LIBS = $(TOP_VIEW_LIBS_$*)
$(TOP)/asq_top_%.lib: export VIEW_SPEF = $(TOP_VIEW_SPEF_$*)
$(TOP)/asq_top_%.lib: $(TOP)/views.stamp $(TOP)/views_%.stamp | $(TOP)/views/asq_top_func.sdc
	$(call timing_model,flow/top/views.tcl,$(TOP)/views_$*.log)

$(TOP)/asq_top.lef: $(TOP)/asq_top_slow.lib

# netlist with supply pins
$(TOP)/final_pg.v: export NETLIST_DIR = $(TOP)
$(TOP)/final_pg.v: $(TOP_FINAL_DEF) flow/supply_netlist.tcl
	$(call layout,flow/supply_netlist.tcl,$(TOP)/final_pg.log)
