# Metal-only change of the top on release 1.1's routed layout. The base layouts of both levels are built
# as release 1.1 built them, from the RTL with the change's patch reversed, and must equal release 1.1's
# byte for byte; the change then rewires spare cells and routes only its own nets.
BASE_LAYOUT_SUMS := eco/release_1_1_layout.sha256
# the layouts that the check reads, relative to one folder
BASE_LAYOUT_DIR ?= $(BUILD)

# the patch routes on these layers alone; every other routing and via layer is frozen in sign-off
export METAL_LAYERS = M2 M3 M4

.PHONY: top-metal base-layout base-layout-bad top-metal-synth

top-metal: $(TOP_METAL)/final.def $(TOP_METAL)/final.odb $(TOP_METAL)/final.gds $(TOP_METAL)/final.png $(TOP_METAL)/patch.png
top-metal-synth: $(TOP_METAL)/synth.v

# the base, checked against release 1.1's checksums
base-layout: $(LANE_FINAL_DEF) $(LANE)/final.gds $(LANE_VIEWS) $(TOP_FINAL_DEF) $(TOP)/final.gds
	cd $(BASE_LAYOUT_DIR) && grep -v '^#' $(abspath $(BASE_LAYOUT_SUMS)) | sha256sum --check --strict \
	  || { echo "the base layouts in $(BASE_LAYOUT_DIR) are not release 1.1's, so the metal-only change refuses them"; exit 1; }

# the change must refuse a base with one cell of the top moved by one site
BASE_LAYOUT_BAD := $(BUILD)/ci/base_layout_bad
base-layout-bad: $(LANE_FINAL_DEF) $(LANE)/final.gds $(LANE_VIEWS) $(TOP_FINAL_DEF) $(TOP)/final.gds
	rm -rf $(BASE_LAYOUT_BAD) && mkdir -p $(BASE_LAYOUT_BAD)/lane $(BASE_LAYOUT_BAD)/top
	ln -s $(abspath $(LANE_FINAL_DEF) $(LANE)/final.gds $(LANE_VIEWS)) $(BASE_LAYOUT_BAD)/lane/
	ln -s $(abspath $(TOP)/final.gds) $(BASE_LAYOUT_BAD)/top/
	python3 scripts/move_cell.py --def $(TOP_FINAL_DEF) --cell spare_9_0_ao22x1_0 --sites 1 --out $(BASE_LAYOUT_BAD)/top/final.def
	@if $(MAKE) --no-print-directory top-metal BASE_LAYOUT_DIR=$(BASE_LAYOUT_BAD) > $(BASE_LAYOUT_BAD)/check.log 2>&1; then \
	  echo "the metal-only change took a base with a moved cell"; exit 1; fi
	@grep -E 'FAILED|refuses' $(BASE_LAYOUT_BAD)/check.log
	@echo "the metal-only change refuses a base with one cell moved, as it must"

# synthesis of the changed RTL, which sign-off proves the patched netlist against
$(TOP_METAL)/synth.v: SYNTH_TOP = asq_top
$(TOP_METAL)/synth.v: SYNTH_RTL = $(TOP_RTL)
$(TOP_METAL)/synth.v: SYNTH_SDC = $(TOP_SDC_FILE)
$(TOP_METAL)/synth.v: SYNTH_LIBS = $(TOP_SYNTH_LIBS)
$(TOP_METAL)/synth.v: SYNTH_LEFS = $(CELL_LEFS) $(call macro_lefs,$(TOP_MACROS))
$(TOP_METAL)/synth.v: SYNTH_BLACKBOXES = asq_lane
$(TOP_METAL)/synth.v: SYNTH_UNGATED = $(TOP_UNGATED)
$(TOP_METAL)/synth.v: $(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT)
	@mkdir -p $(@D)
	$(call synthesize,$@,$(TOP_METAL)/synth,$(TOP_METAL)/synth.log)

# the patch on the base with every other wire held, then its nets taken into the base layout
$(TOP_METAL)/route.stamp: top-always | base-layout
	$(call top_stamp,$(TOP_FINAL_DEF) flow/top/metal_route.tcl flow/top/metal_edits.tcl flow/top/read.tcl,METAL_LAYERS='$(METAL_LAYERS)')

$(TOP_METAL)/patch_routes.def: export METAL_DIR = $(TOP_METAL)
$(TOP_METAL)/patch_routes.def: export METAL_BASE_DEF = $(TOP_FINAL_DEF)
$(TOP_METAL)/patch_routes.def: $(TOP_METAL)/route.stamp
	$(call layout,flow/top/metal_route.tcl,$(TOP_METAL)/route.log)
	@grep 'metal change' $(TOP_METAL)/route.log

$(TOP_METAL)/final.def: $(TOP_METAL)/patch_routes.def scripts/splice_routes.py
	python3 scripts/splice_routes.py --base $(TOP_FINAL_DEF) --routes $< --nets $(TOP_METAL)/patch_nets.txt --out $@.tmp
	mv $@.tmp $@

# netlist, parasitics and timing of the patched layout
$(TOP_METAL)/final.odb: export METAL_DIR = $(TOP_METAL)
$(TOP_METAL)/final.odb: $(TOP_METAL)/final.def flow/top/metal_final.tcl flow/top/summary.tcl
	$(call layout,flow/top/metal_final.tcl,$(TOP_METAL)/final.log)

$(TOP_METAL)/final.v $(TOP_METAL)/final.spef: $(TOP_METAL)/final.odb

# netlist with supply pins
$(TOP_METAL)/final_pg.v: export NETLIST_DIR = $(TOP_METAL)
$(TOP_METAL)/final_pg.v: $(TOP_METAL)/final.odb flow/supply_netlist.tcl
	$(call layout,flow/supply_netlist.tcl,$(TOP_METAL)/final_pg.log)

$(TOP_METAL)/final.gds: $(TOP_METAL)/final.def $(LANE)/final.gds flow/lane/stream.py
	$(PIN_CPUS) klayout -zz -r flow/lane/stream.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(abspath $(TOP_LEFS))" -rd cells="$(abspath $(TOP_CELL_GDS))" -rd allow_empty='fakeram.*' \
	  -rd design=$< -rd top=asq_top -rd output=$(TOP_METAL)/final_stream.gds > $(TOP_METAL)/stream.log 2>&1 \
	  || { tail -20 $(TOP_METAL)/stream.log; exit 1; }
	mv $(TOP_METAL)/final_stream.gds $@

$(TOP_METAL)/final.png: export PICTURE_STAGE = final
$(TOP_METAL)/final.png: export TOP_DIR = $(TOP_METAL)
$(TOP_METAL)/final.png: $(TOP_METAL)/final.def flow/top/picture.tcl
	$(call picture,flow/top/picture.tcl,$(TOP_METAL)/final_picture.log)

# the change's nets, close up
$(TOP_METAL)/patch.png: export METAL_DIR = $(TOP_METAL)
$(TOP_METAL)/patch.png: $(TOP_METAL)/final.def flow/top/patch_picture.tcl
	$(call picture,flow/top/patch_picture.tcl,$(TOP_METAL)/patch_picture.log)

# the specification's picture of the change
.PHONY: top-patch-picture
top-patch-picture: $(TOP_METAL)/patch.png
	convert $< -resize 600x -colors 64 PNG8:doc/images/asq_top_patch.png
