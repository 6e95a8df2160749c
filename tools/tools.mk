SYNTH_SCRIPT := tools/gatesyn.tcl
# layouts repeat exactly only at a fixed thread count, so the shell can't change it
THREADS = 4
CPUS ?= 0-3
PIN_CPUS = taskset -c $(CPUS)

# the stock flow runs its layout steps on the router
export OPENROAD_EXE := $(shell command -v laypnr)

# synthesis: $(1) netlist, $(2) reports folder, $(3) log
define synthesize
	rm -rf $(2) && mkdir -p $(2)
	PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" SYNTH_RTL="$(SYNTH_RTL)" \
	SYNTH_TOP=$(SYNTH_TOP) SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES)" SYNTH_SDC=$(SYNTH_SDC) \
	SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) SYNTH_UNGATED="$(SYNTH_UNGATED)" SYNTH_REPORTS=$(2) SYNTH_NETLIST=$(1).tmp \
	$(PIN_CPUS) gatesyn --run-record $(2)/run.json $(SYNTH_SCRIPT) > $(3) 2>&1 \
	  || { tail -30 $(3); exit 1; }
	@if grep 'SDC-002' $(3); then echo "$(3): a constraint failed or matches nothing"; exit 1; fi
	mv $(1).tmp $(1)
endef

# place and route script: $(1) script, $(2) log
# a name in the constraints or settings that matches nothing stops the flow
UNMATCHED = STA-0(101|349|351|354|36[0-9]|47[0-9])
define layout
	$(PIN_CPUS) laypnr -threads $(THREADS) -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
	@if grep -E '$(UNMATCHED)' $(2); then echo "$(2): a name matches nothing"; exit 1; fi
endef

# Liberty view of a level: $(1) script, $(2) log
# laypnr takes a gate's early delay lower when its inputs switch together, and sign-off's timer does not. The
# views are written with that off, because with it on the top's model of release 1.2 read the hold of cons_ready
# 9.7 ps below the signed-off netlist at SS.
define timing_model
	@printf 'set ::sta_joint_inputs 0\nsource %s\n' $(1) > $(basename $(2)).tcl
	$(call layout,$(basename $(2)).tcl,$(2))
endef

# timer session: $(1) script, $(2) log
# The constraints that sign-off resolves are resolved in OpenROAD too: in the router, the sign-off command's
# SDC script takes another branch and picks other port-budget reference registers.
define timer
	$(PIN_CPUS) openroad -no_init -threads $(THREADS) -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
	@if grep -E '$(UNMATCHED)' $(2); then echo "$(2): a name matches nothing"; exit 1; fi
endef

# picture of a layout: $(1) script, $(2) log
define picture
	QT_QPA_PLATFORM=offscreen $(PIN_CPUS) openroad -no_init -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

# equivalence of a netlist with the RTL, scan held off and the scan outputs removed from both
# $(1) folder, $(2) netlist without scan outputs, $(3) hints folder of synthesis
define prove_equivalent
	rm -rf $(1) && mkdir -p $(1)/inputs
	$(PIN_CPUS) gatesyn ref --top $(SYNTH_TOP) $(foreach box,$(EQUIV_BLACKBOXES),--blackbox $(box)) \
	  $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out -o $(1)/inputs/reference.v $(SYNTH_RTL) \
	  > $(1)/reference.log 2>&1 || { tail -30 $(1)/reference.log; exit 1; }
	cp $(2) $(1)/inputs/netlist.v
	cp -r $(3) $(1)/inputs/hints
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
	  "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']" \
	  "verilog_design1_top: '$(SYNTH_TOP)'" \
	  "verilog_design2_top: '$(SYNTH_TOP)'" \
	  "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: $(or $(EQUIV_GOLDEN_X),free)" \
	  "coarse_cells: true" \
	  "clock: [$(subst $(eval) ,$(comma) ,$(foreach clock,$(or $(EQUIV_CLOCKS),clk),'$(clock)'))]" \
	  $(if $(word 2,$(EQUIV_CLOCKS)),"control_rule: off") \
	  "constants: {scan_en: 0$(if $(EQUIV_CONSTANTS),$(comma) $(EQUIV_CONSTANTS))}" \
	  $(if $(EQUIV_RESET),"reset: $(EQUIV_RESET)" "reset_cycles: 4") \
	  "hints: ['inputs/hints']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: $(or $(EQUIV_BUDGET),3600)" \
	  "report_json: report.json" \
	  > $(1)/job.yaml
	cd $$(realpath $(1)) && $(PIN_CPUS) eqcheck --config job.yaml > equiv.log 2>&1 || { tail -30 equiv.log; exit 1; }
endef
comma := ,

# the lane's placed netlist against its RTL
.PHONY: lane-equiv
lane-equiv: SYNTH_TOP = asq_lane
lane-equiv: SYNTH_RTL = $(LANE_RTL)
lane-equiv: EQUIV_LIBS = $(TYPICAL_CELL_LIBS) $(call macro_libs,$(LANE_MACROS))
# without the reset the search finds no relation between the registers of the two designs
lane-equiv: EQUIV_RESET = {rst: 1}
# The SRAMs' clocks are gated by their chip enables, so their read data stay unknown from power-up to the
# first read, which the RTL never uses. With golden_x free the search left 228 of 45,014 goals open on those
# bits and ended after 57 minutes without a verdict; with them as don't-care it proves the lane in 2 minutes.
lane-equiv: EQUIV_GOLDEN_X = dont_care
lane-equiv: lane-place
	$(call prove_equivalent,$(LANE)/equiv,$(LANE)/placed_functional.v,$(LANE)/synth/hints)
