include flow/platform.mk
include flow/lane/config.mk

LANE := $(BUILD)/lane
LANE_SYNTH_NETLIST := $(LANE)/synth.v
LANE_FLOORPLAN_DEF := $(LANE)/floorplan.def
LANE_PLACED_DEF := $(LANE)/placed.def

.PHONY: lane-synth lane-floorplan lane-place floorplan-check slvt
lane-synth: $(LANE_SYNTH_NETLIST)
lane-floorplan: $(LANE_FLOORPLAN_DEF)
lane-place: $(LANE_PLACED_DEF) $(LANE)/placed.png

# a stamp is rewritten only when the content of its inputs or settings changes
define lane_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); printf '%s\n' $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef
.PHONY: lane-always
lane-always:

# synthesis
LANE_LIBS_SLOW := $(SLOW_CELL_LIBS) $(call macro_libs,$(LANE_MACROS))
LANE_LIBS_FAST := $(FAST_CELL_LIBS) $(call macro_libs,$(LANE_MACROS))
LANE_LEFS := $(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(LANE_MACROS))
LANE_SDC := $(SDC_FILE) constraints/asq_lane_ports.sdc

$(LANE)/synth.stamp: lane-always
	$(call lane_stamp,$(LANE_RTL) $(LANE_SDC) $(SYNTH_SCRIPT),$(LANE_LIBS_SLOW) leak=$(SYNTH_LEAK_PRICE))

$(LANE_SYNTH_NETLIST): SYNTH_TOP = asq_lane
$(LANE_SYNTH_NETLIST): SYNTH_RTL = $(LANE_RTL)
$(LANE_SYNTH_NETLIST): SYNTH_SDC = $(SDC_FILE)
$(LANE_SYNTH_NETLIST): SYNTH_LIBS = $(LANE_LIBS_SLOW)
$(LANE_SYNTH_NETLIST): SYNTH_LEFS = $(CELL_LEFS) $(call macro_lefs,$(LANE_MACROS))
$(LANE_SYNTH_NETLIST): SYNTH_BLACKBOXES =
$(LANE_SYNTH_NETLIST): $(LANE)/synth.stamp
	$(call synthesize,$@,$(LANE)/synth,$(LANE)/synth.log)
	python3 scripts/vt_share.py --max 28 $@ | tee $(LANE)/synth/vt_share.txt

# layout steps read their inputs from the environment
export LANE_LIBS_SLOW LANE_LIBS_FAST LANE_LEFS
export LANE_DIR := $(LANE)

$(LANE)/floorplan.stamp: lane-always
	$(call lane_stamp,$(LANE_SYNTH_NETLIST) $(LANE_SDC) flow/lane/config.mk flow/lane/floorplan.tcl flow/lane/read.tcl flow/lane/scan.tcl flow/lane/pdn.tcl,$(LANE_LIBS_SLOW) $(LANE_LEFS))

$(LANE_FLOORPLAN_DEF): $(LANE)/floorplan.stamp $(LANE_SYNTH_NETLIST)
	$(call layout,flow/lane/floorplan.tcl,$(LANE)/floorplan.log)

$(LANE)/place.stamp: lane-always
	$(call lane_stamp,$(LANE_FLOORPLAN_DEF) flow/lane/place.tcl flow/lane/scan.tcl flow/lane/report.tcl,PLACE_DENSITY=$(PLACE_DENSITY) PNR_SEED=$(PNR_SEED))

$(LANE_PLACED_DEF): $(LANE)/place.stamp $(LANE_FLOORPLAN_DEF)
	$(call layout,flow/lane/place.tcl,$(LANE)/place.log)
	python3 scripts/check_floorplan.py --def $@ --config flow/lane/config.mk --lef $(LANE_LEFS) \
	  --netlist $(LANE_SYNTH_NETLIST) --scan-netlist $(LANE)/placed.v
	python3 scripts/vt_share.py --max 28 $@ | tee $(LANE)/vt_share.txt

$(LANE)/placed.png: $(LANE_PLACED_DEF) flow/lane/picture.tcl
	$(call picture,flow/lane/picture.tcl,$(LANE)/picture.log)

# project checks on the placed lane
floorplan-check: $(LANE_PLACED_DEF)
	python3 scripts/check_floorplan.py --def $(LANE_PLACED_DEF) --config flow/lane/config.mk --lef $(LANE_LEFS) \
	  --netlist $(LANE_SYNTH_NETLIST) --scan-netlist $(LANE)/placed.v

slvt: $(LANE_PLACED_DEF)
	python3 scripts/vt_share.py --max 28 $(LANE_PLACED_DEF)
