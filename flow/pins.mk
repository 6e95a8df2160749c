# Pin tables of both levels, written once from a signed-off release's final DEFs and committed, so that
# every later layout puts each pin exactly where the chip's copy of the LEF has it. The source folder
# must hold that release's lane/ and top/ build results.
PIN_RELEASE_BUILD ?=
PIN_RELEASE_NAME ?= release 1.2 (record make_signoff_03, commit 910b61a)

.PHONY: pin-tables
pin-tables:
	@test -n "$(PIN_RELEASE_BUILD)" || { echo "give PIN_RELEASE_BUILD, the build folder of the release whose pins are kept"; exit 1; }
	PIN_LEFS="$(LANE_LEFS)" PIN_DEF=$(PIN_RELEASE_BUILD)/lane/final.def PIN_TABLE=flow/lane/pins.tcl \
	  PIN_SOURCE="the lane's final DEF of $(PIN_RELEASE_NAME)" \
	  $(PIN_CPUS) openroad -no_init -exit scripts/pin_table.tcl > $(BUILD)/pin_table_lane.log 2>&1 \
	  || { tail -20 $(BUILD)/pin_table_lane.log; exit 1; }
	PIN_LEFS="$(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(TOP_MACROS)) $(PIN_RELEASE_BUILD)/lane/asq_lane.lef" \
	  PIN_DEF=$(PIN_RELEASE_BUILD)/top/final.def PIN_TABLE=flow/top/pins.tcl \
	  PIN_SOURCE="the top's final DEF of $(PIN_RELEASE_NAME)" \
	  $(PIN_CPUS) openroad -no_init -exit scripts/pin_table.tcl > $(BUILD)/pin_table_top.log 2>&1 \
	  || { tail -20 $(BUILD)/pin_table_top.log; exit 1; }
	@tail -1 $(BUILD)/pin_table_lane.log
	@tail -1 $(BUILD)/pin_table_top.log
