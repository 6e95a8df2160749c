include flow/top/config.mk
include tools/top.mk

TOP := $(BUILD)/top
TOP_SYNTH_NETLIST := $(TOP)/synth.v
TOP_FLOORPLAN_DEF := $(TOP)/floorplan.def
TOP_PLACED_DEF := $(TOP)/placed.def

.PHONY: top-synth top-floorplan top-place
top-synth: $(TOP_SYNTH_NETLIST)
top-floorplan: $(TOP_FLOORPLAN_DEF)
top-place: $(TOP_PLACED_DEF) $(TOP)/placed.png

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
	$(call top_stamp,$(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT),$(TOP_SYNTH_LIBS) leak=$(SYNTH_LEAK_PRICE))

$(TOP_SYNTH_NETLIST): SYNTH_TOP = asq_top
$(TOP_SYNTH_NETLIST): SYNTH_RTL = $(TOP_RTL)
$(TOP_SYNTH_NETLIST): SYNTH_SDC = $(TOP_SDC_FILE)
$(TOP_SYNTH_NETLIST): SYNTH_LIBS = $(TOP_SYNTH_LIBS)
$(TOP_SYNTH_NETLIST): SYNTH_LEFS = $(CELL_LEFS) $(call macro_lefs,$(TOP_MACROS))
$(TOP_SYNTH_NETLIST): SYNTH_BLACKBOXES = asq_lane
$(TOP_SYNTH_NETLIST): $(TOP)/synth.stamp
	$(call synthesize,$@,$(TOP)/synth,$(TOP)/synth.log)
	python3 scripts/vt_share.py --max 28 $@ | tee $(TOP)/synth/vt_share.txt

# layout steps read their inputs from the environment
TOP_LIBS_SLOW := $(TOP_SYNTH_LIBS) $(LANE_LIB_SLOW)
TOP_LIBS_FAST := $(FAST_CELL_LIBS) $(call macro_libs,$(TOP_MACROS)) $(LANE_LIB_FAST)
TOP_LEFS := $(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(TOP_MACROS)) $(LANE_LEF)
export TOP_LIBS_SLOW TOP_LIBS_FAST TOP_LEFS
export TOP_DIR := $(TOP)

$(TOP)/floorplan.stamp: top-always
	$(call top_stamp,$(TOP_SYNTH_NETLIST) $(TOP_SDC) $(LANE_LEF) $(LANE_LIB_SLOW) $(LANE_LIB_FAST) flow/top/config.mk \
	  flow/top/read.tcl flow/top/floorplan.tcl flow/top/pdn.tcl flow/lane/scan.tcl,$(TOP_LIBS_SLOW) $(TOP_LEFS) $(TOP_SDC_FILE))

$(TOP_FLOORPLAN_DEF): $(TOP)/floorplan.stamp $(TOP_SYNTH_NETLIST) $(LANE_LEF) $(LANE_LIB_SLOW) $(LANE_LIB_FAST)
	$(call layout,flow/top/floorplan.tcl,$(TOP)/floorplan.log)

$(TOP)/place.stamp: top-always
	$(call top_stamp,$(TOP_FLOORPLAN_DEF) flow/top/read.tcl flow/top/place.tcl flow/top/scan.tcl flow/lane/scan.tcl flow/top/report.tcl,PLACE_DENSITY=$(PLACE_DENSITY) PNR_SEED=$(PNR_SEED) SETUP_MARGIN=$(SETUP_MARGIN))

$(TOP_PLACED_DEF): $(TOP)/place.stamp $(TOP_FLOORPLAN_DEF)
	$(call layout,flow/top/place.tcl,$(TOP)/place.log)
	python3 scripts/vt_share.py --max 28 $@ | tee $(TOP)/vt_share.txt

$(TOP)/placed.png: $(TOP_PLACED_DEF) flow/top/picture.tcl
	$(call picture,flow/top/picture.tcl,$(TOP)/picture.log)
