include flow/platform.mk
include flow/lane/config.mk
include tools/lane.mk

LANE := $(BUILD)/lane

# the top's settings reuse these names, so the lane's values are bound to the lane's own targets
LANE_SETTINGS := $(shell sed -n 's/^export \([A-Z_]*\) .*/\1/p' flow/lane/config.mk)
$(foreach setting,$(LANE_SETTINGS),$(eval $(LANE)/%: export $(setting) := $($(setting))))
LANE_SPARE_PITCH := $(SPARE_PITCH)

LANE_SYNTH_NETLIST := $(LANE)/synth.v
LANE_FLOORPLAN_DEF := $(LANE)/floorplan.def
LANE_PLACED_DEF := $(LANE)/placed.def

LANE_CTS_DEF := $(LANE)/cts.def
LANE_FINAL_DEF := $(LANE)/final.def
LANE_VIEWS := $(LANE)/asq_lane.lef $(foreach corner,slow typical fast,$(LANE)/asq_lane_$(corner).lib)

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-route lane-abstract floorplan-check slvt
lane-synth: $(LANE_SYNTH_NETLIST)
lane-floorplan: $(LANE_FLOORPLAN_DEF)
lane-place: $(LANE_PLACED_DEF) $(LANE)/placed.png
lane-cts: $(LANE_CTS_DEF)
lane-route: $(LANE_FINAL_DEF) $(LANE)/final.gds $(LANE)/final.png
lane-abstract: $(LANE_VIEWS)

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

$(LANE)/floorplan.stamp: lane-always | $(LANE_SYNTH_NETLIST)
	$(call lane_stamp,$(LANE_SYNTH_NETLIST) $(LANE_SDC) flow/lane/config.mk flow/lane/floorplan.tcl flow/lane/read.tcl flow/lane/scan.tcl flow/lane/pdn.tcl flow/lane/pins.tcl,$(LANE_LIBS_SLOW) $(LANE_LEFS))

$(LANE_FLOORPLAN_DEF): $(LANE)/floorplan.stamp $(LANE_SYNTH_NETLIST)
	$(call layout,flow/lane/floorplan.tcl,$(LANE)/floorplan.log)

$(LANE)/place.stamp: lane-always | $(LANE_FLOORPLAN_DEF)
	$(call lane_stamp,$(LANE_FLOORPLAN_DEF) flow/lane/place.tcl flow/lane/scan.tcl flow/lane/report.tcl flow/spares.tcl,PLACE_DENSITY=$(PLACE_DENSITY) PNR_SEED=$(PNR_SEED) SPARE_PITCH=$(SPARE_PITCH) SPARE_GROUP='$(SPARE_GROUP)' SPARE_TIE=$(SPARE_TIE) SPARE_TIE_LOADS=$(SPARE_TIE_LOADS))

$(LANE_PLACED_DEF): $(LANE)/place.stamp $(LANE_FLOORPLAN_DEF)
	$(call layout,flow/lane/place.tcl,$(LANE)/place.log)
	python3 scripts/check_floorplan.py --def $@ --config flow/lane/config.mk --lef $(LANE_LEFS) \
	  --netlist $(LANE_SYNTH_NETLIST) --scan-netlist $(LANE)/placed.v
	python3 scripts/vt_share.py --max 28 $@ | tee $(LANE)/vt_share.txt

$(LANE)/placed.png: export PICTURE_STAGE = placed
$(LANE)/placed.png: $(LANE_PLACED_DEF) flow/lane/picture.tcl
	$(call picture,flow/lane/picture.tcl,$(LANE)/picture.log)

# clock tree and timing repair
# later stages wait for the earlier DEF but run again only when the content of their inputs changes
LANE_LAYOUT_SCRIPTS := flow/lane/read.tcl flow/lane/scan.tcl flow/lane/summary.tcl flow/lane/config.mk

$(LANE)/cts.stamp: lane-always | $(LANE_PLACED_DEF)
	$(call lane_stamp,$(LANE_PLACED_DEF) $(LANE_SDC) flow/lane/cts.tcl $(LANE_LAYOUT_SCRIPTS),)

$(LANE_CTS_DEF): $(LANE)/cts.stamp
	$(call layout,flow/lane/cts.tcl,$(LANE)/cts.log)

# routing, fill and the final layout
$(LANE)/route.stamp: lane-always | $(LANE_CTS_DEF)
	$(call lane_stamp,$(LANE_CTS_DEF) $(LANE_SDC) flow/lane/route.tcl $(ROUTE_HOLD_HOOK) $(ROUTED_REPAIR_HOOK) $(LANE_LAYOUT_SCRIPTS),)

$(LANE_FINAL_DEF): $(LANE)/route.stamp
	$(call layout,flow/lane/route.tcl,$(LANE)/route.log)

LANE_CELL_GDS := $(foreach vt,$(VT_FLAVORS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(LANE)/final.gds: $(LANE_FINAL_DEF) flow/lane/stream.py
	$(PIN_CPUS) klayout -zz -r flow/lane/stream.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(LANE_LEFS)" -rd cells="$(LANE_CELL_GDS)" -rd allow_empty='fakeram.*' \
	  -rd design=$(LANE_FINAL_DEF) -rd top=asq_lane -rd output=$(LANE)/final_stream.gds > $(LANE)/stream.log 2>&1 \
	  || { tail -20 $(LANE)/stream.log; exit 1; }
	mv $(LANE)/final_stream.gds $@

$(LANE)/final.png: export PICTURE_STAGE = final
$(LANE)/final.png: $(LANE_FINAL_DEF) flow/lane/picture.tcl
	$(call picture,flow/lane/picture.tcl,$(LANE)/final_picture.log)

# timing views, one corner a session, from constraints without the ports' driving cell
$(LANE)/views/asq_lane_func.sdc: $(LANE_SDC)
	@mkdir -p $(@D)
	cp constraints/asq_lane_func.sdc $@
	grep -v '^set_driving_cell' constraints/asq_lane_ports.sdc > $(@D)/asq_lane_ports.sdc

$(LANE)/views.stamp: lane-always | $(LANE_FINAL_DEF)
	$(call lane_stamp,$(LANE_FINAL_DEF) $(LANE_SDC) flow/lane/views.tcl flow/lane/config.mk,$(SLOW_CELL_LIBS) $(TYPICAL_CELL_LIBS) $(FAST_CELL_LIBS))

LANE_VIEW_LIBS_slow := $(LANE_LIBS_SLOW)
LANE_VIEW_LIBS_typical := $(TYPICAL_CELL_LIBS) $(call macro_libs,$(LANE_MACROS))
LANE_VIEW_LIBS_fast := $(LANE_LIBS_FAST)

# The top's layout and sign-off read these, timed with the lane layout's own extraction, because make signoff
# builds both layouts before it runs either sign-off.
$(LANE)/asq_lane_%.lib: export VIEW_CORNER = $*
$(LANE)/asq_lane_%.lib: export VIEW_LIBS = $(LANE_VIEW_LIBS_$*)
$(LANE)/asq_lane_%.lib: export VIEW_SPEF = $(LANE)/final.spef
$(LANE)/asq_lane_%.lib: export VIEW_OUT = $@
$(LANE)/asq_lane_slow.lib: export VIEW_LEF = $(LANE)/asq_lane.lef
$(LANE)/asq_lane_%.lib: $(LANE)/views.stamp | $(LANE)/views/asq_lane_func.sdc
	$(call timing_model,flow/lane/views.tcl,$(LANE)/views_$*.log)

$(LANE)/asq_lane.lef: $(LANE)/asq_lane_slow.lib

# The hand-off's Liberty views are timed with sign-off's parasitics of the matching corner, so they wait for
# make signoff. Each corner's stamp holds the checksum of its SPEF, and that corner's view is written again
# when the content changes.
LANE_HANDOFF := $(LANE)/handoff
LANE_HANDOFF_VIEWS := $(foreach corner,slow typical fast,$(LANE_HANDOFF)/asq_lane_$(corner).lib)
LANE_VIEW_SPEF_slow = $(SIGNOFF_OUT)/asq_lane/parasitics/SS.spef
LANE_VIEW_SPEF_typical = $(SIGNOFF_OUT)/asq_lane/parasitics/TT.spef
LANE_VIEW_SPEF_fast = $(SIGNOFF_OUT)/asq_lane/parasitics/FF.spef

LANE_HANDOFF_STAMPS := $(foreach corner,slow typical fast,$(LANE_HANDOFF)/views_$(corner).stamp)
$(LANE_HANDOFF_STAMPS): $(LANE_HANDOFF)/views_%.stamp: lane-always
	@test -f $(LANE_VIEW_SPEF_$*) || \
	  { echo "$(LANE_VIEW_SPEF_$*) is missing: the lane's Liberty views take sign-off's parasitics, so run make signoff first"; exit 1; }
	$(call lane_stamp,$(LANE_VIEW_SPEF_$*),)

$(LANE_HANDOFF)/asq_lane_%.lib: export VIEW_CORNER = $*
$(LANE_HANDOFF)/asq_lane_%.lib: export VIEW_LIBS = $(LANE_VIEW_LIBS_$*)
$(LANE_HANDOFF)/asq_lane_%.lib: export VIEW_SPEF = $(LANE_VIEW_SPEF_$*)
$(LANE_HANDOFF)/asq_lane_%.lib: export VIEW_OUT = $@
$(LANE_HANDOFF)/asq_lane_%.lib: $(LANE)/views.stamp $(LANE_HANDOFF)/views_%.stamp | $(LANE)/views/asq_lane_func.sdc
	$(call timing_model,flow/lane/views.tcl,$(LANE_HANDOFF)/views_$*.log)

# netlist with supply pins
$(LANE)/final_pg.v: export NETLIST_DIR = $(LANE)
$(LANE)/final_pg.v: $(LANE_FINAL_DEF) flow/supply_netlist.tcl
	$(call layout,flow/supply_netlist.tcl,$(LANE)/final_pg.log)

# project checks on the placed lane
floorplan-check: $(LANE_PLACED_DEF)
	python3 scripts/check_floorplan.py --def $(LANE_PLACED_DEF) --config flow/lane/config.mk --lef $(LANE_LEFS) \
	  --netlist $(LANE_SYNTH_NETLIST) --scan-netlist $(LANE)/placed.v

slvt: $(LANE_PLACED_DEF)
	python3 scripts/vt_share.py --max 28 $(LANE_PLACED_DEF)

# the README's picture of the routed lane, small and in 64 colours
.PHONY: lane-readme-picture
lane-readme-picture: $(LANE)/final.png
	convert $(LANE)/final.png -resize 360x360 -colors 64 PNG8:doc/images/asq_lane_routed.png

# the spare checks must fail on a spare flop in a chain, a spare group inside a macro and one group left alone
SPARE_BAD := $(BUILD)/spare_bad
DAMAGE_SPARES := python3 tests/cases/damage_spares.py
LANE_MEASURE = python3 scripts/measure_layout.py --level asq_lane --lef $(LANE_LEFS) --synth-netlist $(LANE)/synth.v \
	--floorplan-def $(LANE)/floorplan.def --floorplan-log $(LANE)/floorplan.log --spare-reach $(LANE_SPARE_PITCH)

# $(1) case, $(2) check on the damaged file, $(3) message
define spare_failure
	if $(2) > $(SPARE_BAD)/$(1).log 2>&1; then echo "the spare check passed on $(1)"; exit 1; fi
	grep -q '$(3)' $(SPARE_BAD)/$(1).log || { tail -5 $(SPARE_BAD)/$(1).log; echo "$(1) failed without '$(3)'"; exit 1; }
	@echo "$(1) failed as it must:" && grep '$(3)' $(SPARE_BAD)/$(1).log
endef

.PHONY: spare-checks-bad
spare-checks-bad: $(LANE_PLACED_DEF)
	rm -rf $(SPARE_BAD) && mkdir -p $(SPARE_BAD)
	$(DAMAGE_SPARES) chain --input $(LANE)/placed.v --output $(SPARE_BAD)/chain.v
	$(DAMAGE_SPARES) inside --input $(LANE_PLACED_DEF) --output $(SPARE_BAD)/inside.def
	$(DAMAGE_SPARES) sparse --input $(LANE_PLACED_DEF) --output $(SPARE_BAD)/sparse.def
	$(call spare_failure,chain,python3 scripts/check_floorplan.py --def $(LANE_PLACED_DEF) --config flow/lane/config.mk \
	  --lef $(LANE_LEFS) --netlist $(LANE_SYNTH_NETLIST) --scan-netlist $(SPARE_BAD)/chain.v,spare flops are on a chain)
	$(call spare_failure,inside,$(LANE_MEASURE) --final-def $(SPARE_BAD)/inside.def --csv $(SPARE_BAD)/inside.csv,spare cells stand inside a block)
	$(call spare_failure,sparse,$(LANE_MEASURE) --final-def $(SPARE_BAD)/sparse.def --csv $(SPARE_BAD)/sparse.csv,from the nearest spare group)

# the specification's picture of the spare groups over the routed lane
.PHONY: lane-spares-picture
lane-spares-picture: $(LANE)/final.gds scripts/spares_picture.py
	$(PIN_CPUS) klayout -zz -r scripts/spares_picture.py -rd gds=$(LANE)/final.gds -rd def=$(LANE_FINAL_DEF) \
	  -rd lefs="$(call macro_lefs,$(LANE_MACROS))" -rd width=320 -rd marker=4 -rd output=$(LANE)/spares.png
	convert $(LANE)/spares.png -colors 32 PNG8:doc/images/asq_lane_spares.png
